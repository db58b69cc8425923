.. ============================================================================
.. release_1.1.rst  Release 1.1 of the d2d macro
.. ============================================================================

Release 1.1
===========

Release 1.1 is the layout of commit ``97bfc45``. It is the release 1.0
block in the same outline, with the same RTL (frozen at ``8d11a72``, run
record "RTL freeze", section 6) and the same constraints, laid out again
with the placement changes of run record "Placement around the SRAMs, read
clocks and ties": hard blockages over the SRAMs and their halos, the SRAM
input drivers in the capture bands, three free rows beside each band and
blocked channel middles. The wells check of ``tests/wells`` (run record
"NWell markers between back-to-back SRAMs") and the unit clock check of the
bench (block specification, section 9) came with it.

The layout was built on a newly installed machine in a clean clone of the
commit, with an empty build folder and the default five threads. In that
clone, with ``HOME`` set to an empty folder, ``make signoff
SIGNOFF_FLAGS=--record`` built the layout and the views (8 minutes), made
the recording run and then ran the project's own checks; the release run
followed on the same database:

- the recording run: SIGNOFF OPEN. 28 checks passed, and ``mutants`` is
  open under the only row of ``signoff/pending``, a ``tool:`` row.
  ``excerpts/signoff_release_1.1.txt`` holds the lines that it printed,
  and ``runs/signoff.csv`` the figures that it recorded;
- the release run, ``signoff run signoff/d2d.toml -j 8 --out
  build/signoff/release --release``: SIGNOFF FAIL. 29 checks passed,
  ``record`` among them against the figures just recorded, and
  ``mutants`` failed with the same 25 of 30 (section 2).
  ``excerpts/signoff_release_run_1.1.txt`` holds its lines.

The sign-off inputs of both runs are the files of ``97bfc45`` with
``runs/signoff.csv`` as the recording run wrote it. ``runs/placement.png``
had been redrawn in the clone from the new layout before the release run;
no check reads it. The commits after ``97bfc45`` change no RTL, constraint,
configuration or layout script, only records, documents, pictures, that
file and the reason text of the pending row.

1 Rebuild
---------

The clean rebuild gave the same synthesized netlist as release 1.0 and the
same final DEF and database as the working build of the same scripts on
the earlier machine, by MD5. The GDS differs from that build's only in the
time of writing that the file holds; the flow does not fix it.

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``a18dce8faeb47a984cfc16ff1237a3c5``
``final.def``  ``c2bdc1a1aebf6c8d8de6a7447015d7b8``
``final.odb``  ``c591223c5afe016970b8bb6ddd948b10``
``final.gds``  ``72daa9ce34a9cf41ce2e2e77a4e9cf05`` (this build)
============== ==================================

The recording run wrote the same 14 figures to ``runs/signoff.csv`` as a
recording run of the working build on the earlier machine.

2 Results
---------

The checks of the recording run and their figures are listed in the
following table, with release 1.0's where they differ.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
lock          pass     2 of 2
design        pass     14 of 14
bench         pass     15 of 15 items, 12 runs, 640 Mpixel/s
coverage      pass     lines 99.72% (1,445 of 1,449), branches 98.48% (647 of 657)
mutants       open     25 of 30 caught (26 needed), 2 others proved equivalent;
                       survivors 0, 6, 7, 9 and 13; control logic 17 of 20 (passed)
gatesim       pass     24 of 24, synthesized and final netlist
size          pass     131,652 synthesized cells, 129,541 logic cells, 21,411 registers
equiv         pass     6 of 6, final netlist against the synthesized one
rtl           pass     7 of 7; 1,446 of 67,349 compare points rest on 20,000 random
                       cycles rather than a proof (sign-off's note)
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 74.0% of the 3,059.04 x 1,530.90 um core (74.1%)
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 violations, 8,663,424 um of wire (8,800,138), nothing above
                       Metal5
antenna       pass     1 of 1
power         pass     277.7 mW at the typical corner (277.0), 52.0 mW of it in the
                       SRAMs
ir            pass     0.25% (2.95 mV) on VDD, 0.28% (3.42 mV) on VSS (0.36%, 4.3 mV)
drc           pass     main rules, 590 rules, no marker counted (extra rules and
                       density not run)
lvs           pass     10 of 10; 299,138 instances, 156,433 nets, 209 ports
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.102 ns (func, slow; +0.058), hold +0.041 ns (func,
                       fast; +0.052), recovery in shift +14.22 ns (+14.42)
clocks        pass     skew 0.408 ns (1.236), clock slew 107.3 ps (91.9), port skew
                       0.225 ns (0.110) against 0.5
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        n/a      14 figures written to ``runs/signoff.csv``
============= ======== ==============================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
The recording run's sign-off part took 57 minutes with ``-j 8`` (``rtl``
ended last, at 3,387 s), while ``make power`` and the hand runs of
section 4 shared the machine.

