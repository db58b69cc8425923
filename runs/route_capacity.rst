Global route capacity and repair
================================

The global route of the placement record overflowed the adjusted capacity
by 13,422 tracks, mostly north to south (9,207 tracks on vertical gcell
edges) between the stacks and in the strip east of the test stack, and it
missed setup by 1.105 ns and hold by 0.071 ns with no repair behind it.

1 Repair on global routes
-------------------------

The global route stage now repairs design rules and setup on the routed
parasitics, reroutes incrementally, then repairs hold (margin 0.1 ns) and
reroutes once more. Hold was first repaired together with setup, and the
final reroute then left SRAM inputs at -0.16 ns, because each SRAM clock
runs on one long wire from its buffer.

2 Layer adjustments
-------------------

The router's summaries of these routes stand in
``tools/logs/route_capacity.txt``.

The capacity kept back for the detailed router was lowered in steps. Each
row is one placement and route, the first three from the 130,331-cell
netlist, the others from the frozen RTL (131,132 cells), with the reset
synchronizer at its loads (``reset_synchronizer.rst``). "Gr only" rows
reuse the clock tree of the row above.

==================================== ======= ========== ========= ========= =========
Adjustments Metal2 to Metal5          Margin  Overflow   WNS (ns)  TNS (ns)  Hold (ns)
==================================== ======= ========== ========= ========= =========
0.65 0.50 0.15 0.15 (before)          60      13,422     -1.105    -73.14    -0.071
0.40 0.30 0.15 0.15                   60      2,508      -2.967    -9.15     -0.161
0.30 0.20 0.10 0.10 (GR only)         60      908        -0.370    -2.94     -0.159
0.30 0.20 0.10 0.10, frozen RTL       120     943        -0.092    -0.19     0.100
0.20 0.20 0.05 0.10 (GR only)         120     219        -0.244    -0.30     0.100
0.15 0.15 0.05 0.05 (GR only)         120     205        -0.490    -1.07     0.100
0.20 0.20 0.05 0.10, 300 rounds       120     161        -0.811    -9.38     0.100
0.20 0.20 0.05 0.10, flow             90      232        +0.002    0.00      0.100
==================================== ======= ========== ========= ========= =========

Margin is the distance of the test stack from the east edge of the core in
um. Overflow counts tracks over the adjusted capacity after the last
reroute. The worst paths of the second row were not traced, and the rows up
to the third ran before hold had a reroute of its own. The spread of WNS
between the GR-only rows comes from the reset and multiplier paths that
repair reached or not, not from the adjustments.

With the test stack 120 um from the edge the strip east of it cleared, and
the overflow moved into the gap between the stacks. At 90 um both carry a
little. The remaining 232 tracks lie on 178 gcell edges at the corners of
the second channel's mouths, 1 to 4 tracks each, every edge with free
tracks. A detailed route of that global route ended with no violation
(``detailed_route.rst``), so the detailed route stage accepts an overflow of
up to 300 tracks. Below 0.15 the router keeps almost nothing back for pin
access, and the last two rows show no further gain.

3 Not settled
-------------

No floorplan change beyond the test stack margin was tried; a taller second
channel would change the specification's stack height. The route rounds
were raised from 100 to 300, which cost 10 s, but the flow's own route did
not change with them.
