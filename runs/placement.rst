Placement, clock tree and trial route
=====================================

This run took the RTL at commit ``fd76b57`` (130,320 standard cells and
the 11 SRAMs after synthesis, 20,524 registers, 2,308 leaf clock gates) through the flow with 100 um pin
channels.

1 Results
---------

The table gives the slow corner for setup and the fast corner for hold, on
estimated wires (placement, clock tree) and on global routes.

=================== =========== =========== =========== ================
Stage               Setup WNS   Setup TNS   Hold WNS    Utilization
=================== =========== =========== =========== ================
Global placement    -0.297 ns   -2.41 ns    0.045 ns    70.6%
Detailed placement  -0.261 ns   -4.63 ns    0.090 ns    72.0%
Clock tree          -0.654 ns   -26.17 ns   0.077 ns    73.8%
Trial global route  -1.105 ns   -73.14 ns   -0.071 ns   73.8%
=================== =========== =========== =========== ================

The core is 3,038.4 by 1,519.6 um (63.0% at the start). The tree reaches the
registers at 2.53 ns and the SRAMs at 1.96 to 2.05 ns, 0.52 ns ahead. The
trial route exceeds the adjusted capacity of 6,846 gcell edges by 13,422
tracks, with free tracks on every edge. The floorplan check passes.

2 Worst paths
-------------

At placement and after the tree the worst paths run in the resampler, from
its column select registers to the products of the horizontal pass:

.. code-block:: text

   u_resampler.column_inner_first[2]$_DFFE_PP_/Q   0.39
   ... 13 buffers and inverters of the select fan-out ...         2.53
   ... multiplier into u_resampler.lane_inner[...]                5.01
   slack (VIOLATED)                                               -0.26

About 2.1 ns of the path is the buffer tree of one select bit that reaches
every tap multiplexer, ahead of a multiplication that takes the rest of the
cycle. The flow cannot shorten it; the select registers need copies per lane
or a stage of their own in the RTL.

After the tree a second group ends at the unit clock gates. Their enables
hold ``!reset_n``, so the synchronized reset, whose buffer tree takes about
3.4 ns to reach 20,000 registers, also has to reach the gates, which stand
on the root of the tree and take the clock about 1.3 ns early. In one run
this gave -0.50 ns at the gate of the line buffers.

On global routes the worst paths leave the SRAM channels: reference read
data into the window registers (-1.10 ns) and the test row fetch into
``res_test`` (-0.97 ns), on wires that detour round the stacks.

3 Not done
----------

No repair runs on global-route parasitics, and nothing here is extracted or
detail-routed. The trial route's hold miss (-0.071 ns, fast corner) is
unrepaired. The figures rest on the SRAMs' slow and fast views of the kit;
the RC of both corners is the platform's nominal.
