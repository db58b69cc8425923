.. ============================================================================
.. release_1.2.rst  Release 1.2 of the d2d macro
.. ============================================================================

Release 1.2
===========

Release 1.2 is the layout of commit ``18e012a``. It is the release 1.1
block at the same frequency, in the same outline and with the same
constraints, limits and function, with the full-load power cut by the
fixes of run record "Full-load power cut for release 1.2": RTL changes
(run record "RTL freeze", section 7), the router's power pricing, and a
planned scan enable tree, packed tie cells and a locked reset tree head
(commit ``5b14935``; ``18e012a`` renames one net of that tree).

The layout was built in a clean clone of the commit with an empty build
folder and the default five threads. In that clone, with ``HOME`` set to
an empty folder, ``make signoff SIGNOFF_FLAGS=--record`` made the
recording run and then ran the project's own checks. The release run
followed on the same database:

- the recording run: SIGNOFF OPEN. 28 checks passed, and ``mutants`` is
  open under the only row of ``signoff/pending``, a ``tool:`` row;
- the release run, ``signoff run signoff/d2d.toml -j 8 --out
  build/signoff/release --release``: SIGNOFF FAIL. 29 checks passed,
  ``record`` among them against the figures just recorded, and
  ``mutants`` failed with the same 25 of 30 (section 2).

The sign-off inputs of both runs are the files of ``18e012a`` with
``runs/signoff.csv`` as the recording run wrote it. The commits after
``18e012a`` change no RTL, constraint, configuration or layout script,
only records, documents, pictures, that file, the text of the pending row
and the equivalence job of ``make equiv``.

1 Rebuild
---------

The clean rebuild gave the same synthesized netlist, final DEF and final
database as the working build from the same commit, by MD5. The working
build is the layout that the power, clock and reset figures below were
first measured on.

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``4b53e753be96e9253ac2cb3b1b800711``
``final.def``  ``9e77762a96d481783750be90e0a47371``
``final.odb``  ``cfa9c2351cd320a95f3eb713c338d88d``
``final.gds``  ``ce8a96ad597b27599f82f5f9c80c47ca`` (this build)
============== ==================================

2 Results
---------

The checks of the recording run and their figures are listed in the
following table, with release 1.1's where they differ.

============= ======== ==============================================================
Check         Result   Figure
============= ======== ==============================================================
lock          pass     3 of 3, the bench and cases equal to their locked copies
design        pass     14 of 14
bench         pass     15 of 15 items, 12 runs, 640 Mpixel/s
coverage      pass     lines 99.73% (1,493 of 1,497), branches 98.55% (682 of 692)
mutants       open     25 of 30 caught (26 needed), none proved equivalent (2);
                       survivors 0, 6, 7, 9 and 13; control logic 17 of 20 (passed)
gatesim       pass     24 of 24, synthesized and final netlist
size          pass     133,599 synthesized cells (131,652), 131,027 logic cells
equiv         pass     6 of 6, final netlist against the synthesized one
rtl           pass     7 of 7; 1,437 of 66,536 compare points rest on 20,000 random
                       cycles rather than a proof (sign-off's note)
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 74.4% of the core (74.0%)
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 violations, 8,814,224 um of wire (8,663,424), nothing above
                       Metal5
antenna       pass     1 of 1
power         pass     251.2 mW at the typical corner (277.7), 52.0 mW of it in the
                       SRAMs
ir            pass     0.25% (3.05 mV) on VDD, 0.22% (2.62 mV) on VSS (0.25% and
                       0.28%)
drc           pass     main rules, no marker counted (extra rules and density not run)
lvs           pass     10 of 10; 291,754 instances, 158,210 nets, 209 ports
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.071 ns (func, slow; +0.102), hold +0.051 ns (func,
                       fast; +0.041), shift setup +14.34 ns (+14.22)
clocks        pass     skew 0.429 ns (0.408), clock slew 85.5 ps (107.3), port skew
                       0.268 ns (0.225) against 0.5
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        n/a      14 figures written to ``runs/signoff.csv``
============= ======== ==============================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
The recording run's sign-off part took 44 minutes with ``-j 8`` (``rtl``
ended last, at 2,634 s), while ``make power`` of the same clone shared the
machine. ``excerpts/signoff_release_1.2.txt`` holds the lines that it
printed, and ``runs/signoff.csv`` the figures that it recorded. Sign-off's
power figure comes from activity without delays, so it leaves glitches
out; ``make power`` counts them.

The release run gave the same results and figures as the recording run
(``record`` passed 16 of 16 items, every figure equal to the recorded
one), and the same draw of mutants with the same survivors, with 53 of the
check's proofs at a CPU limit of 20 s and 14 at 26 s. In a release run
nothing may be open, so ``mutants`` failed there, and the verdict is
SIGNOFF FAIL with ``mutants`` the only check failed. It took 35 minutes
(``rtl`` ended last, at 2,068 s), while the own checks of the recording
run and a continuous integration run in another clone shared the machine.
``excerpts/signoff_release_run_1.2.txt`` holds its lines.

3 Targets of this release
-------------------------

The targets of the release are given in the following table with release
1.1's figures, all measured as for release 1.1. Full-load power is that of
``make power`` against at most 254 mW, idle and partial load are to stay
at or below release 1.1's, and area and buffers not above them.

