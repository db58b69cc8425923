Mutation check and swath start cases
====================================

The sign-off mutation check draws 30 mutants over all modules, of which the
benches must catch 26, and 20 more in control logic, of which they must
catch 14. A mutant that the check's own proof shows to change no output is
replaced by a new draw, but that proof stops after 20 s of CPU time. The
draw follows the text of each expression, so a change of the RTL can move
it. On the RTL of commit ``005ea52`` the top-level bench caught 25 of the
30 and 17 of the 20 (section 6). Commit ``89f2480`` changed the
thresholder and the fitter's search, and the check was run again on it
with sign-off 1.6d, where it caught 24 of the 30 and 17 of the 20.

Every survivor of the new draw was then proved on its own unit with the
equivalence tool, from reset and over all outputs of the unit. Mutants 0, 7
and 107 are proved to change no output, and the proofs of mutants 6 and 9
ended undecided after an hour each. Mutants 13, 27, 93 and 102 changed an
output of their unit. A new top-level case now catches mutant 27, new unit
vectors catch mutant 13, and the peak fitter's unit bench already caught
mutant 102. Mutant 93 shows only after its holding register overruns,
which the unit's own assertion forbids.

1 Draw on 89f2480
-----------------

The run was ``signoff run signoff/d2d.toml --only mutants --out
build/signoff/h2_mutants -j 4`` on a working copy whose RTL and bench
matched commit ``89f2480``, as the hashes in its report show. It took
665 s, 11 min 6 s in all. Its figures are given in the following table.

============= ====== ====== ============== ===============================
Draw          Caught Needed Proved equal   Survivors
============= ====== ====== ============== ===============================
All modules   24     26     23 and 28      0, 6, 7, 9, 13 and 27
Control logic 17     14     98 and 100     93, 102 and 107
============= ====== ====== ============== ===============================

Five survivors of the draw over all modules are those of ``005ea52``.
Mutant 0 moved from line 522 to line 525 with the edit of the search. The
new survivor 27 sits in the thresholder's registered word sum, and the
earlier survivors 94 and 103 of the control draw gave way to 93 and 102.
All 54 logs of the check's own proofs were empty again. The run reported:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 665 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
         note: survivor 27 (all): rtl/thresholder.sv:197: u_correlator.ring.swath_open inverted in '!swath_open', in the logic of u_thresholder.sum_accumulate

2 Survivors
-----------

The survivors of the draw over all modules are listed in the following
table, with the argument that each changes no output at the top level or
the output that it changes.

===== ============================== ===============================================
No.   Place                          Change and argument
===== ============================== ===============================================
0     ``peak_fitter_search.sv:525``  bit 1 of ``operation`` stuck at 0 in its
                                     compare with 8, which the counter's range
                                     of 0 to 8 never tells apart
6     ``clock_gate.sv:12``           the peak fitter's unit clock gate held on,
                                     where every register behind it has its own
                                     enable
7     ``resampler.sv:272``           bit 4 of lane 0's sum stuck at 1, which sets
                                     a bit without a carry below the rounding at
                                     bit 19
9     ``peak_fitter.sv:65``          ``~swath_open`` stuck at 1 in ``capture``, so
                                     the holding register also loads a bank
                                     that arrives with a swath start
13    ``defect_packer.sv:141``       ``!closing_valid`` stuck at 0, which removes
                                     the swath-start clear of the record counters
                                     and leaves only the clear at each close
27    ``thresholder.sv:197``         ``swath_open`` inverted in the accumulate
                                     enable of segment 3, so that its band sum
                                     stays at zero and its limits after band 0
                                     fall to the floors
===== ============================== ===============================================

Mutant 9 loads a bank that the swath start itself drops. The start clears
the pending flag, cancels the reduction and flushes the multiplier, so
nothing reads the holding register before the new swath's first capture
overwrites it. Mutant 13 leaves the counters to the clear at the close of
each end-of-swath record. A swath start that clears them comes only when
no record is closing and none is requested, and by then the previous
close has cleared them, because every step in flight reaches the packer
within the 24-cycle wait.