The release run gave the same results and figures as the recording run
(``record`` passed 16 of 16 items, every figure equal to the recorded
one), and the same draw of mutants with the same survivors. In a release
run nothing may be open, so ``mutants``, which the ``tool:`` row holds
open in the recording run, failed there, and the verdict is SIGNOFF FAIL
with ``mutants`` the only check failed. In both runs the check's proof
that mutant 0 changes only what its rules set aside ran under a CPU limit
of 26 s and was cut off (its log ends after 1.9 s of reported progress in
the release run), so mutant 0 counted as a survivor. In the release run of
release 1.0 the same proof ended in 18.6 s and that check passed with 26 of
30 (run record "Release 1.0", section 2). The item thus depends on the CPU
time that one proof gets, which is the reason of the ``tool:`` row. The
release run was not repeated to try for a pass. It took 58 minutes
(``rtl`` ended last, at 3,436 s), while the own checks of the recording
run, ``make check-views`` and the stricter antenna deck of section 4
shared the machine.

The worst setup path runs inside the resampler
(``select_pixels[2][81]`` to ``product_inner[6][22]``) and the worst hold
path too (``product_inner[0][2]`` to the scan input of
``product_outer[0][18]``). Hold is 11 ps smaller than in release 1.0, and
port skew rose from 0.110 to 0.225 ns; both stay within their limits.

3 Targets of this release
-------------------------

The items of the release and their figures are given in the following
table, all from the layout of ``97bfc45``.

========================== ================================ ================================
Item                       Release 1.0                      Release 1.1
========================== ================================ ================================
Wells markers in           1,552 ``NW.b1`` (inside 8 SRAMs) 1,552 ``NW.b1`` (inside 8 SRAMs),
sign-off's wells run                                        from sign-off's black-box layout
Wells deck by hand on      0 markers (612 s)                0 markers (714 s)
the block's GDS
Cells over SRAMs / halos   259 / 290                        142 / 127
after global placement
First legalizing,          1,071,950 um / 815.2 um          299,237 um / 141.9 um
total / largest move
HPWL before and after      +8%                              +2% (7,246,944 to 7,380,605 um)
the first legalizing
Register clock spread,     1.228 ns (0.731 ns without       0.393 ns (read capture
slow corner                read capture)                    registers 2.042 to 2.184 ns)
Tie nets over 100 um       69 of 3,760, longest 417 um      0 of 5,044, longest 97.5 um
Mutant 6                   survivor                         survivor in sign-off; caught by
                                                            the bench's unit clock check
========================== ================================ ================================

The legalizing and placement figures come from the build's own reports
(``global_place.figures`` gives 269 cells over SRAMs and halos), the tie
lengths from ``python3 checks/tie_lengths.py build/flow/final.def``, and
the clock spread from ``make clock-figures`` (section 4). The wells rows
are discussed in run record "NWell markers between back-to-back SRAMs":
the markers lie inside the SRAM outlines, in the layout that sign-off
builds for the deck with the SRAMs' NWell and no tap, and the block's own
GDS with the kit's SRAM layouts has none. The item is therefore listed
open with that reason; the gap between the SRAMs was not changed.

4 Own checks and views
----------------------

``make signoff`` then ran the project's own checks on the same database
(``make checks``), which all passed: 21,364 of 21,411 flip-flops (99.78%)
behind a clock gate; 16 scan chains of 1,338 to 1,339 flops shifting
correctly (4,125 bits compared); ``defect_valid``, ``defect_data`` and
``scan_out`` known in all 64 cycles after reset in the RTL and the netlist;
idle 3.5% and partial 38.3% of full load in the checks' own power estimate
(estimated parasitics and zero-delay activity, 219.488 mW of standard cells
at full load); records within three lines and 20 cycles with one cycle in
hand, and the peak fitter within 422 of 450 cycles; and the wells check of
two kit SRAMs back to back at the layout's gap of 2.180 um (0 ``NW.b1``
markers, against the rule's least gap of 1.80 um).

In the same clean clone, on the same database:

