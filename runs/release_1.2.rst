.. ============================================================================
.. release_1.2.rst  Release 1.2 of the d2d macro
.. ============================================================================

Release 1.2
===========

Release 1.2 is the layout of commit ``9d216ba``. It is the release 1.1
block at the same frequency, in the same outline and with the same
constraints, limits and function, with the full-load power cut by the
fixes of run record "Full-load power cut for release 1.2": RTL changes
(run record "RTL freeze", section 7), the router's power pricing, leaf
clock gates of up to 32 registers, and a planned scan enable tree, packed
tie cells and a locked reset tree head. A first layout of the release,
commit ``18e012a``, missed the power target and could not be proved equal
to the RTL by ``make equiv`` (section 6); ``9d216ba`` holds the resampler's
slot reads inside their arrays (``082caea``), lets synthesis put up to 32
registers behind a leaf gate (``42220d2``) and splits long clock leaves
into groups in the ECO (``9d216ba``).

**Release 1.2 is not signed off.** Its layout meets every target of the
release (section 3) and passes continuous integration, but sign-off's
``rtl`` check fails on it in both recording runs that were made, so the
verdict is SIGNOFF FAIL (section 2).

The layout was built in a clean clone of the commit with an empty build
folder and the default five threads. In that clone, with ``HOME`` set to
an empty folder:

- a first recording run, ``make signoff SIGNOFF_FLAGS="--record -j 4"``
  with four jobs beside the kit's extra DRC rules (section 5), ended in
  SIGNOFF FAIL after 66 minutes: 27 checks passed, ``mutants`` open under
  its ``tool:`` row, and ``rtl`` failed;
- a second recording run, ``make signoff SIGNOFF_FLAGS=--record`` with
  eight jobs and the machine otherwise quiet, ended the same way after
  54 minutes, with the same ``rtl`` failure in every figure. Since
  ``make signoff`` stops at a failed sign-off run, the project's own checks
  were then run by hand on the same database (``make checks
  CHECK_DB=build/flow/final.odb``, section 4);
- the release run (``--release``) was not made: with ``rtl`` failed in the
  recording runs it could not pass.

The sign-off inputs of both runs are the files of ``9d216ba`` with
``runs/signoff.csv`` as the second recording run wrote it. The commits
after ``9d216ba`` change no RTL, constraint, configuration or layout
script, only records, documents, pictures, that file, the text of the
pending row and a comment in the synthesis script, with which synthesis
gives the same netlist (MD5 ``e8645586``).

1 Rebuild
---------

The clean rebuild gave the same final DEF and final database as the
working build of trial W
(run record "Full-load power cut for release 1.2", section 3) and as the
continuous integration run of the same commit (run record "Runs",
section 3), by MD5. Its GDS differs from trial W's in the time stamps
alone: KLayout's layout comparison found the two layouts identical.

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``e864558684f4123d75710a6a3cc5bba5``
``final.def``  ``f62d3d43091b1b7791a61c65267c6c5e``
``final.odb``  ``51d00fce3a3ba810f6b00d263c580b3d``
``final.gds``  ``438005f92703c57642c2e7602619368e`` (this build)
============== ==================================

2 Results
---------

The checks of the recording run and their figures are listed in the
following table, with the first release 1.2 layout's where they differ.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
lock          pass     3 of 3, the bench and cases equal to their locked copies
design        pass     14 of 14
bench         pass     15 of 15 items, 12 runs, 640 Mpixel/s
coverage      pass     lines 99.73% (1,495 of 1,499), branches 98.28% (684 of 696)
mutants       open     25 of 30 caught (26 needed), none proved equivalent;
                       survivors 0, 6, 7, 9 and 13; control logic 17 of 20 (passed)
gatesim       pass     24 of 24, synthesized and final netlist
size          pass     132,929 synthesized cells (133,599), 130,752 logic cells
equiv         pass     6 of 6, final netlist against the synthesized one, 21,140 of
                       21,140 registers' next states proved
