Detailed route, ECO and sign-off timing
=======================================

The flow of ``route_capacity.rst`` (frozen RTL, 131,132 cells, test stack
90 um from the east edge) was taken through antenna repair, fill cells
(``sg13g2_fill_1`` to ``_8``, no decap), detailed routing on Metal1 to
Metal5, the ECO stage and the GDS merge with the kit's layouts. The router
took 111 s on 8 threads for the whole die.

1 Detailed route
----------------

The global route still had 232 tracks of overflow at the corners of the
channel mouths. The detailed route of it ended with no router violation
and no antenna violation (``tools/logs/layout_closure.txt``).

On extracted parasitics (the kit's rules, nominal) setup missed by
0.117 ns at ten resampler product registers, whose clock arrived 0.26 ns
before that of the select registers that start the paths. Hold was met by
0.074 ns.

2 ECO
-----

Repair on the routed database changed nothing at first: the plain setup
repair made no move on a routed database, and the router's own routed
repair gained 0.016 ns. The ECO stage now clocks registers that miss
setup one buffer later where their outputs and their hold both keep
0.25 ns, in two passes, then repairs loads with a 10% margin and reroutes.

The first sign-off timing run on this layout (ECO without the skew step)
read 0.18 ns less setup slack than the flow, because it extracts the slow
corner with the maximum RC:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.27734 ns (at least 0),
        u_correlator.test_pixel[10]$_DFFE_PP_/Q to u_correlator.test_square[23]$_DFFE_PP_/D
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer34180/X 304.4 fF (at most 300)
   fail recovery/shift/slow_1p08V_125C: -4.3037 ns (at least 0), rst_n to ...RESET_B

The ECO therefore aims at 0.2 ns of setup slack. The recovery miss in shift
was a constraint fault (``constraint_modes.rst``).

========================= =========== =========== ============ ============ ============
Routed database (flow)    Detailed    ECO, repair ECO, one     ECO, two     ECO, two
                          route       only        skew pass,   passes,      passes,
                                                  aim 0        aim 0.2 ns   aim 0.35 ns
========================= =========== =========== ============ ============ ============
Setup WNS (ns)            -0.117      -0.098      +0.012       +0.192       +0.177
Setup TNS (ns)            -0.70       -0.30       0.00         0.00         0.00
Hold WNS (ns)             +0.074      +0.074      +0.074       +0.065       +0.036
Clock buffers added       0           0           10           88           376
Router violations         0           0           0            0            0
Antenna violations        0           0           0            0            0
Cell area (um2)           2,684,817   2,685,352   2,684,907    2,685,671    2,689,687
========================= =========== =========== ============ ============ ============

3 Sign-off on the routed layout
-------------------------------

Sign-off's layout and timing checks (placement, macros, grid, routing,
antenna, electrical, slack, clocks and the constraint checks) were run on
the final layout of the 0.2 ns ECO, in 21 minutes, most of them in the
routing check. Placement, macros, grid, routing (no marker, open or short),
antenna, electrical, sdc, constrained and exceptions passed. Hold was met
by 0.046 ns. Slack failed on two items and clocks on one:

.. code-block:: text

   fail recovery/func/slow_1p08V_125C: -0.025206 ns (at least 0), rst_n to
        u_reset_sync.second_stage$_DFF_PN0_/RESET_B; 2 of 1550 endpoints miss
   fail setup/func/slow_1p08V_125C: -0.12236 ns (at least 0), u_stream_input.state[1]$_DFFE_PP0P_/Q
        to u_line_buffers.test_slot[3].test_ram.macro_256x48.memory/A_MEN; 7 of 45668 endpoints miss
   fail slew/func/typ_1p20V_25C: 189.75 ps (at most 150),
        u_line_buffers.test_slot[3].test_ram.read_data[16]$_DFF_P_/CLK; 16 of 21318 pins over

The first is the 6 ns bound from ``rst_n`` to the synchronizer, 2 mm away,
which the flow met by 0.25 ns on nominal RC. The second is the memory
enable of the test SRAMs, whose path has two small gates driving 0.19 and
0.22 pF with slews up to 1.28 ns, ahead of an SRAM clock 0.5 ns early. The
third lies on the clock leaves of the capture registers of one test SRAM,
which stand in a band four rows tall and as wide as the SRAM; the flow
times no typical corner and so does not see it.

Two changes followed. A 7 ns bound on ``rst_n`` moved the timing-driven
placement, and that layout reached detailed route at -0.693 ns (TNS
-37.28 ns) on the reset recovery paths, so the bound went back to 6 ns.
An ECO aim of 0.35 ns, taking every gain of the router's rounds, added 376
clock buffers and ended at +0.177 ns of setup and +0.036 ns of hold in the
flow, short of its aim. Sign-off's slack and electrical checks then passed
on that layout, the recovery and memory enable paths included:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed

============================== ============== ==============
Sign-off, routed layout        ECO aim 0.2 ns ECO aim 0.35 ns
============================== ============== ==============
Setup, func, slow (ns)         -0.122         met
Recovery, func, slow (ns)      -0.025         met
Hold (ns)                      +0.046         met
Electrical                     pass           pass
Clock slew, typical            16 pins over   16 pins over
============================== ============== ==============

Sign-off's own figures for the 0.35 ns layout were +0.013 ns of setup and
+0.024 ns of hold, against +0.177 and +0.036 ns in the flow.


4 Open
------

The clock check fails at the typical corner on 16 capture registers, eight
of ``test_slot[3]`` and eight of ``test_slot[2]``, with up to 188 ps of
slew against 150 ps. The flow loads no typical corner. ``clock_leaves.rst``
records the cause, two leaf buffers on the far side of an SRAM, and the
buffers that the ECO stage now adds for it.

The whole list of layout and timing checks was run again on the final
0.35 ns layout (21 minutes): placement, macros, grid, routing, antenna,
electrical, slack, sdc, constrained and exceptions passed, and clocks
failed on these 16 pins alone. The setup margin at sign-off is 13 ps, so
any change ahead of the ECO needs sign-off timing again. DRC, LVS, power
and IR drop are left to the integration run, and the kit's stricter
antenna deck was not run.
