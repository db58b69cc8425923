.. ============================================================================
.. placement_blockages.rst  Placement around the SRAMs, read clocks and ties
.. ============================================================================

Placement around the SRAMs, read clocks and ties
================================================

Three open items of release 1.0 had one cause. Global placement left cells
over the SRAMs and in the channel middles, and the first legalizing moved
them by up to 815 um into the rows beside the stacks. Those rows were then
the most crowded of the block. There the tie cells and their loads were
pushed apart, and the tree builder found no row near the read capture
registers for the read branches. Commit ``ff28cac`` changed the placement
settings and scripts, and the layout flow was run again from the floorplan
on the RTL of ``8d11a72``. The figures of this record come from that
layout, the release 1.1 layout (final DEF MD5 ``c2bdc1a1``), unless a
release 1.0 figure is named.

1 Cause
-------

The capture band of an SRAM is an exclusive region of four rows along its
pin edge that holds the SRAM's read capture registers. Between the two
bands of a channel, the middle of the channel carried a blockage with a
density limit of 50%, and one free row stood between it and each band.
The release 1.0 database shows the following:

- The legalizer takes a blockage with a density limit as a full one.
  Global placement had put 2,816 cells in the channel middles (32 to 34%
  of their area), and after the first legalizing none stood there. They
  were moved by 190 um on average.
- Global placement reads no rows, so the cut rows under the SRAMs and their
  halos did not keep it off them. It left 259 cells over the SRAMs and 290
  in their halos, drawn by the SRAM pins. The legalizer keeps every other
  cell out of a band, so the nearest free site of such a cell lay beside
  the stack, up to 590 um away.
- The tree builder moved each read clock gate to a legal site, which lay at
  a channel mouth or across the stack from its registers. For
  ``reference_slot[5]`` the gate stood south of the SRAM below, and the
  branch crossed the stack in four levels of small inverters with 600 to
  900 um of wire each. The capture registers there were clocked at 2.54 to
  3.19 ns, against 2.17 to 2.21 ns for the ungated registers nearby.
- A tie cell placed at the middle of its pins in that crowd was moved by up
  to 300 um by a later legalizing. The longest tie net had a half-perimeter
  of 298 um after placement and 326 um after the clock tree.

2 Fix
-----

- Each SRAM with its halo is covered by a hard placement blockage, so
  global placement treats it as occupied. The channel middles are blocked
  outright, which matches what the legalizer made of them.
- The cells that drive an SRAM's inputs (address, write data, byte mask,
  controls and the BIST inputs) join the capture band of that SRAM, or of
  the SRAM with most of their pins when they serve both SRAMs of a channel.
  475 drivers joined the bands along with the 528 capture registers.
- Three free rows now stand between each band and the blocked middle
  (``channel_free_rows``), for the logic around the bands and for the
  clock tree's cells.
- Global placement ends at an overflow of 0.05 instead of 0.1
  (``placement_overflow``). In trials on the same floorplan this left 199
  cells over blockages against 450.
- Tie groups are kept within a half-perimeter of 50 um instead of 60 um
  (``tie_span_max``), because 60 um groups routed in up to 110 um.

3 Results
---------

The release 1.0 and release 1.1 layouts compare as given in the following
table. The cell counts after global placement are taken by each cell's
centre, and the clock figures come from ``make clock-figures`` at the slow
corner with the parasitics of the hand-off views.

============================================ ===================== =====================
Figure                                       Release 1.0 (R13)     Release 1.1
============================================ ===================== =====================
Cells over SRAMs after global placement      259                   142
Cells in SRAM halos after global placement   290                   127
Cells in channel middles                     2,816                 34
First legalizing, total displacement         1,071,950 um          299,237 um
First legalizing, largest displacement       815.2 um              141.9 um
HPWL before and after the first legalizing   7,039,922 to          7,246,944 to
                                             7,568,285 um (+8%)    7,380,605 um (+2%)
Global route overflow (tracks)               62                    5
Tie cells                                    3,760                 5,044
Tie nets over 100 um routed                  69                    0
Longest tie net, routed                      417 um                97.5 um
Register clock spread, slow corner           1.228 ns              0.393 ns
Spread without read capture registers        0.731 ns              0.393 ns
Read capture registers, slow corner          2.114 to 3.216 ns     2.042 to 2.184 ns
Levels behind a read clock gate              4 or 5 (3 for one)    3 (4 for one SRAM)
Setup after the ECO (flow's own timing)      +0.112 ns             +0.104 ns
Hold after the ECO (flow's own timing)       +0.049 ns             +0.045 ns
============================================ ===================== =====================

Of the 142 cells that global placement still leaves over the SRAMs, 115
are buffers that its timing-driven repair puts on nets crossing a stack,
along the straight line between their pins. Legalizing moved 34 cells by
more than 100 um, all of them from over an SRAM, and no other cell by more
than 33 um.

The read branches were traced on the final database with the ECO's
slow-corner parasitics. Each read capture register is 14 to 16 cells from
``clk``, the read gate included, and the ungated registers within 150 um of
its band are 10 to 16 cells from it. Every read branch arrives at or before
the latest of those neighbours (2.14 to 2.29 ns against 2.28 to 2.50 ns).
In release 1.0 no ungated register stood within 150 um of a band, and the
branch of ``reference_slot[5]`` reached 3.38 ns in the same trace.

4 Tried and not taken
---------------------

Holding each read gate in its capture band while the tree is built, and
moving every tree cell whose loads all stand in one band into that band,
was tried on the same placement. It brought the read capture registers to
2.136 to 2.287 ns, but the tree builder then used buffers only, the mean
register latency rose by 0.10 ns, and one port register was clocked at
3.097 ns, so the register spread was 1.014 ns and the ECO ended at
0.000 ns of setup. The free rows beside the bands alone gave the better
tree, and the tree stage is unchanged.

5 Not done
----------

Global placement still leaves 142 cells over the SRAMs and 127 in their
halos, as listed above. A lower overflow target left fewer (90 over the
SRAMs at 0.03) for a longer wire length after legalizing, and was not
taken.