rtl           **fail** 5 of 6; 5,702 of 17,518 registers' next states differ from
                       the RTL, with 3,623 registers of the RTL and 3,622 of the
                       netlist without a partner (section 2.1)
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 73.4% of the core (74.4%)
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 violations, 8,853,766 um of wire (8,814,224), nothing above
                       Metal5
antenna       pass     1 of 1
power         pass     246.1 mW at the typical corner (251.2), 52.1 mW of it in the
                       SRAMs
ir            pass     0.22% (2.68 mV) on VDD, 0.22% (2.62 mV) on VSS (0.25% and
                       0.22%)
drc           pass     main rules, no marker counted (extra rules in section 5,
                       density not run)
lvs           pass     10 of 10; 300,615 instances, 155,489 nets, 209 ports
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.021 ns (func, slow; +0.071), hold +0.055 ns (shift
                       and func, fast; +0.051), shift +13.70 ns (+14.34)
clocks        pass     skew 0.402 ns (0.429), clock slew 82.6 ps (85.5), port skew
                       0.242 ns (0.268) against 0.5
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        n/a      14 figures written to ``runs/signoff.csv``
============= ======== ==============================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
Both recording runs printed the same results, notes and figures;
``excerpts/signoff_release_1.2.txt`` holds the lines of the second, whose
sign-off part took 54 minutes with ``-j 8`` (``rtl`` ended last, at
3,202 s), and ``runs/signoff.csv`` the figures that it recorded. The worst
setup path ends at the enable of a leaf clock gate
(``u_correlator.stage_work[1]`` to ``u_correlator.clockgate$_373/GATE``),
and the worst hold path at a scan input beside the test SRAMs. Sign-off's
power figure comes from activity without delays, so it leaves glitches
out; ``make power`` counts them.

2.1 The rtl check
~~~~~~~~~~~~~~~~~

``rtl`` compares the final netlist with the RTL register by register. On
this layout it printed, in both runs, that 5,702 of 17,518 registers' next
states differ, the first of them in the correlator's ring
(``u_correlator.ring.bank_segment[0]``, ``ring_1[0]``), and that 3,623
registers of the RTL and 3,622 of the netlist have no partner. The RTL's
are named as flat words (``u_line_buffers.stage_source[70]``,
``sample_row[5]``, ``measured_x[1]``), the netlist's with their indices
(``u_correlator.stage_segment[1][0]``), and the check notes that every
difference comes through those registers. Besides the two reads of the
RTL that the check's folder of the first release 1.2 layout also holds
(``read_verilog-written``, which stops at a syntax error in
``rtl/line_ram.sv``, and ``read_slang-written``), the folder holds a third,
``read_slang-optimised``, started 46 minutes into the check, whose
flattened names are those printed. The other items passed: the ports, all 65 outputs, and the clocks, resets and macro inputs
of all 17,518 registers.

Why the check cannot pair these registers was not found in this session.
The layout is not older than its RTL (the same clone built both), and the
following was measured:

- ``make equiv`` proved the final netlist equal to the RTL
  (EQUIVALENT in 39 s, run record "Runs", section 3);
- sign-off's ``equiv`` proved all 21,140 registers' next states of the
  final netlist equal to the synthesized netlist's, and ``gatesim`` ran
  all 12 bench runs on both netlists from four start states;
- the first release 1.2 layout passed ``rtl`` with the RTL before the held
  slot reads and with the leaf gates of about five registers; the release
  layout changes both. A run of the check alone on this layout with the
  slot reads of the first layout's RTL (``rtl/resampler.sv`` of
  ``06318b8``, whose reads past the last slot give x, which the check lets
  match either value; ``signoff run --only rtl -j 8``) failed the same way
  after 2,216 s: 5,703 of 17,518 next states reported different, the same
  3,623 and 3,622 registers without a partner, and the same third read,
  started 30 minutes in. The held slot reads are therefore not what the
  check trips on;