- ``make power`` gave idle 9.361 mW (3.3%), partial 103.140 mW (36.5%) and
  full load 282.505 mW of standard cells (334.326 mW with the SRAMs, which
  take 51.846 mW), with the layout's extraction and delays, in 46 minutes
  beside the recording run. Its 165,679 timing check reports at full load
  (15 at partial load, none at idle) are all the SRAM model's fixed hold
  limit of 1.0 ns, at all 11 SRAMs, with the inputs changing 0.775 to
  0.999 ns after the SRAM clock. Against the Liberty every SRAM input has
  at least +0.134 ns of hold slack at the typical corner
  (``checks/sram_hold.tcl``; +0.095 ns on release 1.0).
- ``make check-views VIEW_TIMING=build/signoff/d2d`` passed all 41 items
  (run record "Hand-off views of the final layout").
- ``make clock-figures`` gave a register spread of 0.393 ns at the slow
  corner and 0.175 ns at the fast one, and an SRAM clock lead of 0.281 ns
  over the mean register (block specification, section 9, gives the
  table). The 528 read capture registers spread over 0.143 ns (1.103 ns
  on release 1.0), and the 128 registers whose clock the ECO delays over
  0.236 ns.
- ``make datasheet-tables`` wrote the pin, supply and scan chain tables of
  the integration notes, equal to the committed ones.
- ``python3 checks/tie_lengths.py build/flow/final.def``: 5,044 tie nets,
  none over 100 um, the longest 97.5 um.
- ``tests/wells/run.sh 0 MX/R0 --layout build/flow/final.gds --top d2d``,
  the kit's main deck with the options of sign-off's wells run on the
  flow's GDS with the kit's SRAM layouts, wrote no marker (714 s).
- A stricter copy of the kit's antenna deck, which excuses a gate only by
  a protection diode that its net reaches at the layer being checked, ran
  by hand on the same GDS for 61 minutes and reported no marker in any of
  its 31 rules. The deck is not part of the project.
- The kit's density deck by hand on the same GDS (31 minutes): Activ
  35.46% (35 to 55), GatPoly 18.70% (at least 15), Metal1 32.66%, Metal2
  15.73%, Metal3 20.23%, Metal4 15.92%, Metal5 7.88% (each at least 35),
  TopMetal1 5.67% and TopMetal2 0% (each at least 25). The deck marks
  the global minimum of every metal (``M1.j`` to ``M5.j``, ``TM1.c``,
  ``TM2.c``) and 69 windows of 800 um on Metal2 to Metal5 (``M2Fil.h`` to
  ``M5Fil.h``). The block has no metal fill; the item stays open for the
  chip's fill.

5 Extra DRC rules
-----------------

Whole runs above 10,000 cells leave out the kit's extra DRC rules. A
drc-only run with them was made once, alone on the machine, on the clean
clone's database right after the release run, with ``decks.extra_rules =
true`` in a working copy of the configuration (restored afterwards) and
``HOME`` set to an empty folder::

    signoff run signoff/d2d.toml --only drc -j 12 --out build/signoff/drc_extra

It passed ``drc`` (3 of 3 items, 862 KLayout rules against the 590 of the
whole runs, no marker counted) in 1 hour 56 minutes; the verdict line is
SIGNOFF PARTIAL, as for any run with ``--only``. No deck wrote a marker
except the main wells deck, with the same 1,552 ``NW.b1`` markers inside
the SRAM outlines as in the whole runs (section 3). The extra front-end deck
ended last.
``excerpts/signoff_drc_extra_1.1.txt`` holds the lines that the run
printed.

6 Not run, and not resolved
---------------------------

- The mutation check's ``tool:`` row (section 2). Mutant 6 is caught by
  the bench's unit clock check in ``tb/run_bench.sh``, which the mutation
  check cannot build (run record "Mutation check and swath start cases",
  section 9).
- The wells markers of sign-off's wells run (section 3).
- The density rules in sign-off: the configuration does not turn them on
  (``decks.density``), and the hand run of section 4 fails for lack of
  fill.
- The flow's own LVS (``make lvs`` of the stock flow), which fails as
  installed; sign-off's ``lvs`` passed.
- Power at the slow and fast corners: sign-off and ``make power`` report
  the typical corner only.
- Global placement still leaves 142 cells over the SRAMs and 127 in their
  halos, 115 of them buffers of its timing-driven repair, and the first
  legalizing moves 34 cells by more than 100 um (run record "Placement
  around the SRAMs, read clocks and ties", section 5).
- The synchronized reset reaches its last reset pin 5.610 ns after the
  clock edge at the slow corner (4.418 ns on release 1.0), with 2.32 ns of
  recovery slack in sign-off. The second synchronizer stage, a 1x scan
  flop, drives 0.146 pF and takes 0.95 ns; it was not sized up.
