Pin channel trials
==================

The first trial global route of the full design overflowed at the mouths of
every SRAM pin channel and in the 60 um strip east of the test stack: 5,827
gcell edges exceeded their adjusted capacity by 19,747 tracks, while every
edge still had free tracks. The router's summaries of the trials stand in
``tools/logs/channel_trials.txt``.

Inside a channel Metal2 and Metal4 run into the SRAMs, so the read and write
buses leave along Metal3 and Metal5 only, and Metal3 keeps half its tracks
back for the detailed router. Three floorplans were routed from the same
netlist (130,331 cells), each from a placement of its own.

=============================== =============== ============ ========== ==========
Floorplan                       Overflow        Gcell edges  WNS at GR  TNS at GR
=============================== =============== ============ ========== ==========
80 um channels, test stack      19,747 tracks   5,827        -2.05 ns   -106.9 ns
60 um from the east edge
80 um channels, test stack      35,506 tracks   10,622       -5.55 ns   -112.7 ns
at the east edge
100 um channels, 60 um          13,503 tracks   4,925        -2.24 ns   -36.7 ns
100 um channels, 150 um         23,381 tracks   7,330        -1.44 ns   -27.7 ns
=============================== =============== ============ ========== ==========

The overflow counts against the capacity left after the layer adjustments.
With the test stack at the east edge 529 gcell edges had no free track at
all, and the router called the die unlikely to close. With a 150 um margin
the router warned of 6% of the die over what detailed routing can fill. Only
the two floorplans with a 60 um margin left every edge with free tracks.

The channels were widened to 100 um, which lengthens the reference stack from
1,071 to 1,131 um. The test stack stays 60 um from the east edge. Each
figure comes from one placement, and placements of the same floorplan have
differed by up to 0.4 ns in WNS between runs, so the WNS column decides
nothing here.

The remaining overflow lies at the channel mouths and between the stacks,
where the read data of the reference SRAMs meets the window registers of
the line buffers (``placement.rst``).
