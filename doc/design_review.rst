.. ============================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ============================================================================

==========================
Uelzen-D2D design review
==========================

1 Findings
==========

The plan was reviewed before design work by readers who had no part in it,
each working concrete cases through it. The findings below each show a
failing case. The table gives the fix, or the reason for none, and the test
or run that covers it. Test names refer to the top-level testbench runs
(``+test=NAME``) and the unit testbenches in ``tb/units``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - Segment ``s`` ends band ``k`` at word ``64s+63`` of line ``16k+16``,
       and its bank restarts 193 cycles later. A fitter that takes about 100
       cycles a segment after the last accumulation reads band ``k+1`` data.
     - high
     - Each finished bank is copied into a holding register as it leaves the
       adder and reduced within 64 cycles. All four offsets are delivered
       within 450 cycles.
     - ``peak_fitter`` unit test (64-cycle release and 450-cycle bound
       asserted), ``workload`` run with shifts that change from band to band
   * - R2
     - The defect latency left out the SRAM access, so a record left at three
       lines plus 21 cycles.
     - medium
     - Stored rows are read one word ahead of the live row. The latency table
       in the specification, section 8, has 16 stages against a bound of 17.
     - latency of every record in ``workload`` (full rate) and ``partial``
       (half rate)
   * - R3
     - At five lanes pixel 256 is lane 1 of word 51, so one word needs two
       offsets and two banks, and five segments overrun the fitter's budget.
     - medium
     - Only two and four lanes give whole-word segments, and two lanes give
       320 Mpixel/s, so ``LANES`` is 4.
     - first synthesis report with its cell count by unit in ``runs/``
   * - R4
     - The thresholder's read of row ``L-3`` word 255 meets the write of row
       ``L+1`` word 0 on the same single-port SRAM.
     - medium
     - Word ``j`` of row ``L-3`` is read when live word ``j`` arrives and is
       carried in flip-flops. Words a line start needs from the row just
       written are kept in flip-flops.
     - assertion in ``line_ram``, ``edges`` run with defects in words 0 and
       255 of consecutive lines at full rate
   * - R5
     - With ``defect_ready`` low across a swath end, the next swath start
       cleared the drop count before the host had seen it.
     - medium
     - Drop count and error flags travel in an end-of-swath record with one
       FIFO entry kept for it, and every record carries a swath sequence bit.
     - ``backpressure`` and ``drain_start`` runs
   * - R6
     - A swath start sent in the first cycle after ``rst_n`` rises is sampled
       while the logic is still in reset and is lost.
     - medium
     - The interface specification, section 3, states the first edge at which
       words are accepted, and the integration notes pass it to the receiver.
     - ``reset`` run, swath start at edge 4 accepted and at edge 2 ignored
   * - R7
     - With a flat reference band, ten offsets have ``cov = var = 0``, their
       score ties with the true peak, and a running argmax keeps ``(-2, -1)``.
     - medium
     - Offsets with zero reference variance take no part, and ties break
       towards zero in a fixed order (specification, section 4.2).
     - ``fit_cases`` run, ``peak_fitter`` unit test
   * - R8
     - Without a full-adder cell, the correlator and resampler need at least
       84,000 cells against 80,000 planned.
     - high
     - Units re-budgeted to about 125,000 cells in total, ``Sr`` and ``Srr``
       shared across ``dx``, and the first synthesis count replaces the plan.
     - first synthesis report by unit, size check of every sign-off run
   * - R9
     - A two-band swath followed by the 800-cycle gap averages 583 Mpixel/s,
       and a receiver that starts the next swath 100 cycles after the last
       word loses the drain.
     - medium
     - No change. Configuration words need a gap anyway, the gap costs under
       1% of a swath of a few thousand lines, and overlapping the drain would
       track rotation and configuration across two swaths. The gap is a
       receiver obligation and an early start is handled as in R5.
     - ``workload`` measures throughput within swaths, ``drain_start`` run

2 Second review
===============

A second reading of the plan against the requirements reported the cases
below. Each was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - S1
     - A true vertical shift of 0.75 line gives scores 0.694, 0.944 and 0.994
       at ``dy = -1, 0, 1``. A rule that gives an edge winner no fraction
       resamples a quarter line off.
     - high
     - An edge winner is fitted through the three nearest in-range offsets on
       its axis, and the vertex relative to the winner is clamped to plus or
       minus one half (specification, section 4.3). The window already holds
       the rows and columns this needs.
     - ``fit_cases`` run, ``peak_fitter`` and ``resampler`` unit tests
   * - S2
     - When ``rst_n`` rises inside the first synchronizer stage's setup and
       hold window, the release takes one more cycle, and a swath start at
       edge 3 is lost.
     - medium
     - Words are guaranteed to be accepted from edge 4, and both valids must
       be low through edge 3 (interface specification, section 3).
     - ``reset`` run presents the swath start at edge 4
   * - S3
     - At half rate the reference word ``j+1`` of row ``y+3`` arrives two
       cycles after the test word three lines later, which leaves 18 cycles,
       not 19.
     - medium
     - The latency table keeps one cycle in reserve at half rate, and the
       latency is checked at half rate too.
     - ``partial`` run measures every record's latency
   * - S4
     - The last band of a swath measures ``dx = +2``, and the next swath's
       flat first band keeps that stale offset for band 1.
     - medium
     - A swath start clears both offset buffers and cancels any fit in
       progress (specification, section 4.4).
     - ``drain_start`` run, nonzero final offset followed by a flat band
