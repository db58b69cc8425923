.. ============================================================================
.. integration.rst  Datasheet for chip integration of the d2d macro
.. ============================================================================

=================================
Uelzen-D2D integration notes
=================================

1 Placement in the chip
=======================

``d2d`` is a flat hard macro of 3,083.04 um by 1,561.14 um in IHP SG13G2.
Its south edge abuts the receiver. Every pixel, marker and defect pin is
placed on the south edge on Metal2 in the receiver's lane order, and the
clock, reset and scan pins are placed on the west edge on Metal3. The block
routes its signals on Metal1 to Metal5 and its supply grid on Metal5 and
TopMetal1, with the supply pins on TopMetal1. TopMetal2 carries no shape of
the block and is free for the chip's own grid and routing over the whole
macro.

The abstract blocks Metal1 to TopMetal1 over the whole die, pin shapes
included, so the chip reaches each signal pin from outside the die edge.

2 Signal pins
=============

The signal pins are listed in the following table, south edge from west to
east in the receiver's lane order (interface specification, section 2), then
west edge from north to south. Positions are the centres of the pin shapes,
measured from the lower left corner of the die.

.. include:: pin_table.rst

The table is written by ``make pin-table`` from the layout's DEF
(``PIN_TABLE_DEF``, the flow's final DEF by default). The script checks every
pin against the port table and the lane map of the interface specification,
and writes nothing if a port is missing, lies on another edge, is out of
order or has the wrong direction.

3 Power
=======

3.1 Supply pins
---------------

The block has one supply (``VDD``, 1.2 V nominal) and one ground (``VSS``).
Both are brought out as TopMetal1 straps that run north to south over the
full core height, as listed in the following table.

.. include:: supply_pins.rst

The chip's grid joins the straps from TopMetal2. Every strap of both nets
must be connected, because the block's IR drop was computed with each strap
held at the supply. Inside the block the straps feed the Metal1 rails of the
standard cells and, through Metal5 straps, the Metal4 supply pins of the
SRAMs (block specification, section 10.3).

3.2 IR drop and power
---------------------

The block's share of the chip's static IR-drop budget is 3% of the supply
per net. The figures in the following table are taken from the sign-off
run of release 1.3 on the layout of commit ``f2b7fbc`` (run record
"Release 1.3", section 2), and the power at full load from ``make power``
on the same layout.

=============================== ==================== ===============================
Item                            Limit                Measured, release 1.3
=============================== ==================== ===============================
Static IR drop, each supply     3% (36 mV)           0.24% (2.9 mV) on VDD, 0.32% on VSS
Power, typical corner, sign-off none                 246.1 mW, 52.0 mW in the SRAMs
Power at full load, with delays none                 247.5 mW of cells, 51.9 mW in the SRAMs
=============================== ==================== ===============================

Sign-off limits a chip's drop to 5% of the supply by default. Within that
limit the chip's grid from its pads to the block's straps has 2% by the
block's allotment, or up to 4.78% against the measured drop, because the
two drops add.

4 Clock
=======

``clk`` runs at 160 MHz (6.25 ns) in functional operation and at up to
25 MHz (40 ns) in scan shift. The block was closed with the uncertainty and
derate in the following table, in both modes. The jitter of the chip's
clock at ``clk`` must stay within the setup uncertainty, because the block
holds no other margin for it.

=============================== ==================
Item                            Value
=============================== ==================
Setup uncertainty               0.19 ns
Hold uncertainty                0.05 ns
Derate of cells and nets        5% early and late
=============================== ==================

The block's own clock tree gives the insertion delays and skews in the
following table, as minimum, mean and maximum latency from ``clk``. They
were measured with ``make clock-figures`` on the layout of release 1.3
(run record "Release 1.3"), and the block specification, section 9, gives
them by group with their causes.

======================== ====== ===================== ========= ===================== =========
Clock pins               Pins   Slow latency (ns)     Slow skew Fast latency (ns)     Fast skew
======================== ====== ===================== ========= ===================== =========
All registers            21,140 2.060, 2.134, 2.479   0.420     0.920, 0.978, 1.108   0.188
Port registers           178    2.096, 2.152, 2.315   0.220     0.924, 0.965, 1.031   0.107
SRAM clocks              11     1.743, 1.846, 1.957   0.215     0.809, 0.842, 0.881   0.072
======================== ====== ===================== ========= ===================== =========

The port budgets of section 5 count from the mean clock arrival at the
block's registers. The chip's clock tree must therefore treat the block's
mean insertion delay (2.128 ns slow, 0.976 ns fast, the mean that the
release's sign-off run took for the port budgets) as the latency of
``clk``, as the Liberty views do. Sign-off found the port
registers within 0.190 ns of each other at the slow corner (0.242 ns on
release 1.2), against its limit of 0.5 ns. The SRAM clocks are fed about
0.29 ns ahead of the registers on purpose, and sign-off's clock skew
leaves them out.

5 Timing at the boundary
========================

The port budgets of the two timing modes are listed in the following table
as maximum input and output delays, with a minimum of 0 ns for hold. Every
port is timed with an ``sg13g2_buf_2`` driver and a 20 fF load.

======= ======================================== ============= ==============
Mode    Ports                                    Input (ns)    Output (ns)
======= ======================================== ============= ==============
func    stream inputs and ``defect_ready``       2.8
func    ``defect_data`` and ``defect_valid``                   3.1
shift   ``scan_in``, ``scan_en``, ``scan_mode``  10.0
shift   ``scan_out``                                           10.0
======= ======================================== ============= ==============

The scan ports carry no data in functional operation, and the stream and
defect ports none in shift. ``rst_n`` is asynchronous to ``clk`` and needs
no timing relation to it. Inside the block its path is bounded to 6 ns from
the pin in functional operation and 20 ns in shift.

6 Reset and start-up
====================

``rst_n`` asserts asynchronously and clears every control register. Its
release is synchronized by two flip-flops, so the block accepts stream words
from the fourth rising edge of ``clk`` after ``rst_n`` rises. The receiver
must hold ``test_valid`` and ``ref_valid`` low up to and including the third
edge (interface specification, section 3). During and after reset
``defect_valid`` is low, ``defect_data`` is zero and ``scan_out`` is low
while ``scan_mode`` is low. With ``scan_mode`` high the synchronizer is
bypassed and ``rst_n`` acts directly.

7 Obligations of the receiver
=============================

The block checks the streams only as far as the interface specification,
section 4.3, states. A violation abandons the rest of the swath with an
error flag in its end-of-swath record. The receiver must keep to the
following rules:

* Test lane ``k`` and reference lane ``k`` arrive on the pins that the lane
  map gives them (interface specification, section 2).
* The two streams are word-aligned within a swath, with equal valids and
  markers in every cycle.
* Every line has exactly 256 valid words, and every swath has a whole number
  of 16-line bands and at least two bands (interface specification, section
  4.1).
* The gap between the last word of a swath and the next swath start is at
  least the one that the interface specification, section 4.1, gives,
  because the block drains its last three rows in that gap. Configuration
  words go in the same gap (interface specification, section 4.2).
* Within a line, the gap between words meets the cadence of the interface
  specification, section 8, or the record latency bound of three lines plus
  20 cycles does not hold.

8 Defect interface
==================

``defect_valid`` and ``defect_ready`` form a valid/ready handshake, and a
record transfers on a rising edge with both high. Once raised,
``defect_valid`` and ``defect_data`` hold until the transfer (interface
specification, section 5).

The streams have no back-pressure, so a stalled ``defect_ready`` never stops
the input. Records wait in a 16-entry FIFO. When it is full, defect records
are dropped, and the number dropped is reported in the swath's end-of-swath
record, for which the last entry is kept (interface specification, section
6). ``RECORD_CAP`` limits the records accepted per band in the same way.
With the FIFO empty and ``defect_ready`` high, each record leaves within
three lines plus 20 cycles of its test pixel (interface specification,
section 8).

9 Scan
======

The block has full scan in 16 chains, stitched after placement by location.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The chain lengths
of the layout are listed in the following table.

.. include:: scan_chains.rst

The table is written by ``make chain-table`` from the chain report that the
layout flow writes beside its DEF (``CHAIN_TABLE_REPORT``). ``make
check-scan`` traces the same chains through the netlist and shifts them in
simulation.

The test sequence uses the signals as follows:

* ``scan_mode`` is high for the whole test. It bypasses the reset
  synchronizer and enables the ``scan_out`` pins.
* ``scan_en`` high shifts the chains, at up to 25 MHz. The clock gates take
  ``scan_en`` as their test enable, so every flip-flop is clocked in shift.
* ``scan_en`` low captures. Sign-off times functional operation and shift
  only, so capture cycles with ``scan_mode`` high have no timing of their
  own.
* ``rst_n`` is held high while the chains shift, because it acts directly on
  every reset pin in scan mode.

``scan_out`` is low whenever ``scan_mode`` is low. With ``scan_mode`` high
each ``scan_out`` shows the last flip-flop of its chain, which is undefined
until the chain has been shifted in, because the chains end on registers
without reset. The eleven SRAMs are not covered by scan, and their BIST ports
are tied inactive inside the block, so the block offers no memory test.

10 Views
========

The hand-off views are written from the final layout into ``build/views``.
``make views`` builds them all, and each file is also a make target of its
own, as listed in the following table. ``VIEW_DB``, ``VIEW_DEF`` and
``VIEW_GDS`` name a saved copy of the layout in place of the flow's own.

=============== ======================================== ==============================================
View            Files                                    Command
=============== ======================================== ==============================================
Layout          ``d2d.gds``                              ``make build/views/d2d.gds``
Abstract        ``d2d.lef``                              ``make build/views/d2d.lef``
Netlist         ``d2d.v``                                ``make build/views/d2d.v``
Parasitics      ``d2d_<corner>.spef``, 3 corners         ``make build/views/d2d_<corner>.spef``
Timing models   ``d2d_<mode>_<corner>.lib``, 6 views     ``make build/views/d2d_<mode>_<corner>.lib``
Constraints     ``d2d_func.sdc``, ``d2d_shift.sdc``      ``make build/views/d2d_<mode>.sdc``
=============== ======================================== ==============================================

The modes are ``func`` and ``shift``. The corners are ``slow_1p08V_125C``,
``typ_1p20V_25C`` and ``fast_1p32V_m40C``. The LEF and the three SPEF files
come from one session. The Liberty views are written from the constraints
without ``set_driving_cell``, because a model would count the driving cell
into every input arc.

``make check-views`` reads the abstract back against the DEF and holds the
Liberty views to sign-off's port timing of the same layout. ``make
clock-figures`` measures the clock and reset arrivals of section 4, and
``make equiv`` proves the netlist view equal to the RTL with ``scan_en`` held
low and ``scan_out`` left out. The run record "Hand-off views of the final
layout" gives the readback and the clock figures of the layout of sections 2
to 4.

11 Open items
=============

The items that are open on the layout of release 1.3 (commit ``f2b7fbc``,
run record "Release 1.3") are given in the following table with their
figures.

=================== ============================================ ==========================================
Item                Figure                                       Closed by
=================== ============================================ ==========================================
Mutation check      25 of 30 caught (26 needed) in the recording a proof limit that lets the sign-off
                    runs, open under its ``tool:`` row; a        tool's proofs end in every run
                    release run fails it because nothing may
                    be open there (release 1.1). The
                    check's proof that would set mutant 0 aside
                    is cut off by its CPU limit in some runs and
                    not in others. Of the other survivors one is
                    proved to change no output, two are traced
                    by hand, and one acts only on inputs that
                    the block's own stream input never gives.
                    Mutant 6 (the fitter's unit clock held on)
                    is caught by the project's unit clock check,
                    which the sign-off tool's mutation bench
                    cannot build
Wells markers       1,552 ``NW.b1`` markers in sign-off's wells  sign-off keeping the kit's SRAM layout, or
                    run, inside the 8 SRAMs that stand back to   none of it, inside a black box; the chip's
                    back in pairs. They come from the black-box  DRC of the merged layout is the check
                    layout that sign-off checks, which holds the
                    SRAMs' NWell without their taps. The same
                    deck on the block's own GDS with the kit's
                    SRAM layouts writes no marker
Density rules       not run by sign-off. The kit's density deck  the chip's metal fill over the block, and
                    run by hand on the block's GDS: Activ and    a density run on the chip's GDS after it
                    GatPoly meet their limits; every metal is
                    under its global minimum (Metal1 32.6%,
                    Metal2 15.7%, Metal3 20.4%, Metal4 15.7%,
                    Metal5 8.5% against 35%; TopMetal1 5.7% and
                    TopMetal2 0% against 25%), and 68 windows
                    of 800 um miss the Metal2 to Metal5
                    coverage. The block has no fill of its own
=================== ============================================ ==========================================

The kit's extra DRC rules, which whole sign-off runs leave out at this
size, passed with no marker counted in a drc-only run on the release 1.3 layout (run
record "Release 1.3", section 5), as on releases 1.1 and 1.2.

Release 1.1 closed three items of release 1.0: the registers' clock pins
now spread over 0.393 ns at the slow corner (1.228 ns), no tie net is
longer than 100 um (69 of 3,760 were, the longest 417 um; now 0 of 5,044,
the longest 97.5 um), and global placement no longer leaves the SRAM
capture logic to be moved hundreds of micrometres by legalizing. It found
the cause of the wells markers, which stay open as above.

Release 1.2 met its power, area and buffer targets (248.5 mW at full load
against 254 mW, 2,657,040 um2 of cells and 23,436 layout buffers against
release 1.1's 2,687,781 um2 and 23,996), and its longest tie net is
95.3 um. Sign-off's ``rtl`` check failed on its layout.

Release 1.3 repaired three faults of the stream input (a 16,384-row
swath, a swath start without ``line_start``, and a configuration word with
start markers after a protocol error) and passes sign-off's ``rtl`` check,
with full-load power 247.5 mW, 2,665,506 um2 of cells, 23,428 layout
buffers and the longest tie net 97.7 um. Its final netlist is proved equal
to the RTL by the project's equivalence job as well as by sign-off.

A gate-level simulation of the block with the SDF of the layout reports
hold violations at the SRAMs' inputs: the kit's SRAM model keeps a fixed
hold limit of 1.0 ns, which the SDF does not replace. Against the kit's
Liberty every SRAM input meets hold with at least 0.134 ns to spare at the
typical corner (run record "Release 1.1", section 4), with at least
0.116 ns on release 1.2 and with at least 0.105 ns on release 1.3 (run
record "Release 1.3", section 4), whose full-load simulation of ``make
power`` gave 91,963 such reports. An
integrator's simulation will show the same reports.

The pin, supply and scan chain tables and the clock figures come from the
release layout. The tables are regenerated from a layout with ``make
datasheet-tables``.
