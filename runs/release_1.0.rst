.. ============================================================================
.. release_1.0.rst  Release 1.0 of the d2d macro
.. ============================================================================

Release 1.0
===========

Release 1.0 is the layout of commit ``42cc755``, build R13 of the run
record "Setup closure at the causes". Its RTL is frozen at ``8d11a72``
(run record "RTL freeze"). The layout was built in a clean clone of the
commit, with an empty build folder and the default five threads (``make
final views``, 12 minutes). In that clone, with ``HOME`` set to an empty
folder, two whole sign-off runs were made on the same database:

- the recording run, ``make signoff SIGNOFF_FLAGS=--record``, which also
  runs the own checks: SIGNOFF OPEN. 28 checks passed, and ``mutants`` is
  open under the only row of ``signoff/pending``, a ``tool:`` row.
  ``excerpts/signoff_release.txt`` holds the lines that it printed, and
  ``runs/signoff.csv`` the figures that it recorded;
- the release run right after it, ``signoff run signoff/d2d.toml -j 8
  --out build/signoff/release --release``: **SIGNOFF PASS**, 30 checks
  passed, ``record`` among them against the figures just recorded.
  ``excerpts/signoff_release_run.txt`` holds its lines.

The two runs differ only in ``mutants`` (section 2). Their figures are
otherwise equal. The sign-off inputs of both runs are the files of
``42cc755`` with ``runs/signoff.csv`` as the recording run wrote it; the
commits after ``42cc755`` change no RTL, constraint, configuration or
layout script, only records, documents, that file, the reason text of
the pending row and two report scripts.

The first release candidate, the layout of commit ``2db8a73`` (build R8),
had also ended in SIGNOFF OPEN, but its tie nets reached up to 1,295 um and
its hand-off views failed 6 of 35 read-back items. Its figures stay in the
run table (row "Sign-off, ``2db8a73``").

1 Rebuild
---------

The clean rebuild on a newly installed machine gave the same files as the
working build of R13 on the earlier machine, by MD5.

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``a18dce8faeb47a984cfc16ff1237a3c5``
``final.def``  ``d00a34f1a9b80612aaedf2023069a4e5``
============== ==================================

2 Results
---------

The checks and their figures are listed in the following table.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
lock          pass     2 of 2
design        pass     14 of 14
bench         pass     15 of 15 items, 12 runs, 640 Mpixel/s
coverage      pass     lines 99.72% (1,445 of 1,449), branches 98.48% (647 of 657)
mutants       open     25 of 30 caught (26 needed), 2 others proved equivalent;
                       control logic 17 of 20 (passed). Release run: pass, 26 of 30
                       with mutant 0 set aside by the check's own proof
