.. ============================================================================
.. interface.rst  Ports, protocols, records and registers of d2d
.. ============================================================================

=====================================
Uelzen-D2D interface specification
=====================================

1 Ports
=======

The block ``d2d`` has one clock, ``clk``, and every port is synchronous to its
rising edge except ``rst_n``. The delivered configuration has four lanes
(``LANES = 4``), so a stream word carries four 12-bit pixels. Pixel ``4i + k``
of a line travels on lane ``k`` of word ``i`` in bits ``12k+11:12k``.

The ports are listed in the following table.

==================== ===== ====== ===== ==============================================
Port                 Dir   Width  Edge  Function
==================== ===== ====== ===== ==============================================
``clk``              in    1      W     160 MHz functional, 25 MHz scan shift
``rst_n``            in    1      W     asynchronous assertion, synchronized release
``test_data``        in    48     S     test-die pixels
``test_valid``       in    1      S     test word valid
``test_line_start``  in    1      S     word 0 of a line
``test_swath_start`` in    1      S     word 0 of row 0 of a swath
``test_swath_end``   in    1      S     word 255 of the last row of a swath
``test_config``      in    1      S     configuration word (between swaths only)
``ref_data``         in    48     S     reference-die pixels
``ref_valid``        in    1      S     reference word valid
``ref_line_start``   in    1      S     as ``test_line_start``
``ref_swath_start``  in    1      S     as ``test_swath_start``
``ref_swath_end``    in    1      S     as ``test_swath_end``
``defect_data``      out   64     S     defect or end-of-swath record
``defect_valid``     out   1      S     record valid
``defect_ready``     in    1      S     downstream accepts the record
``scan_en``          in    1      W     scan shift enable
``scan_mode``        in    1      W     scan test mode
``scan_in``          in    16     W     scan chain inputs
``scan_out``         out   16     W     scan chain outputs
==================== ===== ====== ===== ==============================================

2 Receiver lane map and pin order
=================================

All pixel, marker and defect pins are placed on the south edge. The receiver
delivers test lane ``k`` and reference lane ``k`` from one deserializer, so
they are placed side by side, lane 0 at the west end. The markers follow the
pixel lanes, and the defect interface sits at the east end. The layout's pin
script reads the table below, west to east, and places bits in ascending
order within each row.

===== ===================== ======
Order Pin                   Bits
===== ===================== ======
1     test_data             0-11
2     ref_data              0-11
3     test_data             12-23
4     ref_data              12-23
5     test_data             24-35
6     ref_data              24-35
7     test_data             36-47
8     ref_data              36-47
9     test_valid            0
10    test_line_start       0
11    test_swath_start      0
12    test_swath_end        0
13    test_config           0
14    ref_valid             0
15    ref_line_start        0
16    ref_swath_start       0
17    ref_swath_end         0
18    defect_ready          0
19    defect_valid          0
20    defect_data           0-63
===== ===================== ======

The clock, reset and scan pins are placed on the west edge in the order
``clk``, ``rst_n``, ``scan_mode``, ``scan_en``, ``scan_in[0]`` to
``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``, north to south.

3 Reset
=======

``rst_n`` asserts asynchronously and clears every control register. Its
release is synchronized by two flip-flops. The rising edges of ``clk`` after
``rst_n`` rises are numbered from 1. Words presented at edges 1 and 2 are
ignored, and words are accepted from edge 4 on. Edge 3 is not guaranteed,
because the first synchronizer stage can resolve a late release one cycle
later. The receiver must hold ``test_valid`` and ``ref_valid`` low up to and
including edge 3.

A reset empties the record FIFO, drops ``defect_valid``, clears
``defect_data``, returns both configuration sets to their reset values,
clears the offsets, abandons any swath in progress without an end-of-swath
record and sets the swath sequence bit to 0. When ``scan_mode`` is high the
synchronizer is bypassed and ``rst_n`` acts directly, so words are accepted
from edge 1.

