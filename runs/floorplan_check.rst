Floorplan check
===============

The floorplan check (``make check-floorplan``) was first run on the placed
full design. It failed on two items:

.. code-block:: text

   FAIL  west pins     36 pins north to south, 35 out of place rst_n scan_mode scan_en {scan_in[0]}
   FAIL  scan chains   16 chains of -1 to -1 flops, 16676 scan flops outside, ...
                       {chain 0: broken after u_correlator.pair_square_sum\[331\]$_DFFE_PP_}

The first was a fault of the pin script, which placed the west pins south to
north while the interface document orders them north to south. The second
was a fault of the check: repair puts buffers and inverter pairs between a
flop's output and the next scan input, which the trace did not follow. Both
were mended; the trace now follows buffers, inverters and delay cells and
accepts a scan input only at an even count of inversions.

To see it fail on a known fault, the placed DEF was copied with the top
reference SRAM turned to R180 and the pins ``test_data[0]`` and
``test_data[1]`` swapped. The check exits with 1:

.. code-block:: text

   FAIL  reference stack    7 SRAMs, orientations R180 MX R0 MX R0 MX R0
   FAIL  south pins         171 pins west to east in lane-map order, 1 out of place {test_data[1]}
   floorplan check: 2 failed

On the unchanged DEF all 15 items pass, among them 16 chains of 1,282 to
1,284 flops with no scan flop outside a chain.

The check reads the layout through DEF. It does not see the halo or the
channel bands as the router stored them, only the cells that lie in them,
and it does not judge the supply grid beyond the layer of its pins.