gatesim       pass     24 of 24, synthesized and final netlist
size          pass     131,652 synthesized cells, 129,541 logic cells, 21,411 registers
equiv         pass     6 of 6, final netlist against the synthesized one
rtl           pass     7 of 7; 1,443 of 67,349 compare points rest on 20,000 random
                       cycles rather than a proof (sign-off's note)
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 74.1% of the 3,059.04 x 1,530.90 um core
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 router violations, 8,800,138 um of wire, nothing above Metal5
antenna       pass     1 of 1
power         pass     277.0 mW at the typical corner, 52.0 mW of it in the SRAMs
ir            pass     0.36% (4.3 mV) on VDD, 0.31% (3.7 mV) on VSS
drc           pass     main rules, no marker (extra rules and density not run)
lvs           pass     10 of 10
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.058 ns (func, slow), hold +0.052 ns (func, fast),
                       setup +14.42 ns in shift
clocks        pass     skew 1.236 ns, clock slew 91.9 ps, port skew 0.110 ns
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        n/a      14 figures written to ``runs/signoff.csv``
============= ======== ==============================================================

The table gives the recording run. ``frozen``, ``rebuilt``, ``levels`` and
``faults`` had nothing to judge. The release run gave the same results and
figures, except for ``mutants`` and for ``record``, which passed 16 of 16
items against ``runs/signoff.csv`` (every figure equal to the recorded
one). In the recording run the check's proof that mutant 0 changes only
what its rules set aside was cut off by its CPU limit of 26 s, so mutant 0
counted as a survivor (25 of 30 against 26). In the release run the same
proof ended in 18.6 s, mutant 0 was set aside and replaced by mutant 32,
which the case ``edges`` caught (26 of 30, run record "Mutation check and
swath start cases", section 6). Whether the item passes thus depends on
the CPU time that one proof gets, and the ``tool:`` row stays for that
reason. The release run took 48 minutes.

The recording run's sign-off part took 49 minutes (``rtl`` ended last, at 2,921 s) with
``-j 8``, and the make run 55 minutes with the own checks. The figures
equal those of the first of the runs in section 3, which recorded them
too.

3 Runs that failed
------------------

Two earlier whole runs of the same clone had ``HOME`` unset. In both,
``lvs`` ended in an error: the layout extractor stopped with signal 11
(``magic exited with -11``) about a minute in, before it had read the GDS.
The first run ended in SIGNOFF FAIL with that error alone; every other
check passed with the figures of the table above, and the run recorded
them. The second was stopped during its DRC once the cause was known, with
every check that it had ended passing. Run by hand on the same GDS with the
same script, the extractor finished in 13 minutes with ``HOME`` set, and
stopped at once with signal 11 without it. The extractor thus needs a
``HOME``; an empty folder serves. The third run, which the table gives,
had ``HOME`` set to an empty folder. ``make signoff`` now gives the run an
empty ``HOME`` of its own (``build/home``) when none is set.

4 Own checks and views
----------------------

``make signoff`` then ran the project's own checks on the same database
(``make checks``), which all passed: 21,364 of 21,411 flip-flops (99.78%)
behind a clock gate; 16 scan chains of 1,338 to 1,339 flops shifting
correctly (4,125 bits compared); ``defect_valid``, ``defect_data`` and
``scan_out`` known in all 64 cycles after reset in the RTL and the netlist;
idle 3.0% and partial 37.6% of full load in the checks' own power estimate
(estimated parasitics and zero-delay activity, 217.97 mW of standard cells
at full load); records within three lines and 20 cycles with one cycle in
hand, and the peak fitter within 422 of 450 cycles.

In the same clean clone, on the same database:

- ``make power`` (run record "Power at idle, partial and full load") gave
  idle 3.0%, partial 36.0% and full load 278.15 mW of standard cells
  (329.97 mW with the SRAMs), with the layout's extraction and delays. Its
  32,958 timing check reports at full load are the SRAM model's fixed hold
  limit of 1.0 ns; against the Liberty every SRAM input has at least
  +0.095 ns of hold slack at the typical corner (``checks/sram_hold.tcl``).
- ``make check-views VIEW_TIMING=build/signoff/d2d`` passed all 41 items
  (run record "Hand-off views of the final layout").
- ``make clock-figures`` gave a register spread of 1.228 ns at the slow
  corner (0.731 ns without the read capture registers) and the SRAM clock
  lead of 0.275 ns (specification, section 9).
- ``make datasheet-tables`` wrote the pin, supply and scan chain tables of
  the integration notes, equal to the committed ones.
- A stricter copy of the kit's antenna deck, which excuses a gate only by
  a protection diode that its net reaches at the layer being checked, ran
  by hand on the flow's GDS of the layout (SRAM layouts included) for 56
  minutes and reported no marker. The deck is not part of the project.

5 Extra DRC rules
-----------------

Whole runs above 10,000 cells leave out the kit's extra DRC rules. A
drc-only run with them was made once, alone on the machine, on the clean
clone's database, with ``decks.extra_rules = true`` in a working copy of
the configuration (restored afterwards) and ``HOME`` set to an empty
folder::

    signoff run signoff/d2d.toml --only drc -j 12 --out build/signoff/drc_extra

It passed ``drc`` (3 of 3 items, 862 KLayout rules against the 590 of the
whole runs, no marker counted) in 1 hour 39 minutes, four decks at a time;
the verdict line is SIGNOFF PARTIAL, as for any run with ``--only``. No
deck wrote a marker except the main wells deck (section 6). The six
extra decks took 12 to 33 minutes each for the latch-up rules (``LU.a``,
``LU.c``, ``LU.c1``, ``LU.d``, ``LU.d1``), 19 minutes for 88 back-end rules
(``M1.c`` onward) and 92 minutes for 179 front-end rules (``NW``, ``PWB``,
``NBL``, ``Act``, ``AFil``, ``TGO``, ``Gat``, ``GFil``, ``pSD`` and the
rest). On the first candidate's layout the front-end deck had not finished
in over 170 CPU minutes, in a run that shared the machine.
``excerpts/signoff_drc_extra.txt`` holds the lines that the run printed.

6 Not run, and not resolved
---------------------------

- The kit's density rules: the configuration does not turn them on
  (``decks.density``), so no run checked density; the layout has no metal
  fill of its own.
- The main wells deck writes 1,552 ``NW.b1`` markers (PWell under 1.8 um
  between NWells of different nets) in every run, which sign-off does not
  count (the same number in the recording, release and drc-only runs).
  Each is 1.66 by 73.34 um and lies inside an SRAM's outline, 194 in
  each of 8 of the 11 SRAMs (none in ``reference_slot[0]``,
  ``test_slot[0]`` and ``test_slot[3]``), where sign-off takes the kit's
  layout as a black box. The 8 are the SRAMs that stand back to back in
  pairs, 2.18 um apart (reference slots 1 and 2, 3 and 4, 5 and 6, test
  slots 1 and 2), and each marker lies in the 73 um of its SRAM next to the
  other's back edge; the three without markers have no SRAM behind them.
  Why the deck takes the wells there for different nets was not found, so
  the item stays open.
- The flow's own LVS (``make lvs`` of the stock flow), which fails as
  installed; sign-off's ``lvs`` passed.
- Power at the slow and fast corners: sign-off and ``make power`` report
  the typical corner only.
