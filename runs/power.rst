.. ============================================================================
.. power.rst  Power at idle, partial and full load on the final layout
.. ============================================================================

Power at idle, partial and full load
====================================

The power of the d2d macro was measured on the routed final layout at the
typical corner (1.20 V, 25 C), with the parasitics of the layout's
extraction and the switching activity of gate-level simulations that carry
the layout's delays. On the release layout standard-cell power at idle is
3.0% and at partial load 36.0% of full load (278.15 mW), within the limits
of 15% and 55%, and 99.78% of the flip-flops sit behind a clock gate,
against a target of 95%.

On the layout of release 1.0 (build R13, commit ``42cc755``, final DEF
MD5 ``d00a34f1``), ``make power`` in a clean clone of that commit gave the
figures of the following table, with 100% of the 556,238 pins annotated in
each case and 21,364 of 21,411 flip-flops (99.78%) behind a clock gate. It
took 39 minutes on 4 threads, while the first whole sign-off run of the
same clone shared the machine. The rest of this record gives the earlier
run on the first layout of the guarded RTL, whose method the release run
repeats.

========= ========== ======== ============== ========== ======= ========= ===========
Load      Case       Cycles   Cells (mW)     Share      Limit   SRAMs     Block (mW)
                                                                (mW)
========= ========== ======== ============== ========== ======= ========= ===========
Idle      idle       4,221    8.24           3.0%       15%     0.002     8.24
Partial   partial    17,397   100.18         36.0%      55%     5.42      105.59
Full      workload   17,399   278.15         100%                51.85     329.97
========= ========== ======== ============== ========== ======= ========= ===========

The first release candidate (commit ``2db8a73``, DEF ``89cc4c4e``) had
given 9.52 mW (3.4%), 100.77 mW (36.5%) and 276.24 mW. On R13 the clock
network takes 7.87 mW at idle, 5.82 mW of it in the clock tree's buffers,
against 9.0 and 6.9 mW on the first layout below.

