.. ============================================================================
.. signoff_closing.rst  Closing sign-off run
.. ============================================================================

Closing sign-off run
====================

The closing layout is the draw S1 of the setup closure trials (placement
seed 1, SRAM clock lead 0.3 ns) with the ECO of commit ``485c590``, built
at five threads (``closure_trials.rst``). The whole ``signoff run
signoff/d2d.toml -j 8`` was made on a saved copy of that layout
(``-D layout=`` the copy, with its synthesized netlist, DEF and GDS),
without the kit's extra DRC rules (``decks.extra_rules = false``). It took
73 minutes. The verdict was SIGNOFF FAIL: 26 checks passed, ``slack``
failed by 0.034 ns, ``record`` failed, and ``mutants`` and ``rtl`` are
open on the list of ``signoff/pending``. ``excerpts/signoff_closing.txt``
holds the lines that it printed.

1 Results
---------

The checks and their figures are listed in the following table.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
lock          pass     2 of 2
design        pass     14 of 14
bench         pass     15 of 15 items, 12 runs, 640 Mpixel/s
coverage      pass     3 of 3
mutants       open     25 of 30 (26 needed), control draw passed
gatesim       pass     24 of 24
size          pass     130,774 synthesized cells, 128,560 logic cells
equiv         pass     6 of 6
rtl           open     5 of 21,579 registers differ from the RTL (section 3)
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 74.0% of the 3,059.04 x 1,530.90 um core
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 router violations, 9,015,899 um of wire
antenna       pass     1 of 1
power         pass     279.6 mW at the typical corner, 52.1 mW of it in the SRAMs
ir            pass     0.28% (3.4 mV)
drc           pass     main rules, no marker (extra rules and density not run)
lvs           pass     10 of 10
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         fail     setup -0.034 ns (func, slow), 4 endpoints, hold +0.028 ns
clocks        pass     skew 0.988 ns, clock slew 120.6 ps at typical, port skew 0.129 ns
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        fail     four new figures not yet recorded, wire length 3.8% below the record
============= ======== ==============================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.

2 Slack
-------

Setup misses at four thresholder ``band_sum`` registers east of the test
SRAM stack, by 0.034 ns at worst and 0.050 ns in all, from the absolute
differences of the thresholder's pipeline
(``u_thresholder.stage_absolute[24]`` to ``u_thresholder.band_sum[43]``).
The flow's own timing reads these endpoints 0.066 to 0.086 ns worse than
sign-off. On the same routed database an ECO that kept the skew buffers
that legalizing had moved up to 300 um away met setup at sign-off but
broke the clock slew limit at 15 register clock pins (352 ps against
150 ps at the typical corner); taking out those beyond 150 um met the
slew limit (120.6 ps) and left these four endpoints. Hold is met by
0.028 ns, recovery by 2.115 ns and removal by 0.826 ns. The item is on the
pending list with this figure and cause, and ``closure_trials.rst`` gives
the attempts.

3 RTL match
-----------

The same five peak fitter register bits as before differ between the
netlist and the RTL (``u_peak_fitter.multiplier.operand_tag[6]`` and four
bits of ``u_peak_fitter.search.point_negative``). The guard of the
slot-ready read (``rtl_freeze.rst``) removed the only out-of-range read
that synthesis reported, so it was not the cause. The check's
counterexample was not read in this session, and the item stays open.

4 Own checks
------------

``make checks`` on the same database passed every check.

================= ==========================================================
Check             Figure
================= ==========================================================
check-gating      21,271 of 21,318 flip-flops behind a clock gate (99.78%)
check-scan        16 chains of 1,332 to 1,333 flip-flops shift, 4,122 bits
check-reset       RTL and netlist: defect outputs and ``scan_out`` known
                  in all 64 cycles after reset
check-power       idle 3.3%, partial 38.1% of full load (220.1 mW of cells,
                  estimated parasitics, no glitches)
check-latency     worst record 1 cycle inside its bound, fitter 422 of
                  450 cycles
================= ==========================================================

The flow check on the rebuilt identical layout passed with setup (-0.099
ns) and hold (-0.005 ns in the flow's own timing) open on the pending
list. The floorplan check was not run on it.
The equivalence of the routed netlist with the RTL is sign-off's
``equiv``, which passed.

5 By class
----------

The following table gives each class of the closure work before and
after, with its run record.

================================ ============================ ============================ ========================
Class                            Before                       After                        Record
================================ ============================ ============================ ========================
Outline                          sized from each netlist      held at 3,083.04 x 1,561.14  specification 11
RTL match                        5 registers differ           the same 5 differ            ``rtl_freeze.rst``
Mutants                          25 of 30                     25 of 30 (tool limit)        ``mutants.rst``
``scan_out`` after reset         unknown 64 cycles            known, low                   ``scan_out.rst``
Reset recovery, slow             +1.892 ns, chain of 16       +2.115 ns, tree of 5 levels  ``reset_tree.rst``
Reset removal, fast              +0.429 ns                    +0.826 ns                    ``reset_tree.rst``
Tie nets, longest                one tree across the block    1,626 um (4,352 nets)        ``reset_tree.rst``
Flow against sign-off, setup     +0.24 to +0.58 ns            -0.09 to +0.00 ns            ``timing_agreement.rst``
Global route overflow            70 tracks                    66 tracks                    ``closure_trials.rst``
Setup at sign-off                -0.124 ns                    -0.034 ns                    ``closure_trials.rst``
Clock slew at typical            126 ps (``ade7cbc``)         120.6 ps                     this record
================================ ============================ ============================ ========================

"Before" is the first layout of the guarded RTL with the old scripts
(sign-off with ``--only``) except where ``ade7cbc`` is named.

6 What was not run
------------------

- ``make signoff`` from a clean checkout was not run. A rebuild of the
  layout from the committed scripts in the working build folder, at five
  threads, gave a final DEF identical to the closing layout's, while an
  earlier rebuild on a loaded machine gave another draw
  (``closure_trials.rst``).
- The run with ``--record`` was not made, so the record check fails on
  four new figures and the wire length of the old record.
- The kit's extra DRC rules and the density rules.
