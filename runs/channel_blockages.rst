Blockages at the channel mouths
===============================

This trial did not go into the flow.

To cut the overflow at the SRAM pin channels, partial placement blockages
were added to the floorplan: 40% density in a 60 um band outside each
channel mouth and in the strip east of the test stack, and 55% density in
the gap between the stacks down to 100 um below the test stack. Two copies
ran from the same 130,331-cell netlist, one with the layer adjustments of
the time (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5) and one with 0.4 and
0.3 on Metal2 and Metal3.

Result
------

Global placement met timing (+0.100 and +0.136 ns), but legalization then
moved cells far out of the blocked areas, and detailed placement started
its setup repair from -16.8 ns. The legalizer's figures stand in
``tools/logs/layout_closure.txt``.

=============================== ============== ==============
Detailed placement              Before         With blockages
=============================== ============== ==============
Average displacement (um)       10.5           66.0 to 69.1
Largest displacement (um)       360            1,189 to 1,196
Setup WNS (ns)                  -0.261         -1.750
Setup TNS (ns)                  -4.63          -382.15
=============================== ============== ==============

The legalizer does not keep the density that the global placer was given
for a partial blockage. Both runs were stopped at the clock tree, and the
blockages were taken out again. The channel blockages of the floorplan
itself (50% in the middle of each channel) stay, as before.
