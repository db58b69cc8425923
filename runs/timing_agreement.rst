.. ============================================================================
.. timing_agreement.rst  Flow timing against sign-off timing
.. ============================================================================

Flow timing against sign-off timing
===================================

The layout flow read setup about 0.18 ns better than sign-off on the
layout of ``ade7cbc``, so its ECO aimed at 0.35 ns of setup slack. On the
first layout of the guarded RTL (``005ea52``, the flow scripts of that
commit) the gap had grown to 0.33 to 0.58 ns at the 20 worst endpoints.

1 Causes
--------

Sign-off extracts the routed layout once with the kit's rules, with every
cut layer at the technology LEF's resistance, and writes three SPEF files
that differ only in their capacitance unit: 1.12 pF at the slow corner,
1 pF at the typical corner and 0.88 pF at the fast corner. The flow
differed in two ways.

1. The platform's wire script, which every layout session reads, sets the
   via resistances with ``set_layer_rc -via`` in kilohm. That call also
   overwrites the cut layers' resistance in the database, which the
   extraction then reads, so every via was extracted at a few milliohm in
   place of 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2).
2. The flow read one SPEF for both corners, at the rules' nominal
   capacitance.

The SRAM timing views, the derates and clock propagation were the same in
both (the kit's SRAM Liberty, the 5% derates of the constraints, propagated
clocks behind the tree).

2 Fix
-----

``read_extraction`` restores the technology LEF's via resistances before
each extraction, writes the extracted file, and reads a copy per corner
with the capacitance unit scaled by 1.12 (slow) and 0.88 (fast). The final
stage writes the database with the LEF's via resistances, so that the
views and sign-off extract the same vias. The wire estimates before the
route take the same via resistances. ``make timing-agreement`` times the
final database with the flow's own parasitics, in the functional mode, at
the 20 worst setup endpoints (slow) and hold endpoints (fast) of a
sign-off run, and fails where the two differ by more than 30 ps.

3 Results
---------

The following table compares three layouts, each against a sign-off run
on the same database: "before" is the first layout of the guarded RTL
with the old scripts, "B" the layout of trial B (``closure_trials.rst``)
with the fixed extraction, and "closing" the closing layout (run record
"Closing sign-off run"). Differences are the flow's slack minus
sign-off's, at the 20 worst endpoints of sign-off on each side. The
closing column was read before the port delay fix of section 4.

=============================== =================== =================== ===================
Item                            Before              B                   Closing
=============================== =================== =================== ===================
Setup, differences              +0.240 to +0.580 ns -0.127 to +0.000 ns -0.086 to +0.003 ns
Setup, worst, sign-off / flow   -0.124 / +0.421 ns  -0.258 / -0.385 ns  -0.034 / -0.100 ns
Hold, differences               -0.021 to +0.094 ns -0.006 to +0.488 ns -0.038 to +0.004 ns
Endpoints within 30 ps          8 of 40             16 of 40            34 of 40
=============================== =================== =================== ===================

The flow now reads setup up to 0.13 ns worse than sign-off, where it read
up to 0.58 ns better. On the closing layout 34 of the 40 endpoints agree
within 30 ps. The six that do not are four thresholder ``band_sum``
registers, where the flow reads 0.066 to 0.086 ns less setup slack, and
two stream input registers, where it read 0.036 to 0.038 ns less hold
slack until the fix of section 4. On the same database of B the flow's
extraction gives 3.3% more capacitance than sign-off's (median over 65,787
nets above 5 fF) and the same resistance within 1%. Scaling the flow's
capacitance down by that 3.3% in a trial moved the setup differences of B
to between -0.070 and +0.126 ns, so the remainder is not a single scale
factor, and the scale stays at sign-off's 1.12 and 0.88. On B the removal
checks at three reset pins of the thresholder read 0.28 to 0.49 ns better
in the flow than in sign-off. Their cause was not found, and they are not
among the 40 on the closing layout.

4 Port delay reference
----------------------

