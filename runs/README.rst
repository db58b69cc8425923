Runs
====

Each row is one run of the layout flow, in the order they were made. Setup
figures are at the slow corner, hold at the fast corner. Overflow counts the
tracks by which gcell edges exceed the capacity left after the layer
adjustments of the trial global route. No run has reached detailed routing,
so no router DRC count exists yet (n/r). Area is the standard cell area at
the last stage reached.

1 Table
-------

The table lists the runs and the record that explains each.

===================== ================ ========== ========== ========== ============= ===== ============= ========================
Run                   Stage            WNS (ns)   TNS (ns)   Hold (ns)  Overflow      DRC   Area (um2)    Record
===================== ================ ========== ========== ========== ============= ===== ============= ========================
First synthesis       synthesis        -0.54      n/r        n/r        n/r           n/r   2,350,005     ``first_synthesis.rst``
Platform SRAM view    placement        -0.449     -13.21     0.052      n/r           n/r   2,739,811     ``sram_liberty.rst``
Kit SRAM view         placement        -0.119     -1.50      0.030      n/r           n/r   2,746,276     ``sram_liberty.rst``
Unit gates at pin     clock tree       n/r        n/r        n/r        n/r           n/r   n/r           ``clock_tree.rst``
Unit gates at sinks   clock tree       0.048      0.00       0.100      n/r           n/r   2,797,054     ``clock_tree.rst``
80 um channels        global route     -2.047     -106.88    -0.028     19,747        n/r   2,620,326     ``channel_trials.rst``
Stack at east edge    global route     -5.553     -112.67    0.068      35,506        n/r   2,638,343     ``channel_trials.rst``
100 um channels       global route     -2.239     -36.71     -0.084     13,503        n/r   2,631,994     ``channel_trials.rst``
100 um, 150 um margin global route     -1.436     -27.74     0.016      23,381        n/r   2,656,271     ``channel_trials.rst``
Current flow          global route     -1.105     -73.14     -0.071     13,422        n/r   2,628,111     ``placement.rst``
===================== ================ ========== ========== ========== ============= ===== ============= ========================

The synthesis figure is the estimate of synthesis itself. The runs up to
"Unit gates at sinks" used netlists of 147,000 to 160,000 cells from RTL
that was still changing; the later ones used the 130,331-cell netlist.

2 Checks
--------

``floorplan_check.rst`` records the floorplan check, its first failures and
its run on a deliberately damaged layout.