Mutant 27 does change the output. No earlier case gave segment 3 a limit
above its floors that a difference fell between, because segments 0 and 3
of the workload keep the reset gains of 0x40 on band sums of a few counts.
Only ``drain_start`` raises one such limit, to 268 against 256 in band 1 of
its first swath, and none of its differences lies in between.

The survivors of the control draw are listed in the following table.

===== ============================== ===============================================
No.   Place                          Change and argument
===== ============================== ===============================================
93    ``peak_fitter.sv:117``         ``~reducing`` stuck at 1 in
                                     ``reduction_start``. A bank can be pending
                                     during a reduction only if it was captured
                                     into a full holding register, which the
                                     unit's ``holding_overrun`` assertion forbids
102   ``peak_fitter_search.sv:614``  ``terms != 3'd0`` stuck at 1 in ``busy``,
                                     which holds ``fit_busy`` and the unit clock
                                     on, and ``fit_busy`` drives nothing at the
                                     top
107   ``peak_fitter_search.sv:517``  ``operation`` is not cleared as the points
                                     are consumed, where the reset, the flush
                                     and the end of each pass of the products
                                     have already left it at 0
===== ============================== ===============================================

3 Proofs
--------

Each survivor is written by hand as a patch in ``tests/cases/mutants``
that names its unit, the module whose outputs the proof compares. For
mutant 6 this is the peak fitter, whose clock gate instance the patch
ties on. Mutant 27's patch inverts ``swath_open`` for segment 3 alone and
mutant 7's sets bit 4 of lane 0 alone, as the check's netlist of mutants
shows. ``make -j 2 mutant-proofs`` applies each patch to a copy of the RTL
under ``build/mutant_proofs``, synthesizes the mutated unit and proves its
netlist against the unit without the mutant. It then proves the same
netlist against the mutated RTL, so that a pass does not rest on
synthesis. Both proofs start from one cycle of reset, with all inputs of
the unit free after it, ``scan_en`` included, and compare every output in
every cycle. Only a proof that ends with exit 0 counts as a pass, and the
verdict lines are kept in ``tools/logs/mutant_proofs.txt``.

Every unit holds registers without a reset, the data registers of the
pipelines and the holding register among them. The proofs start such a
register with the same unknown value in both designs where it pairs by
name, and any other must never reach an output. Synthesis keeps every
register under its own name and is told not to choose a power-up value.
Without that, it took ``record[63]`` of the packer, which only ever loads
0, to power up as 0, and the first proofs against the mutated RTL failed
on it.

The proofs ran two at a time with two threads each, on the RTL of
``89f2480``, with a budget of 3,600 s for the proof against the original
and 1,800 s for the proof against the mutated RTL. The outcomes are given
in the following table, in seconds of wall-clock time.

======= ====================== ================ ========== ==========
Mutant  Unit                   Outcome          Proof      Synthesis
======= ====================== ================ ========== ==========
0       ``peak_fitter_search`` proved           19         4
6       ``peak_fitter``        undecided        3,384      10
7       ``resampler``          proved           17         18
9       ``peak_fitter``        undecided        3,385      9
13      ``defect_packer``      counterexample   8          2
27      ``thresholder``        counterexample   30         2
93      ``peak_fitter``        counterexample   124        10
102     ``peak_fitter_search`` counterexample   14         2
107     ``peak_fitter_search`` proved           13         2
======= ====================== ================ ========== ==========

