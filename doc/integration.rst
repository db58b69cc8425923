.. ============================================================================
.. integration.rst  Notes for chip integration of the d2d macro
.. ============================================================================

=================================
Uelzen-D2D integration notes
=================================

1 Placement in the chip
=======================

``d2d`` is a hard macro whose south edge abuts the receiver. Every pixel,
marker and defect pin is on the south edge in the receiver's lane order
(interface specification, section 2), and clock, reset and scan pins are on
the west edge. The block uses Metal1 to Metal5 for signals and Metal5 and
TopMetal1 for its grid, with supply pins on TopMetal1. TopMetal2 is free for
the chip's own grid and routing, which joins the block's TopMetal1 pins.

2 Obligations of the receiver
=============================

The receiver must keep to the following rules, which the block checks only as
far as the interface specification, section 4.3, states:

* Both valids are low up to and including the third rising edge of ``clk``
  after ``rst_n`` rises. Words are accepted from the fourth edge.
* The two streams are word-aligned within a swath, with equal valids and
  markers in every cycle.
* Every line has exactly 256 valid words, and every swath has a whole number
  of 16-line bands and at least two bands.
* At least 800 cycles separate the last word of a swath from the next swath
  start. Configuration words go in that gap.
* Within a line, the gap from one valid word to the next is at most three
  cycles, or the record latency bound of three lines plus 20 cycles does not
  hold (interface specification, section 8).

3 Timing at the boundary
========================

Input ports have 2.8 ns of input delay and the defect outputs 3.1 ns of
output delay at 160 MHz, counted from the mean clock arrival at the block's
registers, with a minimum of 0 ns for hold. In scan shift the scan ports have
10 ns at 25 MHz. Every port is timed with an ``sg13g2_buf_2`` driver and a
20 fF load.

4 Power
=======

The IR-drop limit of 3% per rail applies to this block alone. A chip that
adds its own grid drop must share the budget between the levels, because the
drops add.

5 Test
======

The block has 16 full-scan chains between ``scan_in`` and ``scan_out``,
shifted with ``scan_en`` and ``scan_mode`` high at up to 25 MHz. Memory test
of the eleven SRAMs is left to the chip, and their BIST ports are tied
inactive inside the block.
