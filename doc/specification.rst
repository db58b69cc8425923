.. ============================================================================
.. specification.rst  Function, arithmetic, timing and layout plan of d2d
.. ============================================================================

==============================
Uelzen-D2D block specification
==============================

1 Design
========

Uelzen-D2D is one die-to-die channel of a brightfield wafer inspection image
processor. It receives a test-die stream and a reference-die stream from the
camera head's receiver, measures the offset of the reference against the test
image per 16-line band and 256-pixel segment, resamples the reference by that
offset, and reports the test pixels whose difference from the resampled
reference exceeds adaptive limits. It is delivered as one flat hard macro in
IHP SG13G2 named ``d2d``, with one clock ``clk`` at 160 MHz (6.25 ns).

Each stream carries ``LANES = 4`` pixels of 12 bits per word. A line has 1,024
pixels in 256 words, a segment is 64 words, and a band is 16 lines. The block
accepts one word per cycle on both streams, which is 640 Mpixel/s per stream.
Two lanes would give 320 Mpixel/s, and three or five lanes would put segment
boundaries inside words, so four is the only lane count that meets the
throughput with whole-word segments. The ports, records and registers are
specified in the interface specification.

2 Data flow
===========

Lines are counted from 0 within a swath. While reference line ``L`` arrives,
the correlator works on test row ``L-1`` and the resampler, thresholder and
packer work on test row ``L-3``. Both consumers make one step per input word
and run one word behind the input, because the window of word ``j`` reaches
into word ``j + 1``. The step for word 255 follows word 255 by one cycle.

The units are listed in the following table with their synthesized size
(section 11 gives the source of each figure).

=============== ================= ==========================================================
Unit            Module            Contents
=============== ================= ==========================================================
Stream input    ``stream_input``  input registers, protocol checks, configuration decoder,
                                  swath and drain sequencer
Configuration   ``config_regs``   shadow and active register sets
Line buffers    ``line_buffers``  11 SRAM wrappers (``line_ram``), rotation, read registers,
                                  7-row by 12-column reference window
Correlator      ``correlator``    60 multiply-accumulates, shared squares and row sums,
                                  four segment banks in a ring
Peak fitter     ``peak_fitter``   holding register, covariance and variance, argmax,
                                  parabola fit, measured offsets
Resampler       ``resampler``     row and column select, 28 vertical and 16 horizontal
                                  taps, rounding, active offsets
Thresholder     ``thresholder``   difference, band sums of absolute difference, limits
Packer          ``defect_packer`` record build, band cap, 16-entry FIFO, end-of-swath record
Control         ``d2d``           top, ``clock_gate`` and ``reset_sync`` wrappers
=============== ================= ==========================================================

2.1 Line buffers
----------------

Seven 256x48 SRAMs hold reference rows and rotate. Live reference row ``L``
is written into the SRAM that held row ``L-7``, the other six hold rows
``L-6`` to ``L-1`` and are read, and row ``L`` itself comes from the input
register. Four test SRAMs rotate the same way. Row ``L`` is written into the
SRAM that held row ``L-4``, row ``L-1`` is read for the correlator and row
``L-3`` for the thresholder.

Every SRAM is single-port, so a read and a write never meet on one SRAM in
one cycle, and the wrapper asserts this. Stored rows are read one word ahead
of the live word. Word ``j`` of test row ``L-3`` is read when live word ``j``
arrives and is carried to the thresholder in flip-flops, because a read at the
thresholder's own stage would meet the next line's first writes. The words
that a line start needs from the row written in the previous line are kept in
flip-flops for the same reason.

The window of step ``j`` holds reference rows ``L-6`` to ``L`` and reference
columns ``4j-4`` to ``4j+7``. Rows above row 0 are replaced by row 0, rows
below the swath's last row by the last row, and columns outside 0 to 1023 by
the edge column. The correlator uses rows ``L-2`` to ``L`` and columns
``4j-2`` to ``4j+5`` of it, the resampler all of it.

Words of a segment outside the care area are neither written nor read, except
its first and last word, which a neighbouring segment's window reaches.

3 Correlator
============

For each active segment ``s`` and band ``b`` the correlator sums over the
``N = 4096`` test pixels ``T(x, y)`` with ``y`` in rows ``16b`` to ``16b+15``
and ``x`` in ``256s`` to ``256s+255``. The reference pixel at offset
``(dx, dy)`` is ``R(clampx(x+dx), clampy(y+dy))``, with ``dx`` from -2 to 2
and ``dy`` from -1 to 1. The 15 offsets are numbered ``o = 5(dy+1) + dx + 2``.