The constraints count every port delay from the register nearest the mean
clock arrival (``at_mean_arrival``), and that register is picked from the
clock arrivals at the moment the constraints are read. Sign-off reads its
SPEF before the constraints. The flow read the constraints first, in its
two checks and at the start of every layout stage, so the register was
picked on a timing without wires and kept after the extraction came in.
On the closing layout that register is ``u_config_regs.care_mask[0]``,
whose clock arrives 37 ps ahead of the mean at the fast corner and 33 ps
ahead at the slow corner once the wires are counted. Sign-off picks
``u_correlator.ring.head[1426]`` at the fast corner, at its mean.

An input hold check counts the port's data from the early clock arrival
at that register, so the flow read hold at all 142 registers fed from
input ports 0.026 to 0.047 ns worse than sign-off. Two of them are among
the 20 worst hold endpoints. The following table takes the hold path to
``u_stream_input.ref_data_q[1]`` at the fast corner apart, from the full
path reports of both (times in ns).

=========================== ================== ================== ==================
Item                        Sign-off           Flow, before       Flow, after
=========================== ================== ================== ==================
Reference register          ``head[1426]``     ``care_mask[0]``   ``ring_1[610]``
Reference clock, early      1.0193             0.9882             1.0234
Port to D pin               0.0892             0.0892             0.0892
Capture clock at CLK        1.1293             1.1360             1.1360
Uncertainty                 0.0500             0.0500             0.0500
Reconvergence pessimism     0.0000             0.0000             0.0000
Library hold time           0.1038             0.1037             0.1037
Slack                       0.0330             -0.0049            0.0303
=========================== ================== ================== ==================

The other candidates were ruled out on the same reports. The port's slew
(0.012 ns) and the input buffer's delay (0.082 ns) agree, both apply the
constraints' 5% derates, and neither removes reconvergence pessimism on a
port path. The fast corner's capacitance scale makes the flow's clocks a
few picoseconds later than sign-off's (mean arrival 1.0772 ns against
1.0729 ns, 6.7 ps at the capture register), which is the remaining 3 ps.
Sessions with only the fast or only the slow corner loaded gave the same
slack as the two-corner session within 0.1 ps at all 47,280 hold and
47,283 setup endpoints. The design has no generated clock, and the
register picked with both corners loaded lies within 0.1 ps of the mean
at each corner, so the corners do not mix here.

The flow check and ``make timing-agreement`` now read the parasitics
before the constraints, as sign-off does. ``read_extraction`` reads the
constraints again after each extraction, so that the detailed route and
the ECO, with its hold repair, count the port delays from a register
picked on the parasitics that they repair against. A session that ran
``read_extraction`` on the closing database in the flow's own mode read
hold at ``ref_data_q[1]`` as +0.030 ns at the fast corner, where the
previous procedure read -0.005 ns.

5 Results on the closing layout
-------------------------------

The figures in this section time the closing layout that the sign-off run
``closing_485c590`` timed (the saved copy ``final2``, with the ECO's last
extraction), against that run's functional mode. The two checks printed
these lines before and after the fix.

::

    FAIL timing-agreement: 6 of 40 endpoints differ by more than 0.030 ns (largest 0.086 ns)
    open  hold slack               -0.005 ns at the fast corner (pending: flow_slack_hold)

    FAIL timing-agreement: 4 of 40 endpoints differ by more than 0.030 ns (largest 0.086 ns)
    pass  hold slack               0.030 ns at the fast corner

The following table lists the 20 worst setup endpoints at the slow corner
and the 20 worst hold endpoints at the fast corner of sign-off, with the
flow's slack before and after the fix (ns).

