.. ============================================================================
.. signoff_final.rst  Whole sign-off run on the final layout
.. ============================================================================

Sign-off run on the final layout
================================

The whole ``signoff run signoff/d2d.toml`` was made on a copy of the final
layout of commit ``ade7cbc`` (ECO aimed at 0.35 ns, clock leaf buffers), with
6 cores and without the kit's extra DRC rules (``decks.extra_rules =
false``, as at a release above 10,000 cells). It took 68 minutes. The
verdict was SIGNOFF FAIL, with 27 checks passed, ``rtl`` and ``record``
failed and ``mutants`` open. ``excerpts/signoff_final.txt`` holds the lines
it printed.

1 Results
---------

The checks and their figures are listed in the following table.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
bench         pass     15 of 15 items, 12 runs, 640 Mpixel/s
coverage      pass     lines 99.6%, branches 98.1%
mutants       open     25 of 30 (26 needed), control draw 17 of 20 (85%)
gatesim       pass     24 of 24 (synthesized and final netlist)
size          pass     131,132 synthesized cells, 127,506 logic cells
equiv         pass     6 of 6, ``scan_en`` held at 0
rtl           fail     5 of 21,579 registers differ from the RTL (section 2)
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 74.1% of a 3,059.0 x 1,530.9 um core
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 router violations, 9,374,326 um of wire
antenna       pass     1 of 1
power         pass     279.8 mW at the typical corner, 52.1 mW of it in the SRAMs
ir            pass     0.33% (3.9 mV)
drc           pass     main rules, no marker (extra rules and density not run)
lvs           pass     10 of 10
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.013 ns (func, slow), hold +0.024 ns (fast)
clocks        pass     skew 0.644 ns, clock slew 126 ps at typical, port skew 0.203 ns
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     ``bench_mpixels_per_s`` 640 against at least 640
record        error    ``runs/signoff.csv`` had no row yet
============= ======== ==============================================================

2 The RTL match
---------------

Five register bits of the peak fitter have next states in the final netlist
that differ from the RTL's: ``u_peak_fitter.multiplier.operand_tag[6]`` and
``u_peak_fitter.search.point_negative[0][0]``, ``[0][2]``, ``[1][0]`` and
``[1][2]``. The equivalence of the final netlist with the synthesized one
passes, so the difference comes from synthesis. The fitter reads its
three-entry slot and point arrays with two-bit indices that can pass the
end of the array. There the RTL gives X, and synthesis may take any value,
which the register-by-register comparison does not accept. The bench and
the gate simulations pass, because those values are never used. The fix is
an index guard in the RTL, which needs a new synthesis and layout. It is
listed in ``signoff/pending`` with the other open items.

3 Before and after
------------------

The following table compares the two whole runs on routed layouts.

========================== ============================ ============================
Item                       First run (``40c88af``)      This run (``ade7cbc``)
========================== ============================ ============================
Setup, func, slow          -0.122 ns, 7 endpoints       +0.013 ns
Recovery, func, slow       -0.025 ns, 2 endpoints       met
Clock slew, typical        189.75 ps, 16 pins           126 ps
Decks, gate simulation     not reached                  pass
Verdict                    ended by lack of memory      FAIL (rtl, record), mutants open
========================== ============================ ============================

The own checks (``make checks``) on the same final layout gave 99.78% of
flip-flops behind clock gates, 16 scan chains shifting correctly, idle power
at 3.3% and partial load at 38.1% of full load (7.4, 84.1 and 220.8 mW of
standard-cell power), and the latency bounds met. The four-state reset check
fails on ``scan_out`` (``chain_ends.rst``). On the first run's layout the
same checks gave 3.4% and 38.1%.

4 Pictures
----------

``layout.png`` and ``congestion.png`` were the final layout of this run
and the overflow map of its global route; both have since been redrawn
from later layouts (run record "Runs", section 4). Its global route had
232 tracks of overflow, at the mouths of the SRAM pin channels, 1 to 4 tracks per gcell edge, and the
detailed route over them has no violation (``route_capacity.rst``).

5 Recorded figures
------------------

A second run on the same layout with ``--record`` (design, bench, size,
placement, slack, power, routing and goals) wrote the ten main figures to
``signoff.csv``: 640 Mpixel/s, 131,132 synthesized cells, 4,683,084 um2 of
core, 2,689,734 um2 of cells, 9,374,326 um of wire, 279.77 mW, setup
+0.0125 ns and hold +0.0236 ns. The next whole run compares its figures
with them.