The sums are exact unsigned integers of the widths in the following table.

======== ====== =============================
Sum      Bits   Definition
======== ====== =============================
St       24     sum of T
Stt      36     sum of T squared
Sr[o]    24     sum of R at offset o
Srr[o]   36     sum of R squared at offset o
Str[o]   36     sum of T times R at offset o
======== ====== =============================

The products are formed as ``T * R = ((T + R)^2 - T^2 - R^2) / 2``, because a
13-bit square costs about half of a 12x12 product in a library without a
full-adder cell. Each bank therefore keeps, in place of ``Str[o]``, the 38-bit
sum ``Sq[o]`` of ``(T + R)^2``, and the peak fitter forms ``Str[o] = (Sq[o] -
Srr[o] - Stt) / 2``, which is exact. Squares of reference pixels are formed
once per pixel and shared between offsets. ``Sr`` and ``Srr`` for the five values of ``dx`` come from one row
sum per ``dy`` with corrections for the columns that each offset moves across
the segment's edges. The four segments' accumulator banks form a ring that
advances at every segment boundary, so only one bank is added to at a time.
At the last step of a segment in the band's last row the finished bank is
copied into the peak fitter's holding register and restarts from zero.

4 Peak fitter
=============

The fitter reduces each bank within 64 cycles, before the next segment's bank
arrives, and delivers all four offsets of a band within 450 cycles of the
band's last accumulation. The correlator finishes band ``k`` during line
``16k+16`` and the resampler starts row ``16k+16`` at line ``16k+19``, which
sets that bound.

4.1 Scores
----------

For every offset ``o``::

    cov[o] = 4096 * Str[o] - St * Sr[o]        (signed, 49 bits)
    var[o] = 4096 * Srr[o] - Sr[o]^2           (48 bits)
    vt     = 4096 * Stt - St^2                 (48 bits)

An offset is valid when ``var[o] > 0``. If ``vt`` is zero or no offset is
valid, the segment keeps its measured offset.

The scores are compared in a block floating-point format, with one exponent
for the 15 covariances and one for the 15 variances::

    ec   = max(0, bitlength(max |cov[o]|) - 15)
    c[o] = sign(cov[o]) * (|cov[o]| >> ec)
    ev   = max(0, bitlength(max var[o]) - 15)
    v[o] = ceil(var[o] / 2^ev)
    a[o] = c[o] * |c[o]|

The ceiling keeps every valid offset's ``v`` at 1 or more. Offset ``p``
scores higher than offset ``q`` when ``a[p] * v[q] > a[q] * v[p]``, which
compares the signed squared correlation coefficients without a division.

4.2 Winner and tie-break
------------------------

Valid offsets are visited in the following order of ``(dx, dy)``, nearest to
zero first, and a later offset replaces the winner only with a strictly
higher score. Ties therefore go to the offset nearer zero::

    (0,0) (0,-1) (0,1) (-1,0) (1,0) (-1,-1) (1,-1) (-1,1)
    (1,1) (-2,0) (2,0) (-2,-1) (2,-1) (-2,1) (2,1)

Offsets with zero reference variance take no part, because their score would
tie with every other.

4.3 Sub-pixel fit
-----------------

Each axis is fitted with a parabola through three in-range offsets on that
axis, at the winner's other coordinate. Across, the centre is ``xc =
clamp(dxw, -1, 1)`` and the points are ``xc-1``, ``xc`` and ``xc+1``. Down,
the points are ``dy = -1, 0, 1``. A winner on the edge of the search range is
fitted through its two inner neighbours, so its fraction can point back into
the range. With points ``m``, ``z`` and ``p`` (centre minus one, centre,
centre plus one) and ``e`` the winner's distance from the centre::

    Am  = a[m] * v[z] * v[p]
    Az  = a[z] * v[m] * v[p]
    Ap  = a[p] * v[m] * v[z]
    Den = Am - 2 * Az + Ap
    D   = -Den
    f   = clamp(floor((32 * (Ap - Am) + D) / (2 * D)) - 32 * e, -16, 16)

