Design checks on the placed layout
==================================

The checks of ``checks/checks.mk`` cover what sign-off does not measure:
clock gating, scan shift, outputs after reset, power at idle and partial
load, and the latency bounds. They were run on the placed database
``8_detail_place.odb`` of the RTL at commit ``93398a3`` (21,318 flip-flops,
2,444 clock gates), from a netlist and DEF that the router wrote from it. Each check
takes its database as ``CHECK_DB`` and will be run again on the routed one.

1 Results
---------

The results of ``make checks`` are listed in the following table. The
runtimes are wall-clock times on 4 threads, and the whole run took 4.5
minutes.

=============== =========================================== ================== ====== =========
Check           Figure                                      Target             Result Runtime
=============== =========================================== ================== ====== =========
check-gating    99.78% of flip-flops behind a gate          at least 95%       pass   8 s
check-scan      16 chains of 1,332 to 1,334 flops shift     every chain        pass   2 to 9 s
check-reset     RTL: all control outputs known              none unknown       pass   under 1 s
check-reset     netlist: ``scan_out[15:0]`` unknown         none unknown       FAIL   under 1 s
check-power     idle 1.3% of full load                      at most 15%        pass   270 s
check-power     partial load 36.7% of full load             at most 55%        pass
check-latency   worst record 784 cycles, least slack 1      three lines + 20   pass   2 s
check-latency   peak fitter 422 cycles                      450 cycles         pass
=============== =========================================== ================== ====== =========

Of the 21,318 flip-flops, 13,571 sit behind one gate and 7,700 behind a
unit gate and a leaf gate. The 47 without a gate are in the correlator (14),
the packer (12), the line buffers (12), the stream input (7) and the reset
synchronizer (2). The scan chains were traced from ``scan_in`` to
``scan_out`` through the buffers and inverters of repair, and none inverts.
The shift ran with ``scan_mode`` and ``scan_en`` high and compared 256 to
258 bits at each chain's output after its length.

2 Outputs after reset
---------------------

``defect_valid`` and ``defect_data`` are known from the first cycle after
reset, in the RTL and in the netlist. The 16 scan outputs stay unknown for
all 64 cycles of the run:

.. code-block:: text

   PASS check-reset (rtl): defect_valid, defect_data and scan_out known in all 64 cycles after reset
   unknown: scan_out bits 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
   FAIL check-reset (netlist): control outputs unknown in 64 of 64 cycles after reset, first in cycle 1

Each ``scan_out`` pin is driven by the last flop of its chain, and all 16 of
them are peak fitter data registers (for example
``u_peak_fitter.multiplier.middle_slice[22]``) whose ``RESET_B`` is tied
high. Only 1,548 of the 21,318 flops are reset, so a chain stitched by
location almost always ends on a register without one. The RTL ties
``scan_out`` low, so the two views also differ at these pins in functional
operation. The design was not changed. It can be mended by ending each chain
on a reset flop in the stitching script, or by gating each ``scan_out`` with
``scan_mode``.

3 Power
-------

Each case of the top-level testbench ran on the netlist in the simulator,
with the simulator's activity output on the design's nets. The bench passed
on the netlist in all three cases. Net activity was moved onto the pins of
the cells on each net (``checks/saif_pins.py``), because OpenSTA looks up a
net of the top scope as a port only. Power was reported in OpenROAD at the
typical corner (1.2 V, 25 C) with wire parasitics estimated from placement,
and every one of the 537,857 pins was annotated.

The power of each case is given in the following table. Standard-cell power
is the total less the 11 SRAMs.

========== ============== ============ ===================== ==============
Case       Cycles         Total (mW)   SRAM (mW)             Cells (mW)
========== ============== ============ ===================== ==============
workload   17,399         238.31       51.88                 186.42
partial    17,397         74.46        6.02                  68.44
idle       4,221          2.49         0.00                  2.48
========== ============== ============ ===================== ==============

The placed database has no clock tree, so the clock reaches the gates as
one ideal net and its buffers are missing from every case. The same check on
the clock tree database of the previous flow run (``9_cts.odb``, RTL before
``93398a3``) gives the figures below, where the tree is 4.8 of the 7.1 mW at
idle.

================= ============ ============ ============ ============
Database          Idle (mW)    Partial (mW) Full (mW)    Idle, partial
================= ============ ============ ============ ============
Placed            2.48         68.44        186.42       1.3%, 36.7%
Clock tree        7.09         79.40        213.34       3.3%, 37.2%
================= ============ ============ ============ ============

At idle the correlator is the largest unit (1.7 mW of 2.5 mW on the placed
database), followed by the packer, the configuration registers and the
stream input at 0.1 to 0.3 mW each. At full load the correlator takes
95 mW, the resampler 39 mW, the line buffers 22 mW and repair buffers
19 mW. The check prints the power of every unit.

4 Checks on bad inputs
----------------------

Each check was run once on an input with a known fault and failed, as
listed in the following table.

=============== ===================================================== =====================================================
Check           Fault                                                 Result
=============== ===================================================== =====================================================
check-gating    every correlator flop clocked from ``clk`` directly   ``FAIL check-gating: 56.03% of 21318 flip-flops``
check-scan      test enable of ``ring_3_gate`` tied low               ``FAIL check-scan: 16 of 16 chains do not shift``
check-reset     the placed netlist itself (section 2)                 ``FAIL check-reset (netlist)``
check-power     the workload activity given for every case            ``FAIL check-power: idle 100.0% of full load``
check-latency   the idle case, which measures no latency, in the list ``FAIL check-latency: 1 of 3 figures missing``
=============== ===================================================== =====================================================

With the gate's test enable tied low, its registers hold while the chains
shift, and unknown values spread along every chain that passes through
them, so all 16 chains fail.

5 Not checked
-------------

The routed database does not exist yet. Parasitics are estimated from
placement, not extracted, and the activity covers the whole run of each case,
reset and configuration included. The netlist simulations use the kit's cell
models without timing, so glitches are not counted. The latency figures come
from the RTL, whose cycle timing the netlist shares. The gating check counts
flip-flops, not the SRAMs or the gates' own latches.