The proofs of mutants 6 and 9 used their share of the budget without
finding a relation between the registers of the two designs, and without
finding a run in which an output differs. Every proof against the mutated
RTL passed. The counterexample of mutant 27 is the one of its hand trace.
Mutant 13's holds ``swath_open`` and the end-of-swath request high for
several cycles while records arrive, which the stream input never does,
since each of them lasts one cycle and every record of a closed swath
reaches the packer within the wait. Mutant 93's presents banks in
consecutive cycles, so that banks are captured into a full holding
register. The unit's assertion forbids this, and at the top the banks of a
band come at least 64 cycles apart while a reduction takes 31. Mutant 102
holds the search's ``busy`` output high, which the unit's port shows.

4 Cases
-------

The swath start cases were written against the survivors of ``005ea52``.
They are generated by ``model/gen_cases.py`` and checked exactly, record
for record with their counts. The bench holds twelve runs at most, so it
takes a list of cases in one run, each from its own reset, and the three
run after ``drain_start``. Their swaths use floors of 60 and gains of 0.
The segments that a start could hand a stale offset to have a flat band 0
and a textured band 1, which the previous swath's offsets would flood with
more than 100 extra records.

The cases are listed in the following table. ``band_limits`` answers
mutant 27 and runs after ``idle`` in the bench.

======================= ============= ======= =============================================
Case                    Cycles        Records Situation
======================= ============= ======= =============================================
``start_at_capture``    33,320 + 931  193     three starts in the cycle in which the
                                              correlator hands a bank to the peak fitter:
                                              early starts on the last band's banks of
                                              segments 0 and 3, and a start after a swath
                                              abandoned by an extra line start just past
                                              its band 1 bank of segment 1, while that
                                              swath's status still waits
``start_in_drain``      16,869 + 931  96      early start 400 cycles into a drain, with 11
                                              drain records made before it, five of them
                                              waiting behind a low ``defect_ready``, and
                                              drain defects that are never reached
``start_while_stalled`` 18,238 + 200  41      start with 17 records waiting behind a low
                                              ``defect_ready`` (output register, 15 FIFO
                                              entries and the end-of-swath record), so that
                                              all 30 records of the new swath are dropped
                                              and its status waits in the pending register
``band_limits``         8,278 + 931   9       band 0 of each segment brighter than its
                                              reference by 24 to 48, so that the band sums
                                              set the band 1 limits well above the floors,
                                              and 40 steps of band 1 between floor and
                                              limit that must give no record
======================= ============= ======= =============================================

The starts of ``start_at_capture`` are timed on the RTL correlator's delay
of six edges from a bank's last step to ``bank_valid``. A probe of the
simulation saw ``bank_valid`` and ``swath_open`` high together at edges
8,285, 16,739 and 25,065, and saw the swath-start counter clear of
``start_while_stalled`` act on counters of zero.

The interface specification (sections 4.4, 4.5 and 6) and the block
specification (sections 4.4 and 7) fix the outcome of each situation: the
start cancels any fit in progress and clears the offsets, the old swath's
counts survive until its end-of-swath record forms, and records blocked by
a waiting status are counted against the next swath. The RTL met the model
in every case on the first run, so neither the model nor the RTL was
changed.

``band_limits`` gives every segment bright gains of 0x90, dark gains of
0xB0 and floors of 100 and 120. Its band 1 limits in the model are 207,
288, 351 and 432 bright and 253, 352, 429 and 528 dark, and the generator
stops if a planted step comes within 24 of a limit or a floor. The model
test ``test_band_limits_catches_a_lost_band_sum`` checks that a segment 3
band sum of zero changes its records, while the same fault leaves the
workload's records unchanged.

Mutant 13 has no top-level test, since its counterexample needs a swath
start that no stream gives. The packer's unit vectors
(``tests/units/defect_packer_vectors.py``) gained a swath whose
end-of-swath record forms, then 21 records before the next swath start.
The unit's model clears them at that start, so the next end-of-swath
record counts 22 accepted records. The peak fitter's unit bench already
fails mutant 102, because it requires ``fit_busy`` to fall after the last
bank. The sign-off check runs only the top-level bench, so neither unit
result counts there.

5 Seen to fail
--------------

