SRAM read data load limit
=========================

The first placement of the full design missed setup by 0.449 ns on the SRAM
read paths, and all 528 SRAM read data pins broke their capacitance limit
(``tools/logs/sram_liberty.txt``). The load report showed:

.. code-block:: text

   Pin                                                    Limit     Cap   Slack
   u_line_buffers.reference_slot[5]...memory/A_DOUT[24]    0.00    0.12   -0.12 (VIOLATED)

Cause
-----

The flow platform's copy of the SRAM Liberty gives the read data pins
``max_capacitance : "6.4e-14"`` in a library whose unit is 1 pF, so the
limit is zero. The kit's own view in ``libs.ref/sg13g2_sram/lib`` gives
0.064 pF. Repair put a ``sg13g2_buf_1`` behind each read data pin to meet the
zero limit, and each buffer cost about 0.7 ns on the path into the capture
register.

Fix
---

Synthesis and layout read the SRAM views from the kit's folder. The
standard cells still come from the platform, as sign-off reads them.

============================== ============ ============
Placement, slow corner         Before       After
============================== ============ ============
Setup WNS (ns)                 -0.449       -0.119
Setup TNS (ns)                 -13.21       -1.50
Read data pins over the limit  528          0
============================== ============ ============

Not settled
-----------

Sign-off may read the platform's copy of the view as well. If so, its load
check will flag all 528 pins, which would need a ``[[timing.macro_pin]]``
entry and a load limit for them in the constraints.