This is the parabola's vertex relative to the winner in 1/32 pixel, rounded
half up and clamped to plus or minus one half. Note that a parabola through
an edge winner and its two inner neighbours peaks beyond the edge when the
scores fall steeply inward, so an exact shift of one row can measure up to
half a line more (for example -39/32 for a shift of -1 row). This is the
accepted cost of giving edge winners a fraction at all. The fraction is 0 when
``Den >= 0`` (no maximum) or when one of the three points has zero variance.

The measured offset is ``ox = 32 * dxw + fx`` (-80 to 80) and ``oy = 32 *
dyw + fy`` (-48 to 48) in 1/32 pixel.

4.4 Offset buffers
------------------

Measured offsets are double-buffered. The resampler copies all four measured
offsets to its active set at its first step of a row ``y`` with ``y mod 16 =
0`` and ``y > 0``, so an offset measured in band ``k`` applies from the first
resampled row of band ``k+1``. A swath start clears both sets and cancels any
fit in progress, so band 0 is resampled with offset zero and a segment that
never gives a valid fit in a swath uses zero throughout it.

5 Resampler
===========

The resampler interpolates the reference with Keys' cubic kernel
(``a = -0.5``) at 32 phases. The coefficient of phase ``p`` and tap ``t`` is
the kernel at distances ``1+u``, ``u``, ``1-u`` and ``2-u`` (``u = p/32``),
scaled by 1024 and rounded half up. Rounding leaves some phases one off 1024
in sum, and the difference is added to the larger centre tap (tap 1 below
phase 16, tap 2 from it). The table is generated by ``model/keys.py`` and
written into the RTL by ``model/gen_coefficients.py``.

For test pixel ``x`` of row ``y`` in segment ``s`` with active offset
``(ox, oy)``, let ``ix = floor(ox / 32)``, ``px = ox mod 32``, ``iy =
floor(oy / 32)`` and ``py = oy mod 32``::

    v(c)  = sum over t of q[py][t] * R(c, clampy(y + iy - 1 + t))
    acc   = sum over t of q[px][t] * v(clampx(x + ix - 1 + t))
    S     = min(4095, max(0, (acc + 2^19) >> 20))

The vertical pass forms 7 columns from 4 of the 7 window rows (28 taps), and
the horizontal pass forms 4 pixels from them (16 taps). The sum keeps all 20
fractional bits and is rounded once, half up, then saturated. No filtered
value is reused across words, so a segment boundary needs no special case.

6 Thresholder
=============

The difference is ``D = T - S``, 13 bits signed. For each active segment and
band the thresholder sums ``|D|`` over the band's 4096 pixels. The limits of
band ``b >= 1`` use the previous band's sum::

    MAD   = SAD[b-1] >> 12
    limit = min(4095, max(floor, (MAD * gain) >> 4))

with an 8-bit unsigned gain in Q4.4. Band 0 uses the floors alone. A pixel
inside the care area is a bright defect when ``D`` exceeds the bright limit
and a dark defect when ``-D`` exceeds the dark limit. The sums of a segment
are complete about 190 cycles before that segment's first word of the next
band reaches the thresholder.

7 Packer
========

The packer writes one record for each word with at least one defect, applies
the band cap, and keeps the 16-entry flip-flop FIFO, the end-of-swath record
and its pending register. The rules where requests meet are given in the
interface specification, section 6. After the swath's end is signalled, the
packer waits 24 cycles, enough for every step in flight to reach it, before
the end-of-swath record competes for the FIFO. After a protocol error or an
early start the records arriving in that wait are discarded without being
counted.

8 Latency
=========

The fixed latencies are counted from the rising edge that samples reference
word ``min(j+1, 255)`` of row ``y + 3`` at the pins, because the record of
test word ``(y, j)`` depends on it. The stages are listed in the following
table.

=================================== ======= =========
Stage                               Cycles  Edge
=================================== ======= =========
Input register                      1       1
SRAM read register and alignment    1       2
Window register                     1       3
Row and column select               1       4
Vertical pass                       3       7
Horizontal pass                     3       10
Rounding and saturation             1       11
Threshold                           2       13
Record build                        1       14
FIFO                                1       15
Output register                     1       16
=================================== ======= =========

The bound is 17 edges, one cycle in reserve. At full rate the reference
word arrives one cycle after the test word three lines later, which leaves
19 cycles of the 20. At half rate (valid on alternate cycles) it arrives two
cycles later and leaves 18. Every register that the layout adds on this path
comes out of the reserve.