- a trial with ``-max_bits 8`` in place of 32 in the synthesis script
  gave the release's synthesized netlist byte for byte (MD5 ``e8645586``;
  so does ``-max_bits 16``). Laid out to detailed placement and given to
  the check as the final netlist (``--only rtl -j 7`` on its placed DEF),
  it passed: 7 of 7 items in 838 s, with 1,441 of 66,536 compare points
  resting on random cycles, as on the first layout. A trial U2 with the
  release RTL and synthesis' own choice of leaf gates passed the same way
  (836 s).

The check therefore passes on the release's netlist as placed and fails
on it as routed. Between the two lie the clock tree, timing and hold
repair, routing and the ECO, whose long clock leaves are now split into
groups. Two more runs of the check alone narrowed it: on the netlist of the
release's tree stage (``9_cts.odb`` written as DEF, after the tree and its
timing and hold repair) it passed, 7 of 7 items in 835 s; on the final
netlist of trial V, the same layout before the ECO's leaf groups, it
failed like the release (5,702 of 17,518, after 2,140 s). What trips the
check therefore comes in between the tree stage and the ECO's end, with
the global route's repair, detailed routing or the ECO's other changes,
and not with the leaf groups. The project's equivalence job and sign-off's ``equiv``
and ``gatesim`` find the final netlist equal to the RTL and to the
synthesized netlist.

On a later rebuild of ``9d216ba`` (final DEF ``f62d3d43`` again), two runs
of the check side by side (``--only rtl``, four and six jobs) gave the
same failure, with the same counts and registers, on the netlist after the
global route's repair (``10_global_route.odb`` written as DEF, 2,253 s)
and on the final netlist (2,268 s). So the check's failure comes with the
global route stage. Against the tree stage's netlist, that stage adds
2,086 buffers on new load-side nets, resizes cells (399 flip-flops among
them) and swaps the pins of commutative inputs. No register, register
output net or net driver is renamed or changed (compared by script on the
two DEFs). In the check's folder a first proof pass (``&fraig`` and
``&sat`` at 3,000 conflicts) was followed, 20 minutes in, by a second at
5,000 conflicts on a larger problem, and 30 minutes in by the third read
of the RTL. The passing runs of the check made the first pass alone. The
repaired RTL of release 1.3 passed the check on both of its layouts
(run record "Release 1.3"), so this cause was not pursued further.


3 Targets of this release
-------------------------

The targets of the release are given in the following table with release
1.1's figures, all measured as for release 1.1. Full-load power is that of
``make power`` against at most 254 mW, idle and partial load are to stay
at or below release 1.1's, and area and buffers not above them.

====================== ==================== ==================== ==========================
Target                 Release 1.1          Release 1.2          Met
====================== ==================== ==================== ==========================
Full-load power        282.505 mW           248.503 mW (-12.0%)  yes, 5.5 mW under 254 mW
Sign-off's power       277.7 mW             246.1 mW             no target
Idle power             9.361 mW (3.3%)      7.285 mW (2.9%)      yes
Partial load           103.140 mW (36.5%)   85.289 mW (34.3%)    yes
Gated flip-flops       99.78%               99.78%               yes
Standard-cell area     2,687,781 um2        2,657,040 um2        yes, -1.1%
Layout buffers         23,996               23,436               yes, -560
Setup slack            +0.102 ns            +0.021 ns            met
Hold slack             +0.041 ns            +0.055 ns            met
Port register skew     0.225 ns             0.242 ns             within 0.5 ns
Last reset pin, slow   5.610 ns             5.295 ns             earlier
Recovery, last pin     2.335 ns             2.805 ns             larger
====================== ==================== ==================== ==========================

The power figures are those of ``make power`` in the clean clone, with
100% of the pins annotated; the SRAMs take 51.9 mW more at full load. The
cell area is the flow's and sign-off's figure of placed standard cells, and
the layout buffers are counted by ``make power-breakdown`` as the buffers
and inverters that the layout adds (clock tree 6,090, setup repair 8,380,
scan enable tree 3,474, fanout repair 2,368, hold repair 2,278, the reset
tree 368 and 478 other). The reset figures come from ``make clock-figures``
and a report of the recovery checks through the second synchronizer stage
in the views' parasitics; the worst recovery slack of any pin of the tree
is 2.753 ns.