====================== ==================== ==================== ==========================
Target                 Release 1.1          Release 1.2          Met
====================== ==================== ==================== ==========================
Full-load power        282.505 mW           254.952 mW (-9.8%)   no, 0.952 mW over 254 mW
Sign-off's power       277.7 mW             251.2 mW             no target
Idle power             9.361 mW (3.3%)      8.857 mW (3.5%)      yes
Partial load           103.140 mW (36.5%)   90.179 mW (35.4%)    yes
Gated flip-flops       99.78%               99.78%               yes
Standard-cell area     2,687,781 um2        2,706,109 um2        no, +0.68%
Layout buffers         23,996               25,855               no, +1,859
Setup slack            +0.102 ns            +0.071 ns            met
Hold slack             +0.041 ns            +0.051 ns            met
Port register skew     0.225 ns             0.268 ns             within 0.5 ns
Last reset pin, slow   5.610 ns             4.642 ns             earlier
Recovery, last pin     2.335 ns             3.300 ns             larger
====================== ==================== ==================== ==========================

The power figures are those of ``make power`` in the clean clone (29
minutes beside the recording run), with 100% of the pins annotated; the
SRAMs take 51.8 mW more at full load. The cell area is the flow's and
sign-off's figure of placed standard cells, and the layout buffers are
counted by ``make power-breakdown`` as the buffers and inverters that the
layout adds (clock tree 7,312, setup repair 9,406, scan enable tree 3,617,
hold repair 2,263, fanout repair 2,184, the reset tree 362 and 711 other).
The reset figures come from ``make clock-figures`` and a report of the
recovery checks through the second synchronizer stage in the views'
parasitics; the worst recovery slack of any pin of the tree is 3.224 ns.

The power target was missed, after the attempts of run record "Full-load
power cut for release 1.2" (section 2), and the release goes out with the
item listed. The cell area and the buffer count stay above release 1.1's,
for the reasons given there (section 4).

4 Own checks and views
----------------------

``make signoff`` then ran the project's own checks on the same database
(``make checks``), which all passed: 21,093 of 21,140 flip-flops (99.78%)
behind a clock gate; 16 scan chains of 1,321 to 1,322 flops shifting
correctly (4,124 bits compared); ``defect_valid``, ``defect_data`` and
``scan_out`` known in all 64 cycles after reset in the RTL and the netlist;
idle 3.6% and partial 37.0% of full load in the checks' own power estimate
(estimated parasitics and zero-delay activity, 193.360 mW of standard cells
at full load, against 219.488 mW on release 1.1); records within three
lines and 20 cycles with one cycle in hand, and the peak fitter within 422
of 450 cycles; and the wells check of two kit SRAMs back to back at the
layout's gap of 2.180 um (0 ``NW.b1`` markers).

In the same clean clone, on the same database:

- ``make power`` gave idle 8.857 mW (3.5%), partial 90.179 mW (35.4%) and
  full load 254.952 mW of standard cells, with the layout's extraction and
  delays, and 100% of the pins annotated. Its 84,107 timing check reports
  at full load (165,679 on release 1.1) are all the SRAM model's fixed
  hold limit of 1.0 ns. ``make power-breakdown`` on its activity gives the
  figures of section 3 and of run record "Full-load power cut for release
  1.2".
- ``make check-views VIEW_TIMING=build/signoff/d2d`` passed all 41 items.
- ``make clock-figures`` gave a register spread of 0.421 ns at the slow
  corner and 0.233 ns at the fast one, an SRAM clock lead of 0.271 ns over
  the mean register, and the last reset pin at 4.642 ns (block
  specification, section 9, gives the table).
- ``make datasheet-tables`` wrote the pin and supply tables equal to the
  committed ones and a new scan chain table (16 chains of 1,321 to 1,322
  flops, 21,140 in all), which is committed.
- ``python3 checks/tie_lengths.py build/flow/final.def``: 3,587 tie nets,
  6 over 100 um (the longest 137.1 um), none over 150 um.

5 Not run, and not resolved
---------------------------

- The kit's extra DRC rules were not run on the release layout. A drc-only
  run with them was started on the working build of commit ``5b14935``
  and stopped after 50 minutes when the rename of ``18e012a`` changed the
  layout; a run takes about two hours and needs the machine to itself,
  which did not fit beside the recording and release runs in the session.
- The hand runs of release 1.1 were not repeated on this layout: the kit's
  wells deck on the block's GDS, the stricter antenna deck, the density
  deck and ``checks/sram_hold.tcl``. ``make check-wells`` ran in ``make
  checks`` (section 4).
- ``make equiv``, the router's equivalence job of the final netlist
  against the RTL, ended INCONCLUSIVE (3,421 registers without a partner,
  the resampler's alignment output registers first), so ``.ci/run`` on
  ``18e012a`` failed at its last step after every other step passed (run
  record "Runs", section 3). Sign-off's ``rtl`` and ``equiv`` checks
  passed. The cause was not found.
- Still open, as in release 1.1: the mutation check's ``tool:`` row, the
  wells markers of sign-off's black-box layout, density for lack of fill,
  and the SRAM model's hold reports (84,107 at full load).
- New in this release: the full-load power target missed by 0.95 mW, the
  cell area and the layout buffer count above release 1.1's, and 6 tie
  nets longer than 100 um (the longest 137.1 um; none over 150 um), where
  release 1.1 had none.
- Noticed and left alone: global placement now leaves 750 cells over the
  SRAMs and their halos (142 in release 1.1) before legalizing; the ECO
  delays 71 registers' clocks, against 128.