The peak fitter's bound is 450 cycles from the last accumulation of a band to
the fourth offset (section 4).

9 Clocks, reset and modes
=========================

There is one clock. The timing modes are listed in the following table.

======= ========== ============ =========== ============================================
Mode    scan_en    scan_mode    Period      Port budgets
======= ========== ============ =========== ============================================
func    0          0            6.25 ns     inputs 2.8 ns, defect outputs 3.1 ns, min 0
shift   1          1            40 ns       scan ports 10 ns
======= ========== ============ =========== ============================================

Setup uncertainty is 0.19 ns and hold uncertainty 0.05 ns in both modes.
Port budgets count from the mean clock arrival at the registers. Cells and
nets are derated by 5% early and late.

The SRAMs' access time is 5.26 to 5.5 ns at the slow corner, which leaves
about 0.3 ns of the 6.25 ns cycle after uncertainty, derate and setup. Every
SRAM output is therefore captured by a register at its pins with no logic
between, and the SRAM clock pins are fed about 0.3 ns ahead of the capture
registers. The input side (address, enable and write data) gives up the
same time. A lead of 0.5 ns was planned first, but routed layouts measured
up to 0.81 ns, which put the SRAM input paths among the worst setup paths,
so the target is 0.3 ns.

The clock tree of the release layout gives the insertion delays in the
following table. They were measured with ``make clock-figures`` in the
functional mode at the slow and the fast corner, each in a session of its
own with the parasitics of the hand-off views, on the layout of release
1.3 (run record "Release 1.3"). The latency of a clock pin is taken midway
between its early and its late arrival, as sign-off takes it, and is given
as minimum, mean and maximum. Port registers capture the stream inputs and
``defect_ready`` or drive the defect outputs.

========================== ====== ===================== ========= ===================== =========
Clock pins                 Pins   Slow latency (ns)     Slow skew Fast latency (ns)     Fast skew
========================== ====== ===================== ========= ===================== =========
SRAM clocks (``A_CLK``)    11     1.743, 1.846, 1.957   0.215     0.809, 0.842, 0.881   0.072
Port registers             178    2.096, 2.152, 2.315   0.220     0.924, 0.965, 1.031   0.107
Other registers            20,962 2.060, 2.134, 2.479   0.420     0.920, 0.978, 1.108   0.188
SRAM read capture          528    2.118, 2.191, 2.244   0.126     0.943, 0.992, 1.030   0.088
Delayed by the ECO         154    2.186, 2.300, 2.479   0.293     0.989, 1.035, 1.108   0.119
Not delayed by the ECO     20,986 2.060, 2.133, 2.423   0.363     0.920, 0.978, 1.095   0.176
All registers              21,140 2.060, 2.134, 2.479   0.420     0.920, 0.978, 1.108   0.188
========================== ====== ===================== ========= ===================== =========

The SRAM clock pins lead the mean register by 0.288 ns at the slow corner,
against the designed advance of 0.3 ns (``sram_clock_advance`` in the
layout settings), and the read capture registers by 0.345 ns. At the fast
corner the lead is 0.136 ns, because the SRAM taps are fitted at the slow
corner and every delay shrinks.

The synchronized reset reaches the last of its 1,682 reset pins 5.038 ns
after the clock edge at ``clk`` at the slow corner (2.275 ns at the fast
corner). Sign-off's timing gives at least 2.958 ns of recovery slack to
any pin of the tree. The second synchronizer stage is clocked at 2.202 ns
(2.311 ns late), so 2.73 ns pass from its clock pin to the last reset pin:
0.38 ns in the stage itself, which drives only the scan bypass
multiplexer and a buffer for its scan successor beside it (0.013 pF), and
2.36 ns through that multiplexer and the planned reset tree of six buffer
levels. The stage, the multiplexer, that buffer and the tree's root are
locked where placement legalized them. In release 1.1 the stage drove its
scan successor across the block itself (0.146 pF, 0.95 ns) and the last
pin was reached at 5.610 ns, and on release 1.2 at 5.295 ns. The tree's
placement follows the layout's registers. ``rst_n`` reaches its three
loads (both synchronizer stages and the scan bypass multiplexer) by
3.403 ns (1.519 ns at the fast corner) through seven repeaters, the first
at the pin. Its input delay counts from the mean clock arrival, so
about 1.2 ns of this is wire and buffers from the pin, against the bound of
6 ns.

