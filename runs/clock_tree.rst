Clock tree
==========

Three changes to the clock tree stage came out of trials on the placed full
design (153,568 cells at that point).

1 Buffer spacing
----------------

With ``-distance_between_buffers 100`` (raised by the tree builder to
151 um) the tree was 37 to 49 cells deep and the clock arrived 3.1 to
3.6 ns after the pin. A spacing of 800 um let the builder use
``sg13g2_buf_16`` and ``sg13g2_buf_8`` along the trunks.

======================== ============== ============== ==============
Spacing (um)             151            400            800
======================== ============== ============== ==============
Depth (cells)            37 to 49       19 to 22       12 to 14
Latency (ns)             3.12 to 3.55   2.02 to 2.38   2.22 to 2.42
Skew (ps)                431            361            204
======================== ============== ============== ==============

2 Unit clock gates
------------------

The unit gates were first moved next to the clock pin, so that only the
stretch of tree ahead of them would run while a unit is idle. The tree
builder then balanced the gated branches against the free ones poorly: the
clock reached the gates 2.6 ns before the last register behind them, and
the registers saw 1.8 to 2.8 ns of latency, a skew of 1,027 ps. The tree
builder's summaries of all these trials stand in ``tools/logs/clock_tree.txt``.

Moving each unit gate to the middle of the registers that it clocks keeps it
on the root of the tree, with the whole of its unit's tree behind it, and
gave a skew of 200 ps (latency 2.33 to 2.53 ns).

3 SRAM clock advance
--------------------

The SRAMs leave the tree while it is built and are then fed by one
``sg13g2_buf_8`` per channel from a tap in the free part of the tree.

================================================ =============== ==========
Tap choice                                       SRAM latency    Advance
================================================ =============== ==========
Any tree net, buffer at the channel              3.11 ns         -0.79 ns
Tree net near the channel, buffer at the channel 1.62 to 2.43 ns 0.31 ns
Buffer at the tap, two passes on measured delay  1.72 to 1.79 ns 0.48 ns
================================================ =============== ==========

The first version took a tap far from the channel, and the wire from the tap
to the buffer cost more than a nanosecond. It also once took a net behind a
read gate of the line buffers, which would have stopped an SRAM's clock with
that gate; the taps are now restricted to nets reached from the clock pin
through buffers and inverters of even count.
