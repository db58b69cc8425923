.. ============================================================================
.. release_1.3.rst  Release 1.3 of the d2d macro
.. ============================================================================

Release 1.3
===========

Release 1.3 is the layout of commit ``f2b7fbc``. It is the release 1.2
block with three faults of the stream input repaired (run record "RTL
freeze", section 8): the records of the last three rows of a 16,384-row
swath were lost, a swath start without ``line_start`` was dropped, and a
configuration word with start markers after a protocol error opened a
swath. Frequency, outline, constraints and limits are those of release
1.2. The only layout change is a second ECO repair round (section 3).

The layout was built in a clean clone of ``f2b7fbc`` with an empty build
folder, and judged in the same clone after it had been moved to
``2649efe``, which adds the tests of the repair and changes no RTL,
constraint or layout script. With ``HOME`` set to an empty folder:

- the recording run was made by the steps of ``make signoff
  SIGNOFF_FLAGS=--record`` with four jobs in place of eight (``make final
  views``, then ``signoff run signoff/d2d.toml -j 4 --out
  build/signoff/d2d --record``, then ``make checks
  CHECK_DB=build/flow/final.odb``), beside the kit's extra DRC rules
  (section 5). It ended in **SIGNOFF OPEN** after 53 minutes: 28 checks
  passed, ``rtl`` among them, and only ``mutants`` is open, under the
  ``tool:`` row of ``signoff/pending``;
- the release run (``--release``, eight jobs) ended in SIGNOFF FAIL on
  ``mutants`` alone, which it may not leave open (section 6).

The release is therefore not signed off: only SIGNOFF PASS is.

1 Rebuild
---------

The clean rebuild gave the same final DEF and final database as the
working build in which the layout was first made, by MD5, and a GDS that
KLayout's layout comparison found identical to that build's. A clean clone
of ``ca1da3b``, the repaired RTL before the ECO change, gave the final DEF
of its working build as well (``688f7451``).

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``6e1b9371f5e0a14dea1a2e59ad8ddfe7``
``final.def``  ``6fe78f9d83c8d90d930a4332c5b51d66``
``final.odb``  ``242b2e570a8fb93289e42c77c1614542``
``final.gds``  ``856197d78ba95e1f0ac4e7b40e0bc9a5`` (this build)
============== ==================================

2 Results
---------

The checks of the recording run and their figures are listed in the
following table, with release 1.2's where they differ.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
lock          pass     3 of 3, the bench and cases equal to their locked copies
design        pass     14 of 14
bench         pass     15 of 15 items, 12 runs (``protocol,start_rules`` in place of
                       ``protocol``), 640 Mpixel/s
coverage      pass     lines 99.73% (1,495 of 1,499), branches 98.28% (684 of 696)
mutants       open     25 of 30 caught (26 needed), none proved equivalent;
                       survivors 0, 6, 7, 9 and 13; control logic 17 of 20 (passed)
gatesim       pass     24 of 24, synthesized and final netlist
size          pass     133,085 synthesized cells (132,929), 130,847 logic cells
equiv         pass     6 of 6, final netlist against the synthesized one, 21,140 of
                       21,140 registers' next states proved
rtl           pass     7 of 7 (failed on release 1.2); 65 of 65 outputs and 19,959 of
                       21,401 registers' next states proved, the rest with no
                       difference in 64 random runs of 20,000 cycles
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 73.6% of the core (73.4%)
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 violations, 8,801,966 um of wire (8,853,766), nothing above
                       Metal5
antenna       pass     1 of 1
power         pass     246.1 mW at the typical corner (246.1), 52.0 mW of it in the
                       SRAMs
ir            pass     0.24% (2.89 mV) on VDD, 0.32% (3.84 mV) on VSS (0.22% and
                       0.22%)
drc           pass     main rules, no marker counted (extra rules in section 5,
                       density not run)
lvs           pass     10 of 10; 302,076 instances, 156,380 nets, 209 ports
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.075 ns (func, slow; +0.021), hold +0.074 ns (func and
                       shift, fast; +0.055), shift +14.03 ns (+13.70)
clocks        pass     skew 0.430 ns (0.402), clock slew 82.1 ps (82.6), port skew
                       0.190 ns (0.242) against 0.5
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        n/a      14 figures written to ``runs/signoff.csv``
============= ======== ==============================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
``excerpts/signoff_release_1.3.txt`` holds the run's lines, and
``runs/signoff.csv`` the figures that it recorded. ``rtl`` ended last, at
3,159 s. The worst setup path ends at the enable of a line buffer clock
gate (``u_stream_input.index[0]`` to ``u_line_buffers.clockgate$_67/GATE``),
and the worst hold path at a scan input in the resampler
(``u_resampler.select_pixels[1][7]`` to ``select_pixels[3][13]``,
``SCD``). The coverage check names
two lines of the stream input that its bench does not reach
(``rtl/stream_input.sv`` lines 238 and 239, the row count's wrap after
16,384 rows), which the long-swath testbench runs outside sign-off.

3 Layout of the repaired RTL
----------------------------

The repaired RTL synthesizes to 133,085 cells (sign-off's count; 132,929
on release 1.2). Its first layout, with the flow of release 1.2 (commit
``ca1da3b``, final DEF ``688f7451``), passed sign-off's ``rtl`` check
alone (``--only rtl``, 1,000 s, 1,442 of 66,536 compare points on random
cycles, as on the release) but missed setup at the slow corner by 0.012 ns
on one endpoint (``u_line_buffers.step_word[7]`` to
``u_resampler.select_pixels[2][60]``, in a ``--only slack,electrical``
run). The flow's own timing had read +0.031 ns there: the ECO's routed
repair had stopped at that slack, under its aim of 0.10 ns, and the one
round that the settings allowed ended the stage. Commit ``f2b7fbc`` allows
a second round of setup and hold repair on the extraction that follows
sign-off's (``eco_rounds`` 2). It resized 9 cells and added 104 hold
buffers, and sign-off then read the figures of section 2. Only the ECO and
final stages were run again.

The flow's figures of both layouts are given in the following table
(setup at the slow corner, hold at the fast corner, after each stage's
repair).

====================== ============ ========== ========== ========== ==============
Stage                  Layout       WNS (ns)   TNS (ns)   Hold (ns)  Area (um2)
====================== ============ ========== ========== ========== ==============
clock tree             both         -0.553     -4.54      0.100      2,639,985
global route           both         +0.046     0.00       0.100      2,662,260
detailed route         both         -0.269     -4.61      0.078      2,662,265
ECO, one round         ``ca1da3b``  +0.031     0.00       0.032      2,664,722
sign-off               ``ca1da3b``  -0.012     -0.01      0.031      2,664,722
ECO, two rounds        ``f2b7fbc``  +0.048     0.00       0.074      2,665,506
sign-off               ``f2b7fbc``  +0.075     0.00       0.074      2,665,506
====================== ============ ========== ========== ========== ==============

The global route overflowed by 16 tracks before detailed routing (28 on
release 1.2), which detailed routing cleared.

4 Own checks, power and views
-----------------------------

``make checks CHECK_DB=build/flow/final.odb`` ran the project's own checks
on the same database after the recording run, in 4 minutes, and all
passed: 21,093 of 21,140 flip-flops (99.78%) behind a clock gate; 16 scan
chains of 1,321 to 1,322 flops shifting correctly (4,124 bits compared);
``defect_valid``, ``defect_data`` and ``scan_out`` known in all 64 cycles
after reset in the RTL and the netlist; idle 2.7% and partial 35.3% of
full load in the checks' own power estimate; records within three lines
and 20 cycles with one cycle in hand, and the peak fitter within 422 of
450 cycles; and the wells check of two kit SRAMs back to back at the
layout's gap of 2.180 um (0 ``NW.b1`` markers).

In the same clean clone, on the same database:

- ``make power`` gave full load 247.499 mW of standard cells (release 1.2:
  248.503), idle 6.905 mW (2.8%; 7.285) and partial 84.463 mW (34.1%;
  85.289), with the layout's extraction and delays and 100% of the pins
  annotated, in 14 minutes with three simulations side by side. The SRAMs
  take 51.853 mW more at full load, and the clock network 35.228 mW. The
  full-load simulation wrote 91,963 timing check reports (166,776 on
  release 1.2), which are the SRAM model's fixed hold limit of 1.0 ns.
- ``make power-breakdown``: 23,428 layout buffers and inverters (23,436):
  clock tree 5,520, setup repair 8,358, scan enable tree 3,485, fanout
  repair 2,599, hold repair 2,505, reset tree 353 and 608 others, the
  ECO's 195 clock skew buffers among them.
- ``make clock-figures``: the registers' clock arrivals spread by 0.420 ns
  at the slow corner (0.404) and 0.188 ns at the fast one, the SRAM clocks
  lead the mean register by 0.288 ns (0.334), and the last reset pin is
  reached at 5.038 ns slow (5.295) and 2.275 ns fast. Sign-off's slow
  timing report gives 2.958 ns of recovery slack to the worst pin of the
  reset tree (2.753 on release 1.2, from the views).
- ``make equiv``, the project's equivalence job of the final netlist
  against the RTL, ended EQUIVALENT in 49 s.
- ``make check-views`` passed all 41 items, against the slack check of a
  ``--only slack`` run of its own on the same layout.
- ``make datasheet-tables`` wrote the pin and supply tables equal to the
  committed ones, and a scan chain table in which chains 11 and 12 swap
  their lengths (1,321 and 1,322 flops); it is committed with this record.
- ``python3 checks/tie_lengths.py build/flow/final.def``: 3,597 tie nets,
  none over 100 um (the longest 97.7 um).
- ``sta -no_splash -exit checks/sram_hold.tcl``: every SRAM input meets
  hold at the typical corner by at least 0.105 ns (``A_DIN[17]`` of
  ``reference_slot[5]``; 0.116 ns on release 1.2).
- ``tests/wells/run.sh 0 MX/R0 --layout build/flow/final.gds --top d2d``,
  the kit's main deck with the options of sign-off's wells run on the
  flow's GDS with the kit's SRAM layouts, wrote no marker (412 s).
- A stricter copy of the kit's antenna deck, which excuses a gate only by
  a protection diode that its net reaches at the layer being checked, ran
  by hand on the same GDS for 35 minutes and reported no marker in any of
  its 31 rules. The deck is not part of the project.
- The kit's density deck by hand on the same GDS (14 minutes): Activ and
  GatPoly meet their limits, and every metal is under its global minimum
  (Metal1 32.55%, Metal2 15.70%, Metal3 20.41%, Metal4 15.72%, Metal5
  8.52% against 35%; TopMetal1 5.67% and TopMetal2 0% against 25%), with
  68 windows of 800 um under the Metal2 to Metal5 coverage (69 on release
  1.2). The block has no metal fill, and the item stays open for the
  chip's fill.

5 Extra DRC rules
-----------------

The kit's extra DRC rules ran once as a drc-only sign-off run with
``[decks] extra_rules = true`` in a copy of ``signoff/d2d.toml``, on the
working build of ``f2b7fbc``, whose final DEF and database equal the
release clone's and whose GDS the layout comparison of section 1 found
identical. The run passed (``drc`` 3 of 3 items, 862 KLayout rules, no
marker counted) in 75 minutes (4,494 s), with ``-j 8``, beside the
release clone's recording run, ``make power`` and own checks. As in every
run, the wells deck wrote 1,552 ``NW.b1`` markers inside the SRAMs that
stand back to back, which sign-off does not count (run record "NWell
markers between back-to-back SRAMs").
``excerpts/signoff_drc_extra_1.3.txt`` holds its lines.

6 Release run
-------------

The release run (``signoff run signoff/d2d.toml --release -j 8 --out
build/signoff/release``) was made in the same clone right after the
recording run, on the same database, beside ``make power-breakdown``,
``clock-figures`` and ``check-views`` and the hand-run decks of section 4.
It ended in **SIGNOFF FAIL** after 36 minutes with 29 checks passed and
``mutants`` failed alone: a release run lets nothing stay open, and the
mutation check drew the same 25 of 30 as in the recording run. ``record``
passed there, 16 of 16 figures equal to those that the recording run
wrote to ``runs/signoff.csv``, and ``rtl`` passed again (2,133 s).
``excerpts/signoff_release_run_1.3.txt`` holds its lines.

7 Not run, and not resolved
---------------------------

- The mutation check's ``tool:`` row stays open: with sign-off 1.6d the
  mutation proofs still run under a CPU limit (53 command lines with
  ``prlimit --cpu=20`` and 14 with ``--cpu=26`` in the recording run), and
  the draw is the same as on release 1.2 (25 of 30, survivors 0, 6, 7, 9
  and 13).
- Still open, as in release 1.2: the wells markers of sign-off's black-box
  layout, density for lack of fill, and the SRAM model's hold reports.
- The full-height swath runs in the project's own testbench and ``make
  ci``, not in sign-off's bench, whose top is locked and whose case format
  cannot hold 4.2 million cycles.
- Release 1.2's ``rtl`` failure was not explained (run record "Release
  1.2", section 2.1); it starts with the global route stage of that layout.
- Noticed and left alone: the ECO's second round added 104 hold buffers
  where its first had added none, and the ECO delays 154 registers' clocks
  (58 on release 1.2).