Sign-off reports as clock skew the spread between the earliest and the
latest register clock pin, each latency taken midway as above, at the mode
and corner where it is largest. It leaves out the SRAM clock pins and the
clock gates, so the designed SRAM advance is not part of it. On the
release 1.3 layout the registers spread by 0.420 ns in the views'
parasitics (sign-off: 0.430 ns), against 0.404 ns on release 1.2
(sign-off: 0.402 ns), 0.393 ns on release 1.1 (sign-off: 0.408 ns), 1.228 ns on release 1.0, 0.658 ns
on the layout of commit ``2db8a73`` and 0.999 ns on the closing layout of
commit ``485c590``. In release 1.0 the latest pins were read capture
registers of ``reference_slot[5]`` (up to 3.216 ns), whose gated branch
had been built as four levels of small inverters across the SRAM stack.
In release 1.1 every read gate stands beside its capture band, and the read
capture registers lie within 0.143 ns of each other and inside the spread
of the other registers (0.126 ns on release 1.3). The ECO delays the clock
of 154 registers through one or two buffers to give their logic more time
(58 on release 1.2, 128 on release 1.1). The port registers lie within
0.220 ns of each other at the slow corner.

Clock gating is in two levels. Unit gates cut the clock of a unit or of a
correlator segment bank that has no work. Below them, every pipeline and state
register has a valid-qualified enable that synthesis turns into leaf gates.
The ``clock_gate`` wrapper instantiates ``sg13g2_slgcp_1`` with ``scan_en``
as its test enable. At least 95% of flip-flops sit behind a gate.

A data input that changes costs a scan flip-flop about as much energy as a
clock edge, so the gates are backed by the following rules at full load.

- Copies of a select, a row or a coefficient set, which change at line,
  segment or band edges, load only when the new value differs from the
  first copy (line buffer selects, resampler row and coefficients).
- Registers that load once per segment or band read their data through an
  AND with their load condition, so their inputs stay still in between:
  ring position 3 and the peak fitter's holding registers read the head
  bank through one such AND, opened by a rotation or ``bank_valid``, and
  the correlator's outer squares take their operands through the
  ``operand_hold`` wrapper, opened at edge steps.
- The resampler's step and result alignment waits in slots that are
  written once and read once, not in a register per stage.

Outside scan, the unit clocks are off over the stretches in the following
table, counted in rising edges of ``clk``. The drain takes 800 cycles
(interface section 4.4) and a band's fit at most 450 (section 4), and the
fitter is allowed 50 cycles more for the correlator's pipeline ahead of it.
A bank is handed to the fitter in lines 16, 32 and so on of a swath.

=============================== ================================================
Unit clocks                     Off
=============================== ================================================
Every unit clock                From the fifth edge after ``rst_n`` rises to the
                                first valid word, and from 1,250 cycles after
                                the last valid word to the next one
Peak fitter                     Also inside a swath, from 500 cycles after a
                                swath start or after the last word of a line
                                that hands a bank over, until the next of these
=============================== ================================================

The unit clocks of the table are those of the peak fitter, the line
buffers, the resampler, the thresholder, and the correlator's head bank and
ring banks 1 to 3.

Scan is full scan in 16 chains, stitched after placement by location.
``scan_out`` is tied low in the RTL. In the layout each chain reaches its
pin through an AND gate with ``scan_mode``, placed beside the chain's last
flip-flop, and a buffer at the pin, so the pin stays low in functional operation as in the RTL and
the functional net of that flip-flop carries one gate input more. The
chains end on registers without reset. The gate was chosen over ending each
chain on a reset register because it keeps the pin's value independent of
which register ends a chain and leaves the location order of the chains
as it is.

10 Floorplan and power plan
===========================

10.1 Outline
------------

The outline is a rectangle of about 2:1 with the long edge to the south,
because every stream and defect pin sits on the south edge against the
receiver. It was sized at 63% starting utilization from the netlist at the
RTL freeze and is held fixed since (section 11). Signals use Metal1 to Metal5. The block grid uses Metal5 and
TopMetal1, with the supply pins on TopMetal1, and TopMetal2 is left to the
chip.

10.2 SRAM placement
-------------------