Against the first release 1.2 layout (section 6), the held slot reads and
the larger clock gates took the full-load power from 254.952 to 248.503
mW, the cell area from 2,706,109 to 2,657,040 um2 and the layout buffers
from 25,855 to 23,436. Setup slack fell from +0.071 to +0.021 ns, with the
worst path now ending at a leaf gate's enable, and the last reset pin moved
from 4.642 to 5.295 ns: the deeper trees behind the larger gates raised the
registers' mean clock latency at the tree stage from 1.968 to 2.195 ns.

4 Own checks and views
----------------------

``make checks CHECK_DB=build/flow/final.odb`` ran the project's own checks
on the same database after the second recording run, in 196 s, and all
passed: 21,093 of 21,140 flip-flops (99.78%) behind a clock gate; 16 scan
chains of 1,321 to 1,322 flops shifting correctly (4,124 bits compared);
``defect_valid``, ``defect_data`` and ``scan_out`` known in all 64 cycles
after reset in the RTL and the netlist; idle 2.9% and partial 35.6% of full
load in the checks' own power estimate (estimated parasitics and zero-delay
activity, 187.650 mW of standard cells at full load, against 193.360 mW on
the first release 1.2 layout); records within three lines and 20 cycles
with one cycle in hand (worst 784 cycles at full rate, 1,553 at half
rate), and the peak fitter within 422 of 450 cycles; and the wells check
of two kit SRAMs back to back at the layout's gap of 2.180 um (0 ``NW.b1``
markers).

In the same clean clone, on the same database:

- ``make power`` gave idle 7.285 mW (2.9%), partial 85.289 mW (34.3%) and
  full load 248.503 mW of standard cells, with the layout's extraction and
  delays, and 100% of the pins annotated, in 18 minutes. Its 166,776
  timing check reports at full load (84,107 on the first release 1.2
  layout, 165,679 on release 1.1) are all the SRAM model's fixed hold
  limit of 1.0 ns. ``make power-breakdown`` on its activity gives the
  figures of section 3 and of run record "Full-load power cut for release
  1.2".
- ``make check-views`` passed all 41 items, against the slack check of a
  ``--only slack`` run of its own on the same layout.
- ``make clock-figures`` gave a register spread of 0.404 ns at the slow
  corner and 0.223 ns at the fast one, an SRAM clock lead of 0.334 ns over
  the mean register, and the last reset pin at 5.295 ns (block
  specification, section 9, gives the table).
- ``make datasheet-tables`` wrote the pin, supply and scan chain tables
  equal to the committed ones (16 chains of 1,321 to 1,322 flops, 21,140
  in all).
- ``python3 checks/tie_lengths.py build/flow/final.def``: 3,616 tie nets,
  none over 100 um (the longest 95.3 um).
- ``tests/wells/run.sh 0 MX/R0 --layout build/flow/final.gds --top d2d``,
  the kit's main deck with the options of sign-off's wells run on the
  flow's GDS with the kit's SRAM layouts, wrote no marker (376 s).
- A stricter copy of the kit's antenna deck, which excuses a gate only by
  a protection diode that its net reaches at the layer being checked, ran
  by hand on the same GDS for 29 minutes and reported no marker in any of
  its 31 rules. The deck is not part of the project.
- The kit's density deck by hand on the same GDS (11 minutes): Activ
  35.41% (35 to 55), GatPoly 18.84% (at least 15), Metal1 32.51%, Metal2
  15.99%, Metal3 20.10%, Metal4 16.43%, Metal5 8.05% (each at least 35),
  TopMetal1 5.67% and TopMetal2 0% (each at least 25). As on release 1.1
  the deck marks the global minimum of every metal and 69 windows of 800
  um on Metal2 to Metal5; the block has no metal fill, and the item stays
  open for the chip's fill.
