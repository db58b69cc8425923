.. ============================================================================
.. release_1.0.rst  Release 1.0 of the d2d macro
.. ============================================================================

Release 1.0
===========

Release 1.0 is the layout of commit ``2db8a73``. Its RTL is frozen at
``8d11a72`` (run record "RTL freeze"), and its scripts are those of build
R8 of the run record "Setup closure at the causes". The layout was built
in a clean clone of the commit, with an empty build folder, no HOME and
the default five threads (``make final views``, 20 minutes), and the
whole sign-off run was made there with ``make signoff
SIGNOFF_FLAGS=--record``, which also runs the own checks on the same
database. The verdict was SIGNOFF OPEN: 28 checks passed, and ``mutants`` is open
under the only row of ``signoff/pending``, a ``tool:`` row. ``excerpts/signoff_release.txt`` holds
the lines that it printed, and ``runs/signoff.csv`` the recorded figures.

1 Rebuild
---------

The clean rebuild gave the same files as the working build R8, by MD5.

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``a18dce8faeb47a984cfc16ff1237a3c5``
``final.def``  ``89cc4c4ecdbc23d8df4b388d43375af4``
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
coverage      pass     lines 99.72%, branches 98.48%
mutants       open     25 of 30 (26 needed), control draw 17 of 20 passed
gatesim       pass     24 of 24
size          pass     131,652 synthesized cells, 129,541 logic cells, 21,411 registers
equiv         pass     6 of 6
rtl           pass     7 of 7, every register's next state as in the RTL
structure     pass     6 of 6
crossings     pass     4 of 4
placement     pass     utilization 74.4% of the 3,059.04 x 1,530.90 um core
macros        pass     7 of 7
grid          pass     7 of 7
routing       pass     0 router violations, 9,077,794 um of wire
antenna       pass     1 of 1
power         pass     276.1 mW at the typical corner, 52.0 mW of it in the SRAMs
ir            pass     0.32% (3.8 mV)
drc           pass     main rules, no marker (extra rules and density not run)
lvs           pass     10 of 10
corners       pass     12 of 12
parasitics    pass     3 of 3
slack         pass     setup +0.121 ns (func, slow), hold +0.040 ns (func, fast),
                       setup +13.99 ns in shift
clocks        pass     skew 0.661 ns, clock slew 100.7 ps, port skew 0.089 ns
electrical    pass     19 of 19
sdc           pass     20 of 20
constrained   pass     19 of 19
exceptions    pass     3 of 3
goals         pass     640 Mpixel/s, die area 4,813,057 um2 against 4,814,000
record        n/a      14 figures written to ``runs/signoff.csv``
============= ======== ==============================================================

``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge.
The run took 76 minutes of sign-off (``rtl`` ended last, at 4,460 s) with
``-j 8``.

3 Own checks and views
----------------------

``make signoff`` then ran the project's own checks on the same database
(``make checks``), which all passed: 21,364 of 21,411 flip-flops (99.78%)
behind a clock gate; 16 scan chains of 1,338 to 1,339 flops shifting
correctly (4,125 bits compared); ``defect_valid``, ``defect_data`` and
``scan_out`` known in all 64 cycles after reset in the RTL and the netlist;
idle 3.4% and partial 38.1% of full load in the checks' own power estimate
(zero-delay activity, 216.7 mW of standard cells at full load); records
within three lines and 20 cycles with one cycle in hand, and the peak
fitter within 422 of 450 cycles. The make run took 84 minutes in all.

In the same clean clone ``make power`` (run record "Power at idle, partial
and full load") gave idle 3.4%, partial 36.5% and full load 276.24 mW of
standard cells (328.03 mW with the SRAMs), with the layout's delays.
``make clock-figures`` gave a register spread of 0.658 ns at the slow
corner (specification, section 9), and ``make datasheet-tables`` wrote the
pin, supply and scan chain tables of the integration notes. ``make
check-views`` failed 6 of its 35 items, all on port timing of the Liberty
views (``test_valid`` setup up to 0.356 ns optimistic, ``scan_out`` in
shift up to 0.417 ns pessimistic), and is open.

4 Not run
---------

- The release run with ``--release``. A first whole run of the clean
  clone was lost after 58 minutes, when the disk filled and the session's
  shell was restarted; its checks up to ``routing`` had passed. The rerun
  left no slot for the release run before the end of the session.
- The kit's extra DRC rules and the density rules, for the same reason.
  They need over an hour alone on the machine.
- The readback of the hand-off views passed its abstract items and failed
  6 of 35 items on port timing (run record "Hand-off views of the final
  layout"), which stays open.
