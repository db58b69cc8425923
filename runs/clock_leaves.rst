Clock leaves of the test SRAM capture registers
===============================================

The final layout of the 0.35 ns ECO (``detailed_route.rst``) failed only
sign-off's clock check. Sixteen register clock pins were over the clock
slew limit of 150 ps at the typical corner, in the functional and in the
shift mode. The flow times no typical corner and did not see them.

1 Cause
-------

Sign-off's typical timing lists the pins over the limit as follows.

============================================================ ========== =========
Register clock pins                                          Slew (ps)  Leaf net
============================================================ ========== =========
``test_slot[3].test_ram.read_data[16]`` to ``[23]``          186.9 to   ``clknet_leaf_2`` of slot 3
                                                             187.7
``test_slot[2].test_ram.read_data[16]`` to ``[23]``          157.5 to   ``clknet_leaf_2`` of slot 2
                                                             159.6
============================================================ ========== =========

Each group of eight is one leaf net of the SRAM's read gate. Both leaf
buffers (``sg13g2_buf_16``, the largest buffer of the library) stand in the
row below the slot 3 SRAM at y = 856 um, while their registers lie in the
capture bands above it, at y = 996 to 1,004 um (slot 3) and 1,072 to
1,075 um (slot 2). The route runs round the macro, with 1,459 and 1,196 um
of wire, and the slew at the far end comes from the wire, so a larger
driver could not cure it. Three more leaves of the two read gates cross
the slot 3 SRAM with 778 to 893 um of wire, and their registers read 98 to
105 ps at sign-off. The remaining leaves sit on the capture side with 100
to 250 um.

2 Fix
-----

The ECO stage now ends with a step for such leaves. A leaf net whose
driver faces every one of its registers across a macro, and whose route is
longer than ``clock_leaf_wire_max`` (1,000 um), gets an ``sg13g2_buf_8``
at the centre of its registers. The new buffer is legalized, only the
changed nets are routed again, and the layout is extracted once more. On
the production layout exactly the two nets above qualify. A first version
without the macro test also took seven correlator, resampler and peak
fitter nets of more than 1,000 um and cost 0.065 ns of setup, so it was
dropped.

The clock of the 16 registers now comes 0.04 ns later (typical corner,
1.78 to 1.82 ns at ``read_data[16]``). Their read paths from the SRAMs and
their outputs keep more than 2.4 ns of setup slack at the slow corner, and
no SRAM clock pin is on these nets, so the SRAM clock advance of 0.5 ns is
unchanged.

3 Results
---------

The step was tried on a copy of the final layout and then run as part of
the ECO stage of the production flow, which repeated the earlier repair
rounds exactly (376 clock buffers, 0.109, 0.167, 0.176 and 0.177 ns) and
wrote a final DEF identical to the trial's. The figures are the flow's,
with the kit's extraction rules, and the slews were read in a session
with the typical libraries loaded.

============================== ================= =================
Final layout                   Before            With leaf buffers
============================== ================= =================
Leaf wire, slot 3 (um)         1,459             671 + 100
Leaf wire, slot 2 (um)         1,196             723 + 101
Clock slew, slot 3, typ (ps)   171               48
Clock slew, slot 2, typ (ps)   134               49
Setup WNS, slow (ns)           +0.177            +0.177
Hold WNS, fast (ns)            +0.036            +0.036
Router violations              0                 0
Antenna violations             0                 0
Cell area (um2)                2,689,687         2,689,734
============================== ================= =================

The detailed router had 48 markers after its first pass over the changed
nets and none after the second. The leaf step alone took 26 s on 4
threads. The ECO stage with it took about 3 minutes, and ``make final``
from the detailed route 4.5 minutes.

4 Open
------

The flow check (``make check-flow``, 227 s) passed on the new final layout
with 0.178 ns of setup and 0.036 ns of hold in the functional mode. Sign-off
was not run on it, since a whole sign-off run of the integration used most
of the machine's memory. Its clocks, slack, electrical and routing checks
are the next step, with ``-D layout=`` pointed at the saved trial copy,
whose final DEF is identical to the production one. The flow's own typical
reading was 171 ps where sign-off read 188 ps before the fix, and reads
48 ps now, so the limit of 150 ps should hold with a wide margin. Sign-off
passed setup by only 13 ps before the change, and the change moves the
clock of 16 registers whose paths keep more than 2.4 ns.
