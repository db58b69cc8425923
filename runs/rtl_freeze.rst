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

Changes after the freeze
------------------------

The following table lists each change to ``rtl/`` after the freeze with the
report that gave its reason.

============================= ================================================
Change                        Reason
============================= ================================================
Peak fitter slot read guarded The sign-off run on the first full layout failed
                              its RTL match on five peak fitter register bits
                              (``u_peak_fitter.multiplier.operand_tag[6]`` and
                              four bits of ``u_peak_fitter.search.point_negative``).
                              The two-bit read pointer of the three-entry slot
                              ring indexed ``slot_ready`` directly, so its
                              unused fourth code read past the end, where the
                              RTL gives X and synthesis any value. The read
                              now selects among the three slots and gives
                              "not ready" for the fourth code.
Declaration order             ``reduction_start`` was read in the holding
                              register block ahead of its declaration.
============================= ================================================

The guard did not change the RTL match: sign-off's check on the closing
layout (run record "Closing sign-off run") reports the same five registers,
so their cause lies elsewhere and is not yet found.

Synthesis was read for every warning about an out-of-range read, an X source
or a declaration order after the change. Before it, the log held one
out-of-range read (``peak_fitter.sv``, the ``slot_ready`` read above), one
use ahead of declaration (``reduction_start``) and the warning that the
choice ahead of the reset pins is built of gates. The lint pass of synthesis
with its list of simulation and synthesis differences gave no further
finding in any unit. After the change one warning is left: the choice
ahead of the reset pins is the scan bypass multiplexer of the reset
synchronizer, whose select (``scan_mode``) is static in operation and held
by case analysis in every timing mode, so it cannot switch together with
its data input. The synthesized size after the change is 130,774 cells.