===== ================================================================================ ======== =========== ========== ================= ================
Check Endpoint                                                                         Sign-off Flow before Flow after Difference before Difference after
===== ================================================================================ ======== =========== ========== ================= ================
setup ``u_thresholder.band_sum[43]$_DFFE_PP0P_/D``                                       -0.034      -0.100     -0.100            -0.066           -0.066
setup ``u_thresholder.band_sum[20]$_DFFE_PP0P_/D``                                       -0.011      -0.097     -0.097            -0.086           -0.086
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[31]$_DFF_P_/D``         -0.003      -0.001     -0.001            +0.002           +0.002
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[27]$_DFF_P_/D``         -0.001      -0.000     -0.000            +0.001           +0.001
setup ``u_line_buffers.reference_slot[3].reference_ram.read_data[2]$_DFF_P_/D``           0.000      -0.005     -0.005            -0.005           -0.005
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[6]$_DFF_P_/D``           0.000      -0.002     -0.002            -0.003           -0.003
setup ``u_thresholder.band_sum[21]$_DFFE_PP0P_/D``                                        0.005      -0.075     -0.075            -0.080           -0.080
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[33]$_DFF_P_/D``          0.006       0.008      0.008            +0.002           +0.002
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[29]$_DFF_P_/D``          0.009       0.012      0.012            +0.002           +0.002
setup ``u_thresholder.band_sum[88]$_DFFE_PP0P_/D``                                        0.010      -0.072     -0.072            -0.082           -0.082
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[0]$_DFF_P_/D``           0.011       0.009      0.009            -0.002           -0.002
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[18]$_DFF_P_/D``          0.011       0.014      0.014            +0.002           +0.002
setup ``u_line_buffers.reference_slot[1].reference_ram.read_data[13]$_DFF_P_/D``          0.015       0.017      0.017            +0.002           +0.002
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[35]$_DFF_P_/D``          0.017       0.019      0.019            +0.002           +0.002
setup ``u_line_buffers.reference_slot[3].reference_ram.read_data[0]$_DFF_P_/D``           0.017       0.014      0.014            -0.003           -0.003
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[2]$_DFF_P_/D``           0.019       0.022      0.022            +0.003           +0.003
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[34]$_DFF_P_/D``          0.019       0.022      0.022            +0.003           +0.003
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[12]$_DFF_P_/D``          0.020       0.023      0.023            +0.003           +0.003
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[28]$_DFF_P_/D``          0.023       0.026      0.026            +0.003           +0.003
setup ``u_line_buffers.reference_slot[2].reference_ram.read_data[4]$_DFF_P_/D``           0.025       0.027      0.027            +0.002           +0.002
hold  ``u_thresholder.limit_bright[44]$_DFFE_PP_/SCD``                                    0.028       0.030      0.030            +0.002           +0.002
hold  ``u_stream_input.ref_data_q[1]$_DFFE_PP_/D``                                        0.033      -0.005      0.030            -0.038           -0.003
hold  ``u_correlator.pair_square_sum[136]$_DFFE_PP_/SCD``                                 0.040       0.038      0.038            -0.001           -0.001
hold  ``u_correlator.pair_square_sum[305]$_DFFE_PP_/SCD``                                 0.040       0.039      0.039            -0.002           -0.002
hold  ``u_correlator.pair_square_sum[137]$_DFFE_PP_/SCD``                                 0.044       0.044      0.044            +0.000           +0.000
hold  ``u_correlator.pair_square_sum[306]$_DFFE_PP_/SCD``                                 0.049       0.047      0.047            -0.002           -0.002
hold  ``u_thresholder.limit_dark[25]$_DFFE_PP_/SCD``                                      0.051       0.050      0.050            -0.001           -0.001
hold  ``u_correlator.pair_square_sum[304]$_DFFE_PP_/SCD``                                 0.052       0.050      0.050            -0.002           -0.002
hold  ``u_thresholder.limit_dark[6]$_DFFE_PP_/SCD``                                       0.053       0.052      0.052            -0.001           -0.001
hold  ``u_thresholder.limit_dark[42]$_DFFE_PP_/SCD``                                      0.058       0.057      0.057            -0.001           -0.001
hold  ``u_correlator.ring.head[1256]$_DFF_P_/SCD``                                        0.059       0.057      0.057            -0.002           -0.002
hold  ``u_correlator.pair_square_sum[301]$_DFFE_PP_/SCD``                                 0.061       0.060      0.060            -0.000           -0.000
hold  ``u_correlator.pair_square_sum[138]$_DFFE_PP_/SCD``                                 0.062       0.064      0.064            +0.002           +0.002
hold  ``u_correlator.pair_square_sum[307]$_DFFE_PP_/SCD``                                 0.063       0.060      0.060            -0.003           -0.003
hold  ``u_correlator.ring.head[1259]$_DFF_P_/SCD``                                        0.064       0.062      0.062            -0.001           -0.001
hold  ``u_correlator.pair_square_sum[139]$_DFFE_PP_/SCD``                                 0.066       0.067      0.067            +0.001           +0.001
hold  ``u_line_buffers.reference_slot[6].reference_ram.macro_256x48.memory/A_DIN[29]``    0.068       0.072      0.072            +0.004           +0.004
hold  ``u_line_buffers.reference_slot[6].reference_ram.macro_256x48.memory/A_DIN[17]``    0.068       0.072      0.072            +0.004           +0.004
hold  ``u_stream_input.ref_data_q[5]$_DFFE_PP_/D``                                        0.068       0.032      0.067            -0.036           -0.001
hold  ``u_thresholder.limit_bright[20]$_DFFE_PP_/SCD``                                    0.069       0.069      0.069            -0.000           -0.000
===== ================================================================================ ======== =========== ========== ================= ================

