.. ============================================================================
.. rtl_freeze.rst  RTL freeze of the d2d macro
.. ============================================================================

RTL freeze
==========

The RTL is frozen at commit ``93398a3``. From there on a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, given in
its commit message.

The freeze follows the first layout pass. Four changes before it came from
the placement, clock tree and trial global route reports: the resampler's
coefficient registers were copied per column and lane to cut a 2.1 ns fanout
tree, the synchronized reset was taken out of the line buffers' unit clock
gate enable, the line buffers' row sources were registered per lane, and the
correlator's squares got their own copy of the reference pixels.

The function checks on the frozen RTL gave the following results
(``signoff run --only lock,design,bench,coverage,mutants``).

=========== ========== ==================================================
Check       Result     Figure
=========== ========== ==================================================
lock        pass       2 of 2
design      pass       14 of 14
bench       pass       15 of 15, 12 runs, 640 Mpixel/s
coverage    pass       lines and branches above 90%
mutants     open       24 of 30 caught (26 needed), control draw passed
=========== ========== ==================================================

The synthesized size at freeze is 131,143 cells and the 11 SRAMs.