``scan_out[15:0]`` are low whenever ``scan_mode`` is low, also during and
after reset. With ``scan_mode`` high each ``scan_out`` shows the last
flip-flop of its chain, whose value is undefined until the chain has been
shifted in, because the chains end on registers without reset.

4 Stream protocol
=================

4.1 Swaths and lines
--------------------

A swath is a sequence of lines of exactly 256 valid words. Its first word
carries ``swath_start`` and ``line_start``. A swath start is a valid test word
with ``test_swath_start`` high that is not a configuration word (section
4.2). The reference stream alone opens no swath. Every line's word 0 carries
``line_start``, and word 255 of the last line carries ``swath_end``. A swath
holds a whole number of 16-line bands and at least two bands, and at most
16,384 rows. Valid words may be separated by idle cycles. Inside a swath the
two streams are word-aligned, so ``test_valid`` equals ``ref_valid`` in every
cycle and the markers agree.

The receiver must leave at least 800 cycles between the last word of a swath
and the next swath start (the next swath start may be sampled 800 edges after
the edge that samples the last word). The block uses them to drain its last
three rows (section 4.4).

4.2 Configuration words
-----------------------

A configuration word is a test word with ``test_valid`` and ``test_config``
high, presented outside a swath. Bits 47:40 are the register address and bits
39:0 the value. The reference stream is ignored for it. Configuration words
write the shadow register set, which is copied to the active set at the next
swath start, so a drain in progress keeps its configuration. The registers
are given in section 7.

A word with ``test_config`` high outside a swath is a configuration word even
when it also carries start markers. A valid word outside a swath that is
neither a configuration word nor a swath start is ignored. After a protocol
error (section 4.3) configuration words are ignored too, until the next swath
start.

4.3 Protocol errors
-------------------

A violation inside a swath abandons the rest of the swath. From the offending
word on, input words are ignored until the next swath start, no further
defect record of the swath enters the FIFO, and the swath's end-of-swath
record, with the error flag set, is its last record. The defect records that
did leave are a prefix, in order, of those that the complete swath would
have produced. A swath start inside a swath is a LINE_FORMAT error and opens
no new swath. A swath start whose reference side disagrees opens the swath and
abandons it at once with STREAM_MISMATCH and a row count of 0.

Every flag that applies to the offending word is set. A word that is valid on
one stream only sets STREAM_MISMATCH alone, and the format checks and the
marker comparison apply only to words that are valid on both streams. The
format checks read the test stream's markers. The error flags are listed in
the following table.

=== ==================== ==========================================================
Bit Name                 Cause
=== ==================== ==========================================================
0   STREAM_MISMATCH      ``test_valid`` differs from ``ref_valid``, or a marker
                         differs between the streams
1   LINE_FORMAT          ``line_start`` missing on word 0 or present on another
                         word, or ``swath_start`` anywhere but row 0, word 0
2   SWATH_END_FORMAT     ``swath_end`` on a word other than 255, or on a row that
                         is not the last of a band, or before the end of band 1
3   CONFIG_IN_SWATH      ``test_config`` high on a valid word inside a swath
4   EARLY_START          a swath start during the drain of the previous swath
5   ROW_OVERFLOW         a line start for row 16,384
7   MERGED               the record also carries the status of a later swath
=== ==================== ==========================================================

4.4 Drain and early start
-------------------------

After a correct swath end the block runs three line periods by itself, one
step per cycle, with the last row repeated below the swath. The last three
test rows are therefore thresholded within the same latency as the others.
The end-of-swath record follows the swath's last defect record.

The drain covers the 768 cycles that follow the edge that samples the swath's
last word, and the end-of-swath record is requested in the cycle after them.
A swath start that arrives during the drain ends the old swath at once. Its
end-of-swath record carries EARLY_START, its records obey the prefix rule of
section 4.3, and the new swath opens normally.

4.5 What a swath start does
---------------------------

A swath start copies the shadow configuration to the active set, clears the
measured and active offsets of every segment, cancels any fit in progress,
clears the band sums and the drop and record counters, toggles the swath
sequence bit and opens row 0. The first swath after reset therefore has
sequence bit 1.