All 20 hold endpoints now agree within 4 ps, where two differed by 36 and
38 ps. The setup endpoints are unchanged, because none of them is fed
from a port. The flow check's setup figure stays at -0.099 ns.

Over every port path of the mode, the fix moved the differences as the
following table shows (flow minus sign-off, ns).

=============================== ========= =================== ===================
Paths                           Count     Before              After
=============================== ========= =================== ===================
Input ports, hold               142       -0.047 to -0.026    -0.011 to +0.009
Input ports, setup, recovery    153       -0.001 to +0.044    -0.035 to +0.010
Output ports, hold              65        -0.007 to -0.001    -0.073 to -0.068
Output ports, setup             65        -0.159 to -0.138    -0.192 to -0.171
=============================== ========= =================== ===================

The router and sign-off's timer treat the reference register of an output
delay differently. The router times it as a capture clock, with its late
arrival for hold, its early arrival for setup and reconvergence pessimism
removed against the launch register. Sign-off's timer adds its arrival on
the data path's own side, early for hold and late for setup, with no such
removal. The flow check runs on the same open timer as sign-off, and on
the flow's parasitics it reads hold at ``defect_data[33]`` as 0.294 ns,
against 0.293 ns at sign-off and 0.220 ns in the router. Before the fix
the early reference register happened to cancel this at output hold. The
router's reading is the pessimistic one, with at least 0.135 ns of hold
and 1.7 ns of setup left at the outputs.

6 Open
------

The check still fails on the closing layout with 4 of 40 endpoints
outside 30 ps. They are the four thresholder ``band_sum`` registers on
the setup side, where the flow is pessimistic by 0.066 to 0.086 ns. The
ECO aims at 0.10 ns of setup slack in the flow's own timing. The routed
repair of the router extracts on its own at nominal capacitance and read
0.18 to 0.25 ns more slack than the stage's extraction afterwards, so it
is given an allowance of 0.20 ns on top.

The global route stage reads the constraints again after its first
estimate of the routes' parasitics, so that its hold repair counts the
port delays from a register picked with wires. On the closing database
this moved the hold of ``ref_data_q[1]`` on the global route's estimate
from 0.122 to 0.136 ns. The router times the output ports
0.07 ns (hold) and 0.17 to 0.19 ns (setup) more pessimistically than
sign-off, which can cost hold buffers at the outputs ahead of the route.
No layout has been built with the changed scripts, and no sign-off run
has timed one.