Each case was run on copies of the RTL with a hand-made fault, outside the
repository, and each proof of section 3 and the driver were run on bad
inputs. The results are given in the following table.

=============================== ====================================================
Fault                           Result
=============================== ====================================================
Capture through a start         ``start_at_capture`` fails at record 72, with a
                                flood in a flat segment of the new swath
Counters cleared at starts      ``drain_start``, ``start_at_capture`` and
                                ``start_in_drain`` fail on the accepted count
Fifteenth defect entry          ``start_while_stalled`` fails at record 39
Mutant 9 alone                  all twelve runs pass
Mutant 13 alone                 all twelve runs pass
Mutant 27 alone                 ``band_limits`` fails at record 0, which the RTL
                                of ``89f2480`` passes
Mutant 13 alone, unit           the packer's unit bench fails at record 1,484 with
                                43 accepted records against 22, which the RTL
                                passes
Mutant 102 alone, unit          the peak fitter's unit bench fails on events 5 and
                                10, busy 516 cycles after the last bank
Mutant 91 (caught, control)     the proof against the original fails, so the make
                                target fails
Stale context, no unit          the driver stops before any proof, and the make
                                target fails
=============================== ====================================================

A run naming a missing case, an empty list, or a case whose first
end-of-swath record had its accepted count raised by one fails as well.

6 Results
---------

Runs 0 to 3 were ``signoff run signoff/d2d.toml --only bench,coverage,mutants
-j 4`` with the earlier version of the sign-off command, and runs 4 and 5
``--only mutants -j 4`` with version 1.6d, each with its own output folder
(``build/signoff/h2_mutants`` and ``h2_mutants_p10`` for runs 4 and 5).
Runs 2, 3 and 5 raised the patience in the working copy only. The
figures are given in the following table. The times are wall-clock, while
layout runs shared the machine.

========= ========= ======== ========== ============ ========= ===========
Run       Commit    Patience All caught Control      Mutants   Total
========= ========= ======== ========== ============ ========= ===========
0, before 005ea52   3        25 of 30   17 of 20     612 s     10 min 13 s
1         060d0fd   3        25 of 30   17 of 20     651 s     10 min 53 s
2         6844e2e   10       25 of 30   17 of 20     636 s     10 min 38 s
3         6844e2e   30       25 of 30   17 of 20     620 s     10 min 21 s
4         89f2480   3        24 of 30   17 of 20     665 s     11 min 6 s
5         89f2480   10       24 of 30   17 of 20     667 s     11 min 9 s
6         7d4fa13   3        25 of 30   17 of 20     631 s     not timed
7         42cc755   3        25 of 30   17 of 20     not timed 49 min
8         42cc755   3        26 of 30   17 of 20     not timed 48 min
9         97bfc45   3        25 of 30   17 of 20     558 s     not timed
========= ========= ======== ========== ============ ========= ===========

Runs 0 to 3 proved the same four mutants equivalent and replaced them (23
and 27 over all modules, 99 and 101 in control logic), and left the same
survivors: 0, 6, 7, 9 and 13 over all modules, and 94, 103 and 107 in
control logic. Runs 4 and 5 gave the draw and verdicts of section 1. The
thresholder files of the working copy were edited while run 5 ran, and
its report hashes the edited files, so run 5 stands only for the command
lines of its proofs.

Run 6 tried the ``tool:`` row again with 1.6d (``--only mutants -j 4
--out build/signoff/mutants_retry``) on the RTL of ``8d11a72``, unchanged
since. It caught 25 of 30 over all modules and 17 of 20 in control logic,
proved two others equivalent, and left the survivors 0, 6, 7, 9 and 13
(and 93, 102 and 107 in control logic), as the release run did, so the
row stays.

