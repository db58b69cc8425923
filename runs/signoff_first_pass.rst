.. ============================================================================
.. signoff_first_pass.rst  First whole sign-off run on the routed layout
.. ============================================================================

First sign-off run on the routed layout
=======================================

The first whole ``signoff run signoff/d2d.toml`` was made on a copy of the
routed layout of commit ``40c88af`` (the ECO aimed at 0.2 ns), with the kit's
extra DRC rules and 8 cores. It did not finish. About 25 minutes in, the
machine ran out of memory while the extra DRC rules, the LVS extraction, the
IR-drop solve and the gate simulations ran side by side, and the kernel
ended the sign-off command's own process (11.4 GB). The DRC sessions that
were left running were stopped 70 minutes later, and no
``report.json`` was written. The lines that the run printed before that are
its only record.

1 Results printed
-----------------

The run printed the following results before it was ended.

============= ======== ==============================================================
Check         Result   Figure or failing item
============= ======== ==============================================================
lock          pass     2 of 2
design        pass     14 of 14
bench         pass     15 of 15
coverage      pass     3 of 3
size          pass     2 of 2
placement     pass     3 of 3
grid          pass     7 of 7
structure     pass     6 of 6
antenna       pass     1 of 1
macros        pass     7 of 7
crossings     pass     4 of 4 (``rst_n`` in shift listed as other, not verified)
equiv         pass     6 of 6, with ``scan_en`` held at 0
electrical    pass     19 of 19
parasitics    pass     3 of 3
corners       pass     12 of 12
slack         fail     setup func slow -0.122 ns (7 endpoints, the test SRAM
                       ``A_MEN`` from ``stream_input.state``), recovery func slow
                       -0.025 ns (2 endpoints, ``rst_n`` to the reset synchronizer)
exceptions    pass     3 of 3
clocks        fail     clock slew at the typical corner 189.75 ps against 150 ps,
                       16 register clock pins of the test SRAM capture registers
constrained   pass     19 of 19
sdc           pass     20 of 20
power         pass     3 of 3
============= ======== ==============================================================

Gate simulation, the RTL match, IR drop, DRC, LVS, mutants and goals had
not printed a result. They are not counted as passed.

2 What followed
---------------

The ECO was aimed at 0.35 ns of setup slack, which met setup, hold and
recovery at sign-off (``detailed_route.rst``). The two clock leaves that
route round the slot 3 SRAM got buffers at their registers
(``clock_leaves.rst``). The next whole run uses 6 cores and leaves the extra
DRC rules out, as the release bar does above 10,000 cells, so that it fits
the machine's memory and the session's time.
