.. ============================================================================
.. power_recovery.rst  Full-load power cut for release 1.2
.. ============================================================================

Full-load power cut for release 1.2
===================================

Release 1.1 drew 282.5 mW of standard-cell power at full load. Release 1.2
draws 255.0 mW in the same outline, at the same frequency, with the same
constraints and function, 9.8% less. The target of 254 mW (10% less) was
missed by 0.95 mW; a trial layout of the same RTL reached 253.3 mW. The
fixes follow the causes of run record "Full-load power of release 1.1 by
cause" (section 6), and each was judged on a placed layout with the own
power check first and then with ``make power`` on a routed layout. This
record lists what was tried, what each fix gained and what was left.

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
======================== ======================================================== =========

The RTL gains are the power of the registers concerned at full load on the
release 1.2 layout against release 1.1's (``make power-breakdown`` on both),
so they leave out the logic and clock tree behind each change; the AND of
the head bank itself adds about 1,500 cells. The gain of the power pricing
is that of two routed layouts of the same RTL with and without it (trials
H and I below, 257.4 and 263.4 mW), which also differed by 15,000 um2 of
cell area in its favour. By OpenSTA's groups the registers fell from 126.2
to 105.4 mW, the clock network from 44.9 to 39.7 mW and the logic from
111.4 to 109.9 mW.

The planned scan enable tree, the packed tie cells and the locked head of
the reset tree change no switching power. The first two were meant to win
back the area and the buffers that the RTL changes added: the scan enable
tree takes 3,617 buffers where repair had built about 4,400, and 3,587 tie
cells serve where 4,911 did.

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
alignment slots to H's RTL.

============ ========== ========== ================ ==========
Layout       Full (mW)  Idle (mW)  Cell area (um2)  Setup (ns)
============ ========== ========== ================ ==========
Release 1.1  282.505    9.361      2,687,781        +0.104
Trial E      263.635    9.238      2,712,706        +0.016
Trial F      261.883    10.866     2,764,237        +0.020
Trial I      263.389    9.207      2,709,701        -0.006
Trial H      257.364    8.826      2,694,268        +0.048
Trial M      253.297    8.677      2,701,772        +0.021
Release 1.2  254.952    8.857      2,706,109        +0.074
============ ========== ========== ================ ==========

The trial at 253.3 mW priced power with the port activity of the release
1.1 RTL; the release flow takes it from the RTL that it builds, and added
the scan enable tree, the tie packing and the reset head. Those changes
switch no power, so the 1.7 mW between the two layouts is a difference of
placement and repair rather than of function. Partial load was 90.2 mW
(35.4% of full load) on the release layout, against 103.1 mW.

The first form of the outer squares' isolation, an AND in the correlator
itself, changed nothing: synthesis removed it, since the squares are read
only at edge steps. The ``operand_hold`` wrapper keeps its border.

4 Not done
----------

- 254 mW was missed by 0.95 mW on the release layout. What limits the
  figure is left in the logic: the correlator's logic takes 64.2 mW, and
  on release 1.1 it toggled 1.82 times as often with the layout's delays
  as without them; the head bank's data inputs glitch too (17.0 mW for
  1,515 flip-flops, against 8.5 mW without delays on release 1.1). The
  attempts at the glitches (faster head adders, synthesis with a power
  weight) cost area beyond the target and were left out.
- The layout buffers (25,855 against 23,996) and the cell area
  (2,706,109 against 2,687,781 um2) stay above release 1.1's. The RTL
  changes add about 1,500 AND gates and their enable's buffer tree (319
  buffers), and hold repair adds 2,263 buffers against 1,350.
- The line buffer window (13.8 mW) and the correlator's pair registers
  (13.1 mW) load new pixels in every cycle; a rotating window, which would
  load a third of the window per step, was not tried.
- The release layout's power was measured once, with the power run of the
  clean clone; the other rows are working builds.
