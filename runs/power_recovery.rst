.. ============================================================================
.. power_recovery.rst  Full-load power cut for release 1.2
.. ============================================================================

Full-load power cut for release 1.2
===================================

Release 1.1 drew 282.5 mW of standard-cell power at full load. Release 1.2
draws 248.5 mW in the same outline, at the same frequency, with the same
constraints and function, 12.0% less, which meets the target of 254 mW
(10% less). The fixes follow the causes of run record "Full-load power of
release 1.1 by cause" (sections 5 and 6), and each was judged on a placed
layout with the own power check first, or on the tree stage, and then with
``make power`` on a routed layout. This record lists what was tried, what
each fix gained and what was left.

A first layout of release 1.2 (commit ``18e012a``) drew 254.952 mW and
missed the target by 0.95 mW, and its final netlist could not be proved
equal to the RTL by ``make equiv`` (run record "Release 1.2", section 6).
The release layout adds two changes to it: the resampler's slot reads held
inside their arrays, which closes the equivalence job (its power was not
measured apart), and leaf clock gates of up to 32 registers in synthesis, which cuts
the clock tree (section 1).

1 Fixes taken
-------------

The RTL changes are listed in run record "RTL freeze", section 7, with
their checks. The layout changes are the router's power pricing and three
changes that serve area, the buffer count and the reset path rather than
power. The fixes and their gains are given in the following table.

======================== ======================================================== =========
Fix                      Cause it answers                                         Gain (mW)
======================== ======================================================== =========
Copies load on change    Line buffer selects and the resampler's row and          4.8
                         coefficient copies loaded the held value on 99% of edges
Head bank behind an AND  Ring position 3 and the fitter's holding registers       6.7
                         followed the head bank at their data inputs
Outer operands held      The six outer squarers ran in every cycle for results    1.3
                         taken at two words of 64
One reference copy       ``square_pixel`` duplicated ``reference_pixel``          3.1
Alignment in slots       Eight stages of word, test pixel and result registers    2.8
                         loaded in every cycle
Power pricing            Placement and repair sized and buffered for timing and   6.0
                         area alone