The full load simulation of R13 reported 32,958 timing check violations,
all ``$hold`` checks of five SRAMs (reference slots 4, 5 and 6, 12,102,
12,175 and 6,638; test slots 0 and 1, 1,039 and 1,004), and none at idle
and partial load. The testbench passed. Each is a change of an SRAM input
0.761 to 0.996 ns after the SRAM's clock edge, judged against the SRAM
model's fixed placeholder limit of 1.0 ns: the SDF that the power run
writes holds no timing check for the SRAM cells (the 23,882 ``TIMINGCHECK``
entries are all the standard cells'), so the model keeps its own limit. To
judge them against the kit's Liberty, ``checks/sram_hold.tcl`` read the
views of the same layout at the typical corner (netlist, typical SPEF,
functional constraints, propagated clocks, no derating) and reported the
worst hold slack at each SRAM's address, data, bit mask and control inputs:
+0.095 ns at reference slot 5 (``A_DIN[3]``), +0.099 ns at slot 4 and
+0.112 ns at slot 6, +0.27 to +0.44 ns at the other eight. The three
SRAMs with the least slack are the three with the most reports, but none
misses the Liberty's hold, and sign-off's own hold check at the typical
corner, with its derates, passed with a worst slack of +0.103 ns over all
endpoints, these inputs among them. The violations are therefore
an artefact of the SRAM model's limit, not of the layout. The list of each
violation with its times is ``build/power/activity/workload.checks``.

1 Results
---------

The three loads are the testbench cases listed in the following table.
Standard-cell power is the block total less the 11 SRAMs, and the shares
are taken of the standard-cell power at full load.

========= ========== ======== ============== ========== ======= ========= ===========
Load      Case       Cycles   Cells (mW)     Share      Limit   SRAMs     Block (mW)
                                                                (mW)
========= ========== ======== ============== ========== ======= ========= ===========
Idle      idle       4,221    9.37           3.3%       15%     0.002     9.37
Partial   partial    17,397   102.92         36.2%      55%     5.07      107.98
Full      workload   17,399   284.54         100%                51.78     336.29
========= ========== ======== ============== ========== ======= ========= ===========

All 563,375 pins of the layout were annotated with activity in each
case. The clock gating check on the same netlist found
21,271 of 21,318 flip-flops behind a gate (99.78%).

2 Split of standard-cell power
------------------------------

The split follows OpenSTA's power groups. The clock network holds the
buffers, inverters and clock gates of the tree and the switching of the
clock nets, the registers hold the flip-flops with their clock pins, and
leakage is that of all three. The figures are in mW, with the share of the
load's own standard-cell power.

=============== ================ ================ =================
Part            Idle             Partial          Full
=============== ================ ================ =================
Clock network   9.001 (96.1%)    28.887 (28.1%)   43.948 (15.4%)
Registers       0.330 (3.5%)     42.554 (41.3%)   126.539 (44.5%)
Combinational   0.002 (0.0%)     31.442 (30.6%)   114.021 (40.1%)
Leakage         0.033 (0.3%)     0.034 (0.0%)     0.034 (0.0%)
Total           9.366            102.917          284.542
=============== ================ ================ =================

At idle the clock network takes nearly all of the power. Of its 9.0 mW,
6.9 mW are the clock tree's buffers, and most of the rest is the clock
gates, which see every clock edge whether they are open or not.

3 Units
-------

Each cell counts to the unit whose name its instance name begins with
(``u_correlator.``). Cells of the clock tree (``clkbuf_``, ``sram_clock_``)
and the repair, port and hold buffers that the layout flow added are listed
on their own lines. The figures are in mW, and the last column is the share
of the standard-cell power at full load.

================= ========= ========= ========= =======
Unit              Idle      Partial   Full      Share
================= ========= ========= ========= =======
u_correlator      1.679     39.495    136.807   48.1%
u_resampler       0.008     17.752    46.701    16.4%
clock tree        6.939     19.570    35.394    12.4%
u_line_buffers    0.124     11.479    27.267    9.6%
layout buffers    0.005     9.711     26.746    9.4%
u_peak_fitter     0.007     1.366     5.418     1.9%
u_thresholder     0.003     1.507     3.195     1.1%
u_stream_input    0.122     1.052     1.628     0.6%
u_config_regs     0.200     0.595     0.993     0.3%
u_defect_packer   0.264     0.378     0.382     0.1%
u_reset_sync      0.014     0.014     0.014     0.0%
================= ========= ========= ========= =======

The 119,373 fill and decap cells and 14 antenna diodes add less than 1 nW.

4 SRAMs
-------

The 11 SRAMs are reported apart from the standard cells. At full load the
seven reference SRAMs take 5.05 to 5.93 mW each (38.0 mW together) and the
four test SRAMs 3.38 to 3.50 mW each (13.8 mW), so 51.8 mW in all. At
partial load each takes 0.38 to 0.55 mW (5.07 mW in all). At idle their
clocks are gated, and the 2.3 uW left is mostly leakage.

5 Partial load case
-------------------

The statement of work defines partial load as valid words on alternate cycles
with half the segments outside the care areas. The ``partial`` case was
checked against it before the runs. Its stimulus writes ``CARE_MASK`` to
0x00003CFF and then sends one two-band swath of 32 rows, whose 8,192 words
come exactly two cycles apart on both streams. Care bytes 2 and 3 are zero,
so segments 2 and 3 are idle for the whole swath (Interface specification,
section 7), while segment 0 is wholly and segment 1 half inside the care
area. The case thus has two of four segments outside the care area, as
required. The case files equal a fresh run of the generator, so neither the
generator nor the cases were changed.

6 Method
--------

The figures were made with the following command and the scripts of
commit ``9bc4618``, and the reports were written once more with commit
``6dc747a``, which changes only how figures under a nanowatt are printed.
``POWER_DB`` names a saved copy of the final layout. By default it is
``$(BUILD)/final.odb``, and ``make power`` then builds the layout flow and
the views' SPEF as well. A dry run (``make -n power``) from the default
lists every layout stage, the extraction, the SDF, the three simulations,
the measurements and the reports.

::

    make power POWER_DB=build/snap/run1/final.odb

The steps are the following.

1. The router writes the netlist and DEF of the database, and the views'
   own extraction script (``flow/views_layout.tcl``) writes the SPEF at
   every corner. The typical SPEF (``build/power/views/d2d_typ_1p20V_25C.spef``,
   nominal capacitance) is used. When ``POWER_DB`` is the views' database,
   the views' SPEF in ``build/views`` is used instead.
2. OpenROAD reads the DEF, the typical Liberty of the cells and the SRAMs,
   the functional-mode constraints and that SPEF, and writes the SDF without
   the sign-off derates (``checks/power_delays.tcl``). It also gives the
   mean clock latency of the registers, 1.369 ns.
3. The simulator runs each case of the top-level testbench on the netlist
   with the SDF, the cells' timing models and the SRAM's timing model. The
   testbench changes its inputs 0.625 ns after its clock edge, earlier than
   the layout's clock reaches the registers, so the netlist is wrapped in
   ``checks/power_clock_lead.sv``, which delays the clock pin by one period
   less the mean latency. The registers then see their edge with the
   testbench's, and the ports keep the timing of the constraints. The
   testbench passed on the netlist in all three cases, with the latency
   bounds met (worst 784 cycles at full and 1,553 at half rate). Every one
   of the 157,087 timed cells and 611,054 cell arcs was annotated.
4. The simulator's net activity (SAIF) is moved onto the cell pins
   (``checks/saif_pins.py``), and OpenROAD reads it with the SPEF and
   reports each case (``checks/power_measure.tcl``).
5. ``checks/power_reports.py`` writes the three reports,
   ``build/power/power_idle.rpt``, ``power_partial.rpt`` and
   ``power_full.rpt``, with the activity files under
   ``build/power/activity/``.

The whole run took 57 minutes on 4 threads. The simulations took about
1 minute (idle), 13 minutes (partial) and 30 minutes (full load), and each
power measurement 2 to 3 minutes.

The report script fails when a file is missing or empty, when a report or
its inputs lack a section, when under 95% of the pins are annotated, when
the units and SRAMs do not add up to the total, when the testbench failed
on the netlist, when the SDF left a cell unmatched, and when a limit is
missed.

7 Report excerpts
-----------------

The partial load report gives its activity and the comparison as follows.

::

    source           simulation of the final netlist, testbench case partial, 17397 cycles at 6.25 ns, testbench passed
    delays           SDF of the final layout at typ_1p20V_25C, register clock latency 1.369 ns
    SDF annotation   157087 of 157087 cells, 611054 of 611054 cell arcs, 403825 of 403906 wire delays
    timing checks    0 violations, reported only
    glitches         counted, through the cell and wire delays
    activity file    build/power/activity/partial.saif (scope d2d_tb/dut/layout)
    annotated pins   563375 of 563375 (100.0%)

    PASS partial load 36.2% of full load (102.917 of 284.542 mW standard-cell power), limit 55%

The full load report begins its power section as follows.

::

    part                             mW    share
    clock network                43.948    15.4%
    registers                   126.539    44.5%
    combinational               114.021    40.1%
    leakage                       0.034     0.0%
    standard cells              284.542   100.0%
    SRAMs                        51.775
    block total                 336.291

8 Wires and glitches
--------------------

The own power check of ``checks/checks.mk`` gave the first row below on
the final layout of the sign-off record, with parasitics estimated from
placement and simulations without delays. The second row is this layout
with its extracted parasitics and simulations without delays
(``POWER_DELAYS=none``, with ``POWER_DIR=build/power/zero`` holding copies
of the netlist, DEF and SPEF above), and the third the reports of this
record. The figures are standard-cell power in mW.

=========================== =========== ============ ============ =============
Parasitics and delays       Idle        Partial      Full         Idle, partial
=========================== =========== ============ ============ =============
Estimated, none             7.4         84.1         220.8        3.3%, 38.1%
Extracted, none             9.37        90.37        235.10       4.0%, 38.4%
Extracted, SDF              9.37        102.92       284.54       3.3%, 36.2%
=========================== =========== ============ ============ =============

The first row comes from an earlier build of the final layout, so the step
to the second row holds that layout's changes as well as the extracted
wires. It is 6 to 8% under load and 27% at idle, where the clock nets take
nearly all of the power. The glitches that
the layout's delays bring add 12.6 mW (14%) at partial and 49.4 mW (21%) at
full load and nothing at idle, where only the clock switches. Most of them
are in the correlator (98.5 mW without delays, 136.8 mW with them) and the
resampler (38.6 and 46.7 mW). Because full load gains more than partial
load, the partial share falls from 38.4% to 36.2%.

9 Checks on bad inputs
----------------------

The reports were made again in a copy of the output folder
(``POWER_DIR=build/power/bad``) with a damaged full-load activity file. Both
runs stopped at the full-load measurement, and ``make power`` failed.

===================================================== =====================================================================
Fault                                                 Result
===================================================== =====================================================================
``workload.saif`` cut at half its length              ``FAIL power: workload activity unreadable (STA-0169)``
``workload.saif`` closed after half its cells         ``FAIL power: workload activity covers 41.8% of 563375 pins, at least 95% needed``
===================================================== =====================================================================

The report script alone was also given a figures file without its clock
group, no figures file, a pin count of 71% annotated and a simulation log
without the testbench's pass line, and failed on each.

10 Not included
---------------

The layout is the saved copy ``build/snap/run1`` (database md5
``925abf0fb886a0a2da1f01f3624845e2``), written at 10:56 by the production
flow while its scripts held changes not yet committed, so no commit names
the layout itself.

The activity covers the whole of each case, reset, configuration and the
drain after the last word included, so full load is an average over 17,399
cycles of which 16,384 carry pixels. The SDF holds the late delays of the
typical corner, and pulses shorter than a cell's delay are filtered by the
path delays of the cell models. The 81 output ports' wires keep zero delay.

On the first layout the simulator counted 20,887 timing check violations
at full load, on four SRAMs (reference slots 4 to 6 and test slot 3), and
none at idle and partial load, with the same cause as on R13 above: the
SRAM model's placeholder hold limit of 1.0 ns, which the SDF does not
replace. The checks only report, and the testbench passed.

Power at the slow and fast corners, IR drop and the supply grid's own loss
are not part of these reports.
