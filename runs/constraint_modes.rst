Port budgets by mode
====================

The early sign-off run on the placed layout failed its constraint check,
because every mode carried the budgets of both modes:

.. code-block:: text

   FAIL  sdc          16 of 20 items passed
         fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
         fail output_delay/func: scan_out[0], ... no [[timing.port]] gives output_ns
         fail input_delay/shift: defect_ready, ref_data[0], ref_data[10] and 103 more: ...
         fail output_delay/shift: defect_data[0], defect_data[10], defect_data[11] and 62 more: ...

Cause and fix
-------------

The limits give the stream and defect ports budgets in the functional mode
only, and the scan ports budgets in shift only. Dropping the other delays
alone was not enough, because the constraint check then found 16 inputs and
16 outputs without any delay in func, and 106 inputs and 65 outputs in
shift, and the two false paths written for the outputs matched no path.

Each port without data in a mode now gets a delay of zero and a false path
in that mode. In shift the tester drives only the scan ports and reads only
``scan_out``, so the stream inputs and defect outputs are cut. In func
``scan_en`` and ``scan_mode`` are held at 0, so ``scan_in`` reaches only
unselected scan inputs and ``scan_out`` follows the last flop of a chain
for the tester alone. The layout's own mode keeps the scan budgets at the
functional clock.

The SRAM entry of the sign-off configuration now names the kit's Liberty
files by role, so that sign-off no longer reads the flow platform's copy
with its zero load limit on the read data pins.

============================ ========== ==========
Early run                    Before     After
============================ ========== ==========
sdc                          FAIL       PASS
constrained                  PASS       PASS
exceptions                   PASS       PASS
Verdict                      FAIL       PARTIAL
============================ ========== ==========

Later the bound on ``rst_n`` was raised from 5 to 6 ns in func, when the
synchronizer was moved to the middle of its loads
(``reset_synchronizer.rst``), and the layout's own input delay on the scan
ports was cut from 2.8 to 1 ns, because the scan_en tree missed the
functional clock by 1 ns after the tree was built. The first sign-off
timing run on the routed layout then failed recovery in shift by 4.3 ns:
there the bound of 5 ns covered the whole way from the pin through the
synchronizer's bypass to all 1,548 reset pins. Since ``rst_n`` is held high
while the chains shift, the shift bound is now 20 ns, half the shift
period. None of this touches the port budgets of the sign-off modes.