- ``sta -no_splash -exit checks/sram_hold.tcl``: every SRAM input meets
  hold at the typical corner by at least 0.116 ns (``A_DIN[46]`` of
  ``reference_slot[2]`` and ``[3]``; 0.134 ns on release 1.1), so the SRAM
  model's reports in the power simulations are its fixed 1.0 ns limit.

5 Extra DRC rules
-----------------

The kit's extra DRC rules ran once as a drc-only sign-off run with
``[decks] extra_rules = true`` in a copy of ``signoff/d2d.toml``, on the
working build of trial W, whose final DEF equals the release's and whose
GDS the layout comparison of section 1 found identical. The run passed
(``drc`` 3 of 3 items, 862 KLayout rules, no marker counted) in 68 minutes
(4,088 s), with ``-j 8``, while the release clone's build, its ``make
power`` and the first part of its recording run, and a continuous
integration run shared the machine. As in every run, the wells deck wrote
1,552 ``NW.b1`` markers inside the SRAMs that stand back to back, which
sign-off does not count (run record "NWell markers between back-to-back
SRAMs").
``excerpts/signoff_drc_extra_1.2.txt`` holds its lines.

6 First layout of the release
-----------------------------

The first layout of release 1.2 was that of commit ``18e012a``, with final
DEF ``9e77762a``, made and judged in the same way. Its recording run ended
in SIGNOFF OPEN with 28 checks passed and only ``mutants`` open under its
``tool:`` row, and its release run in SIGNOFF FAIL on ``mutants`` alone
(``excerpts/signoff_release_1.2_first.txt`` and
``excerpts/signoff_release_run_1.2_first.txt``). It drew 254.952 mW at full
load by ``make power``, 0.95 mW over the target, with 2,706,109 um2 of
cells and 25,855 layout buffers, both above release 1.1's; setup +0.071
ns, hold +0.051 ns, port skew 0.268 ns, clock skew 0.429 ns, IR drop 0.25%
on VDD, and the last reset pin at 4.642 ns with 3.300 ns of recovery slack.

``.ci/run`` on that commit failed at its last step, ``make equiv``: the
router's equivalence job of the final netlist against the RTL ended
INCONCLUSIVE with 3,421 registers that it could pair with none of the
RTL's, the resampler's new alignment output registers first. The same job
on the synthesized netlist was stopped after 13 minutes without an answer,
and with the synthesis stages as hints the job on the final netlist ended
INCONCLUSIVE as before (180 s). The cause was the
RTL: the slot reads' indices could, in the arrays' terms, pass their last
slot, where the RTL reads x and a netlist any value, so that the checker
could relate the output registers to none of the netlist's. With the reads
held inside the arrays the synthesized netlist was proved equal to the RTL
in 49 s, and ``make equiv`` on the release layout in 39 s (run record
"Runs", section 3). The power and area targets were then met by the larger
clock gates (run record "Full-load power cut for release 1.2", sections 1
and 3).

7 Not run, and not resolved
---------------------------

- Sign-off's ``rtl`` check fails on the release layout, so the release is
  not signed off (section 2.1). It passes on the same netlist as placed
  and fails on it as routed, whichever slot reads the RTL has.
- The release run was not made, since ``rtl`` failed in both recording
  runs.
- Still open, as in release 1.1: the mutation check's ``tool:`` row, the
  wells markers of sign-off's black-box layout, density for lack of fill,
  and the SRAM model's hold reports (166,776 at full load).
- Setup slack is lower than release 1.1's (+0.021 ns against +0.102 ns),
  and the last reset pin later than on the first release 1.2 layout,
  though earlier than release 1.1's.
- Noticed and left alone: global placement leaves 201 cells over the
  SRAMs and their halos (142 in release 1.1) before legalizing; the ECO
  delays 58 registers' clocks, against 128; the global route overflows by
  28 tracks before detailed routing (13 on the first layout), which
  detailed routing clears.
