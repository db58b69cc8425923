First synthesis at full size
============================

The first synthesis of the whole RTL (all units in place, LANES = 4) gave
162,735 standard cells and the 11 SRAMs, against the 105,000 cells of the
statement of work and the 125,000 of the plan. The count is taken from the
flat netlist, whose instance names begin with their unit.

======================== ============ ========== =============
Unit                     Cells        Planned    Area (um2)
======================== ============ ========== =============
``u_correlator``         72,014       60,000     1,056,017
``u_resampler``          40,027       40,000     456,732
``u_peak_fitter``        29,592       12,000     460,486
``u_line_buffers``       11,386       6,000      194,995
``u_thresholder``        4,226        4,000      55,927
``u_defect_packer``      3,600        3,500      86,688
``u_config_regs``        1,320        1,500      27,717
``u_stream_input``       318          2,500      9,368
top and ``u_reset_sync`` 252          1,000      2,076
Total                    162,735      125,000    2,350,005
======================== ============ ========== =============

Synthesis made only 22 leaf clock gates for 103 register bits, kept 2,449
enables as multiplexers, and estimated that the clock was missed by
0.54 ns (its notes stand in ``tools/logs/first_synthesis.txt``).

The bound on ``rst_n`` in the constraints was the cause: synthesis treats
every enable that the synchronized reset reaches as lying on an exception
path and keeps its multiplexer. Synthesis now reads the constraints in a
mode without that bound, after which the same RTL gave 2,308 leaf gates for
11,289 bits and 130,331 cells (see ``placement.rst``).

The count above 135,000 was reported for a cheaper microarchitecture. The
peak fitter (29,592 cells against 12,000 planned) and the correlator are the
largest departures from the plan.