Gates of up to 32        Synthesis gave each leaf gate about five registers, and  6.4
                         the tree put two inverters behind nearly every one of
                         the 2,460 gates (run record "Full-load power of release
                         1.1 by cause", section 5)
======================== ======================================================== =========

The RTL gains are the power of the registers concerned at full load on the
release 1.2 layout against release 1.1's (``make power-breakdown`` on both),
so they leave out the logic and clock tree behind each change; the AND of
the head bank itself adds about 1,500 cells. The gain of the power pricing
is that of two routed layouts of the same RTL with and without it (trials
H and I below, 257.4 and 263.4 mW), which also differed by 15,000 um2 of
cell area in its favour. By OpenSTA's groups, from release 1.1 to the
release layout, the registers fell from 126.2 to 105.5 mW, the clock
network from 44.9 to 35.0 mW and the logic from 111.4 to 108.0 mW (105.4,
39.7 and 109.9 mW on the first release 1.2 layout).

The gain of the larger gates is that of the first release 1.2 layout
against the release layout, whose RTL differs only in the held slot reads
(``make power`` on both, section 3). With ``-max_bits 32`` synthesis made
1,564 clock gates in place of 2,460, 1,329 of them clocking eight registers
(the cells' fanout limit; the limits 8 and 16 give the same netlist), the layout's clock tree took 6,090
buffers and inverters in place of 7,312, and the clock network fell from
39.7 to 35.0 mW and the cell area by 49,069 um2. The ECO then split the long clock leaves
that the larger gated groups left into groups of registers within 150 um,
one buffer each, since one register 500 um from the seven others of its
leaf had a clock slew of 204 ps at the typical corner against the limit of
150 ps (trials V and W, section 3).

The planned scan enable tree, the packed tie cells and the locked head of
the reset tree change no switching power. The first two were meant to win
back the area and the buffers that the RTL changes added: on the release
layout the scan enable tree takes 3,473 buffers where repair had built
about 4,400, and 3,616 tie cells serve where 4,911 did.

2 Attempts not taken
--------------------

The following attempts were judged and left out. Figures in mW are
standard-cell power at full load; "placed" figures come from ``make
check-power`` on the placed layout (estimated wires, no delays, no clock
tree), routed ones from ``make power``.

======================== ======================================================== ==============================
Attempt                  Result                                                   Why left out
======================== ======================================================== ==============================
Synthesis power weight   With the workload's activity: placed 185.8 against 187.2 Cell area +2.8%, idle power
                         on the release 1.1 RTL; routed 261.9 against 263.6 on    above release 1.1's
                         the first RTL changes
Power recovery           ``repair_timing -recover_power`` after placement and on  No gain, setup slack lower
                         the global route: placed 186.8 against 187.2; routed,
                         cell area +4,700 um2 and setup slack 0.03 ns lower
No repair in placement   Global placement without its repair passes: cell area    Worse on area and buffers
                         +18,000 um2 after placement
Small gates unbuffered   Gated nets of up to six registers driven by their gate   Breaks the clock slew limit
                         alone: clock slew up to 1.6 ns where a gate stood far
                         from its registers
Close gates unbuffered   Trial T: the 1,401 gates whose registers lay within 60   Trees built apart are not
                         um moved to their registers' middle and drove them       balanced: 8,596 hold buffers,
                         alone, the other gated nets named to the tree builder:   setup -0.414 ns, area
                         largest clock slew 186 ps, but each named net got a      +83,000 um2 at the tree
                         tree of its own, about 180 ps deep, unbalanced against   stage; stopped there
                         the rest
Faster head adders       A synthesis bound of 3.5 ns into the head bank: area     Area; the late paths are the
                         +69,000 um2, paths 4.4 ns over the bound, set by the     select
                         rotation select's fanout
======================== ======================================================== ==============================

3 Results
---------

The following table gives the routed layouts that were measured with
``make power`` on the way, in the order they were made. Setup is the
flow's own figure after the ECO, which came within 4 ps of sign-off's on
the release layout. Trial E has the copies, the head AND and the outer
squares' first form, with power pricing; F is E with synthesis' power
weight; I adds the single reference copy to E's RTL, without power
pricing, and H is I with it; M adds the outer squares' wrapper and the
alignment slots to H's RTL. The first release 1.2 layout is that of
``18e012a``. Trial V adds the held slot reads and the gates of up to 32
registers to it, and W is V with the ECO's clock leaves split into groups,
which the clean build of the release commit repeats to the same final DEF.

============ ========== ========== ================ ==========
Layout       Full (mW)  Idle (mW)  Cell area (um2)  Setup (ns)
============ ========== ========== ================ ==========
Release 1.1  282.505    9.361      2,687,781        +0.104
Trial E      263.635    9.238      2,712,706        +0.016
Trial F      261.883    10.866     2,764,237        +0.020
Trial I      263.389    9.207      2,709,701        -0.006
Trial H      257.364    8.826      2,694,268        +0.048
Trial M      253.297    8.677      2,701,772        +0.021
First 1.2    254.952    8.857      2,706,109        +0.074
Trial V      248.521    7.285      2,656,922        +0.046
Release 1.2  248.503    7.285      2,657,040        +0.046
============ ========== ========== ================ ==========

Trial M at 253.3 mW priced power with the port activity of the release
1.1 RTL; the release flow takes it from the RTL that it builds, and added
the scan enable tree, the tie packing and the reset head. Those changes
switch no power, so the 1.7 mW between M and the first release 1.2 layout
is a difference of placement and repair rather than of function. Partial
load was 90.2 mW (35.4% of full load) on the first release 1.2 layout,
85.3 mW on trial V and 85.3 mW (34.3%) on the release layout,
against 103.1 mW on release 1.1. A trial U with the held slot reads alone
(the gates of the first layout) reached the ECO with setup -0.025 ns and
2,697,220 um2 of cells; its power was not measured.

The first form of the outer squares' isolation, an AND in the correlator
itself, changed nothing: synthesis removed it, since the squares are read
only at edge steps. The ``operand_hold`` wrapper keeps its border.

4 Not done
----------

- What limits the full-load figure now is left in the logic: the
  correlator's logic takes about 64 mW, and on release 1.1 it toggled 1.82
  times as often with the layout's delays as without them; the head bank's
  data inputs glitch too (16.9 mW for 1,515 flip-flops, against 8.5 mW
  without delays on release 1.1). The attempts at the glitches (faster
  head adders, synthesis with a power weight) cost area and were left out.
- The line buffer window (13.8 mW) and the correlator's pair registers
  (12.5 mW) load new pixels in every cycle; a rotating window, which would
  load a third of the window per step, was not tried.
- Setup slack is lower than in release 1.1 (+0.021 ns at sign-off against
  +0.102 ns): the larger gates sit deeper in the tree, which raised the
  mean register latency at the tree stage from 1.968 to 2.195 ns.
- The release layout's power was measured once, with the power run of the
  clean clone; the other rows are working builds.