5 Defect interface
==================

``defect_valid`` and ``defect_ready`` form a standard valid/ready handshake.
A record transfers on a rising edge with both high. Once ``defect_valid`` is
high it stays high, and ``defect_data`` stays unchanged, until the transfer.
While ``defect_valid`` is low, ``defect_data`` holds the last record
presented, or zero after reset.

5.1 Defect record
-----------------

One defect record is written for each word that holds at least one defect,
in row and word order. Its fields are listed in the following table.

====== ==================================================================
Bits   Field
====== ==================================================================
63     record type, 0
62     swath sequence bit
61:48  test row in the swath
47:40  word index
39:36  defect flag of lane ``k`` in bit ``36 + k``
35:32  polarity of lane ``k`` in bit ``32 + k`` (1 bright, 0 dark)
31:0   magnitude of lane ``k`` in bits ``8k+7:8k``, equal to ``|D| >> 4``
====== ==================================================================

Polarity and magnitude are zero in lanes without a defect.

5.2 End-of-swath record
-----------------------

Every swath ends with exactly one end-of-swath record. Its fields are listed
in the following table.

====== ==================================================================
Bits   Field
====== ==================================================================
63     record type, 1
62     swath sequence bit
61:48  rows received completely (saturates at 16,383)
47:32  defect records dropped (saturates at 65,535)
31:24  error flags (section 4.3)
23:0   defect records accepted into the FIFO (saturates at 2^24 - 1)
====== ==================================================================

6 Record FIFO and contention
============================

Records pass through a 16-entry FIFO and then the output register, which is
not one of the 16 entries. The outcome wherever requests meet on the FIFO or
the status is fixed as follows:

* A defect record enters only while at most 14 entries are occupied and no
  end-of-swath record is waiting. Otherwise it is dropped and counted.
* A defect record is also dropped and counted when its band already had
  ``RECORD_CAP`` records accepted. Records dropped for a full FIFO do not
  count towards the cap.
* An end-of-swath record enters while at most 15 entries are occupied, so the
  last entry is kept for it. Otherwise it waits in a pending register and
  blocks defect records, which are counted against the next swath.
* If a swath ends while an end-of-swath record is still pending, the pending
  record absorbs the new one. Dropped and accepted counts add with
  saturation, the flags are ORed together with MERGED, and the rows and the
  sequence bit become the newer swath's.
* A configuration word during the drain writes the shadow set and does not
  affect the drain.

7 Configuration registers
=========================

Configuration words write the registers below. Addresses not listed are
ignored, and so are value bits above a field.

======== ================= ========================================== =====================
Address  Register          Fields                                     Reset value
======== ================= ========================================== =====================
0x00+s   SEGMENT_LIMITS[s] 7:0 bright gain, 15:8 dark gain (Q4.4),    gains 0x40, floors 256
                           27:16 bright floor, 39:28 dark floor
0x10     CARE_MASK         31:0, bit ``b`` covers pixels ``32b`` to   0xFFFFFFFF
                           ``32b + 31``
0x11     RECORD_CAP        12:0, records accepted per band,           4096
                           4096 or more means no cap
======== ================= ========================================== =====================

Segment ``s`` covers pixels ``256s`` to ``256s + 255`` and care bits ``8s``
to ``8s + 7``. A segment whose care byte is zero is idle for the whole swath.

8 Latency and throughput
========================

With the FIFO empty and ``defect_ready`` high, the record of test word
``j`` of row ``y`` is presented at most 17 clock edges after the edge that
samples reference word ``min(j+1, 255)`` of row ``y + 3``. At full rate and
at half rate (valid on alternate cycles) this keeps every record within three
lines plus 20 cycles of its test pixel. The bound holds for any cadence in
which the gap from word ``j`` to word ``j + 1`` of a line is at most three
cycles from the edge that samples word ``j`` to the edge that samples word
``j + 1``. The block accepts one word per cycle on both streams, which is
640 Mpixel/s per stream at 160 MHz.
