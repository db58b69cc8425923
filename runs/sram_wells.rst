.. ============================================================================
.. sram_wells.rst  NWell markers between back-to-back SRAMs
.. ============================================================================

NWell markers between back-to-back SRAMs
========================================

Every whole sign-off run of release 1.0 had the kit's main wells deck write
1,552 ``NW.b1`` markers (PWell narrower than 1.8 um between NWells of
different nets), 194 in each of the 8 SRAMs that stand back to back in
pairs 2.18 um apart, and none in the 3 SRAMs with no SRAM behind them.
Sign-off does not count markers inside a black box, so the runs passed.
The markers come from the layout that sign-off builds for the deck, not
from the block's layout: the same deck on the block's own GDS, with the
kit's SRAM layouts in it, writes none.

1 Where the markers lie
-----------------------

Each marker is 1.66 by 73.34 um. In the SRAM's own coordinates it lies at
x 160.95 to 162.61 um and y 45.44 to 118.78 um, between two of the array's
NWell columns. The array's NWell is 196 columns of 1.15 um, 1.66 um apart,
which run from y 45.44 um to the back edge at 118.78 um. 98 columns stand
on either side of the array's centre block, so each SRAM has 97 + 97 = 194
such gaps. The markers are therefore gaps between columns of one SRAM, not
the space between the two SRAMs.

The GDS that sign-off checks (``drc/checked.gds`` of a run) holds no SRAM
cell. Inside each outline it holds the SRAM's NWell (196 shapes), its
marker layer and its metals, but no Activ, Cont or via shape. Every column
is then a well of its own with no tap, and each pair of neighbouring
columns counts as two nets 1.66 um apart. The block's Metal5 and TopMetal1
straps over the SRAMs cannot join them, because nothing leads from the
straps down to the wells. In the 3 SRAMs with no SRAM behind them,
``checked.gds`` holds no NWell at all, which is why they have no marker.
Sign-off thus keeps the wells of a black box only where other layout lies
near its outline, and the neighbour 2.18 um away is such layout. Its code
was read for this and not changed or run apart.

2 Test layout
-------------

``tests/wells/run.sh`` places two of the kit's SRAM layouts at a given gap
and orientation, or at the back-to-back gap of a placed DEF, with the
block's Metal5 pairs every 30 um and its TopMetal1 straps at a pitch of
75.6 um joining their supplies, and runs the kit's main deck with the
options of sign-off's wells run (tables ``nwell`` and ``nbulay``, deep
mode). It exits with 0 when the report holds no marker, 1 when it holds
any, and 2 when the deck could not run or its report is missing or has no
``NW.b1`` category. ``make check-wells`` runs it at the gap of the layout
under check. One run takes about 15 s.

The results of the runs are given in the following table.

============================================ ======== ===============
Input                                        ``NW.b1`` Other markers
============================================ ======== ===============
Kit layouts, MX over R0 at 2.18 um, straps   0        0
Kit layouts, MX over R0 at 2.18 um, no strap 0        0
Kit layouts, one SRAM alone                  0        0
SRAMs as untied NWell, one alone             194      0
SRAMs as untied NWell, pair at 2.18 um       388      0
SRAMs as untied NWell, pair at 5.96 um       388      0
Clip of ``checked.gds``, test slots 1 and 2  388      0
Clip of ``checked.gds``, test slot 0 (alone) 0        0
============================================ ======== ===============

The check is seen to fail with ``--floating-wells`` (388 ``NW.b1``, exit
1), on the clip of sign-off's ``checked.gds`` (388, exit 1) and at a gap of
0.61 um (196 ``NW.b``, exit 1), and to stop with exit 2 when the deck is
missing, when klayout is not on the path, and when a stand-in for klayout
exits 0 without a report.

3 Gap and orientation
---------------------

With the kit's layouts, gaps of 0.5 to 3.0 um were run in the four
orientations of a pair, with and without straps (80 runs). No run gave an
``NW.b1`` marker. Below a certain gap the deck gives ``NW.b`` (NWells of one
net closer than 0.62 um) instead, because it reads the wells of the two
SRAMs as one net. The first gap without a marker is given in the
following table.

======================== ====================== ===================
Pair (upper over lower)  Facing edges           First clean gap
======================== ====================== ===================
MX over R0               back to back           0.62 um
R0 over R0, MX over MX   pins to back           0.85 um
R0 over MX               pins to pins           1.07 um
======================== ====================== ===================

The array NWell ends exactly on the back edge (inset 0), and the periphery
NWell reaches 0.225 um past the pin edge. The least gap is the rule's
space less both insets of the facing edges, which gives the clean gaps of
the table for ``NW.b`` and, for wells of different nets, 1.8 um back to
back. The floorplan keeps the back edges at least the ``NW.b1`` space apart
(``nwell_space_different_net`` and ``sram_nwell_back_inset`` in the
layout settings), widened to the 3.78 um row grid. Since the SRAM
is 31 rows and 1.60 um tall, a back-to-back gap can only be 2.18 um plus
whole rows, so 2.18 um is the least gap on the grid and the placement is
unchanged. What joins the two SRAMs' wells into one net in the deck's
reading when no strap is drawn was not found.

4 Block layout
--------------

The kit's main deck with the options of sign-off's wells run, run by hand
on the flow's GDS of the release 1.0 layout (``final.gds``, with the kit's
SRAM layouts merged), wrote no marker in 612 s, and on that of the release
1.1 layout none in 714 s (``tests/wells/run.sh 0 MX/R0 --layout
build/flow/final.gds --top d2d``, run record "Release 1.1", section 4). Sign-off's own wells run
on the same layout writes the 1,552 markers, because it checks the
black-box layout described in section 1.

By the reading of sign-off's code, keeping it from writing the markers
would take a gap of at least 3 um, which the row grid makes 5.96 um, for a
reason that lies in how sign-off presents a black box rather than in the
kit's rule. That was not tried. The gap was not widened, and the item
stays listed with this reason.