Each ``RM_IHPSG13_1P_256x48_c2_bm_bist`` is 596.48 um by 118.78 um with all
signal pins on Metal2 along one long edge and supply pins on Metal4. Metal5
is the only signal layer over the SRAMs and runs east to west, so the SRAMs
keep their own pin access (R0 and MX). They are stacked in facing pairs, each
pair's pins on one shared channel of 100 um that opens east and west. A
pair with its channel is ``2 * 118.78 + 100 = 337.6 um`` tall.

The seven reference SRAMs form one stack at the north centre, three pairs and
a single SRAM whose pins face south into the open core, about 600 um by
1,130 um. The rows that the correlator needs are selected beside the stack
and sent west to the correlator, and the rows that the resampler needs are
sent east. The four test SRAMs form a second stack of two pairs at the
north-east, about 600 um by 680 um, above the thresholder and the packer,
which sit at the south-east corner by the defect pins. The input registers
and the write pipeline sit along the south edge, and the write buses enter
the channels from their ends. The read registers sit in the channels at the
SRAM pins.

Across a channel, each SRAM has a halo of 4 um and a band of four rows
along its pin edge that holds its read capture registers and the cells
that drive its inputs. Three free rows beside each band take the logic and
clock tree cells around it, and the middle of the channel, about 40 um, is
kept free of cells for the routes into the pins. Each SRAM with its halo is
blocked to placement. An MX SRAM and the R0 SRAM below it stand back to
back 2.18 um apart: the kit asks 1.8 um between NWells of different nets
(``NW.b1``), the array's NWell ends on the back edge, and the SRAM height
of 31 rows and 1.60 um leaves 2.18 um as the least gap on the row grid.

10.3 Power grid
---------------

The grid uses Metal5 stripes running east to west and TopMetal1 stripes
running north to south, fed at the TopMetal1 supply pins. Over the SRAMs the
Metal5 stripes cross the macros' Metal4 supply pins and are joined to them.
The static IR-drop limit is 3% per rail.

11 Size
=======

The statement of work planned about 105,000 cells and the plan 125,000. The
first synthesis at full size gave 162,735 cells, because the constraints'
reset bound kept register enables as multiplexers. Once synthesis read the
constraints without that bound, and the correlator handed its squares sums
to the peak fitter, the same function came to 130,320 cells. That count,
below the 135,000 at which the microarchitecture would have to be made
cheaper, is the planned size from here on. It is given by unit in the
following table (slow corner, leaf clock gates inferred, registers kept by
name).

======================= ======== ================
Unit                    Cells    Area (um2)
======================= ======== ================
``u_correlator``        60,153   968,447
``u_resampler``         36,246   434,819
``u_peak_fitter``       18,146   386,239
``u_line_buffers``      8,691    174,620
``u_defect_packer``     3,212    84,921
``u_thresholder``       2,827    44,984
``u_config_regs``       561      23,085
``u_stream_input``      286      9,275
top and ``reset_sync``  198      1,675
Total                   130,320  2,128,064
======================= ======== ================

The RTL of release 1.3 synthesizes to 133,085 cells and 2,164,566 um2
(release 1.2: 132,929 cells, release 1.1: 131,652), among them 60,585 in
the correlator and 37,401 in the resampler, with leaf clock gates of up to 32 registers
(about five before), and about 1,500 AND gates of the head bank's
isolation at the top level.

The eleven SRAMs add 779,349 um2. At 63% starting utilization the core is
``(2,128,064 + 779,349) / 0.63 = 4.61 mm2``, laid out as 3,038.4 um by
1,519.6 um (2:1).

The outline was frozen with the RTL. The netlist at the freeze had 131,132
cells of 2,167,840 um2, which gives ``(2,167,840 + 779,349) / 0.63 = 4.678
mm2`` and, at 2:1, 3,058.8 um by 1,529.4 um. Rounded up to whole sites
(0.48 um) and rows (3.78 um), the core is 3,059.04 um by 1,530.90 um. The
margin to the die edge is 12.00 um east and west and 15.12 um north and
south (whole sites and rows above 12 um), so the die is 3,083.04 um by
1,561.14 um, or 4,813,057 um2 against the limit of 4,814,000 um2. The
floorplan script states these figures, and the floorplan check holds the
layout to them, so a later netlist keeps the outline. The SRAM stacks use 100 um pin channels in place of the
80 um first planned, because the trial global route overflowed less with
them (the run records give the figures).