Runs 7 and 8 are the mutation checks inside the whole sign-off runs of the
release layout in its clean clone (run record "Release 1.0"): run 7 the
recording run, run 8 the release run (``--release``) right after it, on
the same files; their total is that of the whole run. Run 7 left the five
survivors of run 6 (25 of 30, open under the row). In run 8 the check's own
proof that mutant 0 changes only what its rules set aside (``spread0``,
under ``prlimit --cpu=26``) ended with "Property proved" in 18.6 s, so
mutant 0 was set aside without a survivor's count and replaced by mutant
32 (bit 2 of the constant in ``above == 3'd6`` of ``line_buffers``), which
the case ``edges`` caught: 26 of 30, and the check passed. In run 7 the same
proof was cut off by its CPU limit before it ended. Mutant 0 is the one
that the project's own proof shows to change no output (section 3). The
check's result thus turns on whether one proof ends within 26 s of CPU, so
the ``tool:`` row stays, and its reason says so.

Run 9 was ``--only mutants -j 4`` on a working copy whose RTL and bench
were those of commit ``97bfc45``, with the unit clock check of section 9
in the bench runner. It left the survivors 0, 6, 7, 9 and 13, with mutant
0's own proof cut off by its CPU limit, as in run 7.

7 Patience
----------

The proof of each mutant ran under a CPU limit of 20 s at patience 3, 10
and 30 with the earlier version, and again at patience 3 and 10 with 1.6d.
In runs 4 and 5 each of the 54 proof command lines holds the same 20 s
limit (``prlimit --cpu=20``), and 17 command lines of a further analysis
hold 26 s at both, so the proof limit still does not follow the
patience. The patience is a top-level key and no entry of ``[vars]``, so
``-D`` cannot set it, and run 5 raised it in a working copy of the
configuration that was restored byte for byte afterwards. Patience 3 is
kept.

8 Open
------

On the frozen RTL of ``8d11a72`` the sign-off draw caught 25 of 30 in runs
6 and 7, with ``band_limits`` catching mutant 27, and 26 of 30 in run 8,
the release run, where the check's own proof set mutant 0 aside. The
check's item over all modules therefore passes or stays open by whether
that proof ends within its CPU limit, and the ``tool:`` row of
``signoff/pending`` stays. Mutants 0 and 7 are proved by the project to
change no output. Mutants 6 and 9 rest on their hand traces, since their
proofs ended undecided, and mutant 13 changes the packer's outputs only
under a swath start that the top never gives.

9 Unit clocks
-------------

Mutant 6 holds the peak fitter's unit clock on. It changes no data output,
but it changes when the unit is clocked. The block specification, section
9, now gives the stretches over which each unit clock is off: from the
fifth edge after ``rst_n`` rises to the first valid word, from 1,250 cycles
after the last valid word (the 800-cycle drain and the fitter's 450
cycles), and for the peak fitter also inside a swath, from 500 cycles
after a swath start or a bank's hand-over line until the next. The bench
runner binds ``tb/unit_gate_idle.sv`` into the design. It counts the edges
of the unit clocks of the peak fitter, the line buffers, the resampler,
the thresholder and the correlator's four banks over those stretches, and
fails the run at any edge.

On the RTL all 12 runs of ``tb/run_bench.sh`` pass with no edge clocked,
after 6,937 to 69,362 judged edges of the fitter's clock per run. On a copy
of the RTL with the fitter gate's test enable tied to 1, the change of
mutant 6, every run fails at edge 13 ("peak fitter clocked at edge 13 with
no work, before the first word"), and a run let past its first error
counted all 9,893 judged edges as clocked.

Sign-off's mutation check cannot run this check. It builds only the bench
that ``design.json`` names, against a flattened netlist of the mutated
RTL, in which the unit clock nets no longer exist, and its ``design``
check refuses a bench that reaches inside the design. No port shows the
unit clocks: ``scan_out`` is tied low in functional operation and the
defect outputs do not change. A mutation run on the working copy with the
check in place (run 9 of section 6) therefore left mutant 6 a survivor, as
before. The ``tool:`` row covers it.
