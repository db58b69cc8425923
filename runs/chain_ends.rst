Scan chain ends on reset flops (trial)
======================================

The scan chains are stitched by location after the first global placement,
and every chain ended on a peak fitter data register without reset
(``checks_placed.rst``, section 2). Only 1,548 of the 21,318 flops have an
asynchronous reset, so the 16 ``scan_out`` pins stayed unknown after reset
in the four-state netlist simulation of ``make check-reset``, while the
RTL ties them low.

1 Change
--------

The stitching was changed to close each chain with a reset flop that is
taken out of whichever chain holds it. A flop counts as reset when its
``RESET_B`` pin does not lead back to a tie cell. The tie cells of the
other flops had been buffered by repair, with chains of buffers and
inverters, so the pin is traced back through both. The two synchronizer
stages never move. Two rules for picking the flop were tried:

1. the reset flop nearest to the chain's ``scan_out`` pin (trial A),
2. the reset flop nearest to the chain's own last flop (trial B).

Both ended every chain on a peak fitter register with reset (for example
``u_peak_fitter.divider.state[0]``), and the chains held 1,326 to 1,335
flops. The design checks passed on the final layout of trial A, in 13 s:

.. code-block:: text

   PASS check-reset (rtl): defect_valid, defect_data and scan_out known in all 64 cycles after reset
   PASS check-reset (netlist): defect_valid, defect_data and scan_out known in all 64 cycles after reset
   PASS check-scan: 16 chains of 1326 to 1335 flops (21318 in all), 4154 bits compared

2 Timing
--------

Each trial ran ``make final`` from synthesis in a build folder of its own
with 4 threads. A control run of the unchanged scripts, also on 4 threads,
matched the production flow figure for figure through the global route,
and the ECO of the production flow gave the same rounds on 4 threads as on
8, so the differences below come from the stitching alone.

The figures of each run are given in the following table, n/r where the
run did not reach the stage.

=========================== ============ ============ ============
Flow figure                 Production   Trial A      Trial B
=========================== ============ ============ ============
Detailed placement (ns)     -0.023       -0.197       -0.916
Clock tree (ns)             -0.212       -1.299       -0.624
Global route (ns)           +0.002       -1.770       -0.357
Global route overflow       232          158          350
Detailed route (ns)         -0.117       -1.722       n/r
ECO, setup (ns)             +0.177       -1.722       n/r
ECO, setup TNS (ns)         0.00         -185.04      n/r
ECO, hold (ns)              +0.036       +0.032       n/r
=========================== ============ ============ ============

Setup slack is read at the slow corner and hold at the fast corner, and
the overflow is in tracks. Trial B stopped ahead of detailed routing, whose limit is 300
tracks of overflow. Trial A took 10 minutes from synthesis to the GDS, and
trial B 8 minutes to its stop.

The new scan nets changed the legalizer's result from the first detailed
placement on (984,512 against 986,249 um of displacement), and the repair
of the reset tree that follows built a different buffer chain. The worst
paths of trial A are recovery paths from ``u_reset_sync.second_stage`` to
the line buffers' row source registers
(``u_line_buffers.stage_source[6][3][*]``), and register paths in the
correlator and the resampler missed by up to 0.97 ns as well. The ECO
recovered none of it.

3 Decision
----------

Neither trial met the production layout's timing, so the change was not
adopted. The production flow keeps the location order of the chain ends,
and the stitching of trial A stands in commit ``b4e6afd``. Trial B differs
from it only in the point that it measures from, and its chains were not
simulated. The scan outputs of the production layout stay unknown after
reset in the netlist simulation.

4 Open
------

The reset recovery path is the weak point. Its 6 ns bound covers about
2 mm from the synchronizer to the farthest reset pin through 40 or more
buffers, and a small change of the netlist moves it by more than 1.5 ns.
A buffer tree for the synchronized reset built ahead of timing repair,
like a clock tree, would make the chain end change safe to adopt. Gating
``scan_out`` with ``scan_mode`` in the RTL would mend the reset check
without touching the layout at all. Sign-off was not run on either trial.
