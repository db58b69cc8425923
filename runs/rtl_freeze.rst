.. ============================================================================
.. rtl_freeze.rst  RTL freeze of the d2d macro
.. ============================================================================

RTL freeze
==========

The RTL is frozen at commit ``8d11a72``. From there on a change to ``rtl/``
needs a reason from a report, a review finding or a failing test, given in
its commit message.

The first freeze, at ``93398a3``, followed the first layout pass. After it
the peak fitter's slot-ready read was guarded against the read pointer's
unused fourth code, and ``reduction_start`` was declared ahead of its first
read. The guard did not change sign-off's register match, which still
reported five peak fitter registers. The new freeze answers that finding
and the thresholder paths that failed setup in the closing sign-off run
(run record "Closing sign-off run").

1 Changes
---------

The closing sign-off run missed setup at four endpoints, by 0.050 ns in
all. The following table lists them, and the limit registers' worst
endpoint, with the slack that the run read at the slow corner.

================================================================ ====================== ==========
Endpoint                                                         Startpoint             Slack (ns)
================================================================ ====================== ==========
``u_thresholder.band_sum[43]``                                   ``stage_absolute[24]`` -0.034
``u_thresholder.band_sum[20]``                                   ``stage_absolute[24]`` -0.011
``u_line_buffers.reference_slot[2].reference_ram.read_data[31]`` SRAM read data         -0.003
``u_line_buffers.reference_slot[2].reference_ram.read_data[27]`` SRAM read data         -0.001
``u_thresholder.limit_bright[13]``                               ``operand_gain[3]``    +0.059
================================================================ ====================== ==========

The RTL changes of the freeze are listed in the following table.

======================== ====================================================
Change                   Reason
======================== ====================================================
Word sum registered      The four-lane sum of absolute differences and the
                         24-bit accumulate of ``band_sum`` shared one cycle.
                         The word sum is now registered (``sum_word``, with
                         ``sum_accumulate``, ``sum_band_end`` and
                         ``sum_segment``) and accumulated a cycle later. The
                         band end and the limit update follow a cycle later
                         to match.
Limit multiply split     The 12x8 multiply and the compare with the floor
                         left 0.059 ns. The MAD times each nibble of the
                         gain is now registered (``partial_low``,
                         ``partial_high``), their scaled and saturated sum a
                         cycle later (``limit_scaled``, ``limit_floor``),
                         and the compare with the floor writes the limit in
                         the third cycle (``product_valid``,
                         ``limit_valid`` and their segment and polarity
                         registers), so ``limit_bright`` and ``limit_dark``
                         are written two cycles later than before. A first
                         version that registered only the saturated product
                         (commit ``89f2480``) read -0.51 ns from
                         ``operand_gain`` to ``limit_scaled`` on one
                         placement, 42 cells deep.
Fitter point signs       ``point_negative`` is a packed word a line
                         (``logic [2:0] point_negative [2]``) in place of an
                         unpacked 1-bit ``[2][3]`` array.
======================== ====================================================

The register check of sign-off reads the RTL with its own reader, which
inferred a memory for the unpacked 1-bit array and folded the inner
dimension into a 3-bit word with element 0 at bit 2. It therefore named RTL
element ``[l][0]`` as ``[l][2]``, while the netlist keeps ``[l][k]``, and
found ``point_negative[*][0]`` and ``[*][2]`` different, together with
``operand_tag[6]`` of the multiplier, which reads them through
``term_negative``. In a packed word bit ``k`` has the same name in both.
The two SRAM read captures are not touched by this freeze.

2 Limit update ahead of the next band
-------------------------------------

The specification (section 6) allows about 190 cycles between the end of a
segment's sums and that segment's first word of the next band. At full rate
the first word follows the band end by 193 steps. With the new RTL the dark
limit is written seven cycles after the segment's last pixel is taken into
stage 1, three cycles later than before. No multicycle or false path covers
these registers. The only exceptions of the constraints are on ports: the
ports cut in each mode, ``scan_in`` in the functional mode and ``rst_n``.

The order is checked in simulation by ``tb/thresholder_limit_order.sv``,
which is bound into the thresholder. At every pixel taken into stage 1 it
requires that the bright and dark limits of that segment's last band end
are written and that ``band_zero`` is clear, and it fails any limit write
that follows no band end. It runs in the thresholder unit testbench and in
the top-level testbench as built by ``tb/run_bench.sh``. Sign-off's bench
does not list it, because sign-off's design check fails a bench that
reaches inside the design (item ``bench/inside`` at the ``bind``, in
``signoff run signoff/d2d.toml --only design``). The smallest margin seen
was 187 cycles in both testbenches at ``89f2480`` and 186 cycles in the
unit testbench at ``8d11a72``. The unit vectors gained a fourth swath
of two bands without gaps for this, because the random gaps of the other
swaths kept the unit margin at 190 cycles or more.

The check was seen to fail on two copies of the RTL made outside the
repository, in the unit testbench and in the top-level case ``workload``.
The following table gives the first failure of each.

============================================ ==========================================
Copy                                         First failure
============================================ ==========================================
Limit writes delayed by 200 cycles           ``row 16 word 0 taken before the limits of
                                             segment 0 were written``
Band end moved to the next band's first word the same message
============================================ ==========================================

3 Directed test
---------------

Coverage left one thresholder branch open, the saturation of the scaled
MAD in ``thresholder_limit``, which the closing run also left open. The
top-level case ``edges`` now gives segment 1 a bright gain of 0xFF and a
band 0 that is 280 darker than the reference. Its scaled MAD of 4446
saturates the bright limit of band 1 at 4095, where a 12-bit wrap would
give 350 and flag the six bright steps planted in band 1. The case's
generator requires both figures. A copy of the RTL without the saturation
fails ``edges`` at record 1726. The model test of a wrapping limit fails on
the old ``edges`` case and passes on the new one.

4 Results
---------

Every figure of this section comes from commit ``89f2480`` with the
testbench and case changes above. All 7 unit testbenches passed
(``tests/run_units.sh``, the thresholder's with 46,930 cycles), all 12 runs
of ``tb/run_bench.sh`` passed, and the 40 model tests passed (``python3 -m
pytest tests/model``). The following table compares sign-off's function
figures (``signoff run signoff/d2d.toml --only coverage,bench``) and the
synthesis of the flow run from this commit with the closing run.

=============== ========================= ========================
Item            Closing run (``485c590``) Freeze (``89f2480``)
=============== ========================= ========================
Bench           15 of 15, 640 Mpixel/s    15 of 15, 640 Mpixel/s
Line coverage   99.717% (1,410 of 1,414)  99.722% (1,434 of 1,438)
Branch coverage 98.305% (638 of 649)      98.473% (645 of 655)
Cells           130,774                   131,214
Registers       21,318                    21,367
=============== ========================= ========================

Before the ``edges`` change the same run gave 644 of 655 branches. The
cell counts leave out the 11 SRAMs. The thresholder went from 2,829 to
2,777 cells and from 44,739 to 45,784 um2 with its 49 new registers, and
the fitter's point search gained 27 cells. The other 465 are in units
whose RTL did not change (resampler +345, correlator +180, line buffers
-136, fitter store +77 and smaller changes), and their cause was not looked
into. Synthesis's estimate of the layout meets the clock by 0.03 ns, where
it missed it by 0.004 ns before.

The equivalence job of ``tools/equiv.mk`` found the synthesized netlist
equivalent to the RTL of this commit, with ``scan_en`` held low and
``scan_out`` left out as in every run of it. It took 84 s, 78 s of them in
the check. It was run by hand with the commands of the ``equiv`` recipe,
because ``make equiv`` would have started a new synthesis of that build
folder.

At ``8d11a72`` all 7 unit testbenches and all 12 runs of
``tb/run_bench.sh`` passed again. Synthesis of that commit, aiming 0.5 ns
inside the clock at high effort (commits ``54ed7a7`` and ``f03d991``), gave
131,663 cells and 21,411 registers, and its estimate of the layout missed
the tightened clock by 0.06 ns.

5 What was not run
------------------

- The layouts of this RTL are judged in the closing runs, not here.
- Sign-off's register check, so the fix of the point signs is not yet
  confirmed by it. Gate simulation, mutants and the whole sign-off were
  not run either.
- The equivalence of the routed netlist.
- The limit order check does not run in sign-off's bench. It also drops
  out of every run on a flattened netlist, such as the mutants' and the
  gate simulations', which holds no ``thresholder`` module.

6 Release 1.1
-------------

Release 1.1 (commit ``97bfc45``) changed only the layout scripts and their
settings, the bench and the records. ``rtl/`` and ``constraints/`` are as
at release 1.0 (``42cc755``), so the RTL is still that of ``8d11a72``, and
the clean rebuild of release 1.1 synthesized the same netlist (MD5
``a18dce8f``). The unit clock check added to the bench (block
specification, section 9) reads the RTL and does not change it.

7 Release 1.2
-------------

Release 1.2 changes the RTL to cut full-load power, at the causes that run
record "Full-load power of release 1.1 by cause" gives (sections 2 and 6).
No change alters a value at an output or at a register's use: a register
that now keeps its value in place of loading it again holds the same
value, and an input held at zero by an AND is read only while the AND is
open. The changes are listed in the following table.

======================== ==============================================================
Change                   Registers and reason
======================== ==============================================================
Select copies on change  ``line_buffers``: ``stage_first_left``,
                         ``stage_first_middle``, ``stage_last``, ``stage_source`` and
                         the test slot selects load only when the new value differs
                         from the first copy. They loaded the held value on 99% of
                         edges (section 2).
Row and coefficients     ``resampler``: ``row_stage`` loads when the row differs; the
                         coefficient copies load when the phase differs from the one
                         they hold (``vertical_phase``, ``horizontal_phase``, with a
                         flag each that reset clears).
Head bank behind an AND  ``correlator_ring``: ring position 3 and the bank outputs to
                         the peak fitter read ``head_held``, the head ANDed with a
                         rotation or ``bank_valid``. Their data inputs had followed the
                         head in every cycle (7.7 mW, section 2).
Outer operands held      ``correlator``: the operands of the six outer squares pass the
                         ``operand_hold`` wrapper, open at edge steps. An AND in the
                         same module was removed by synthesis, which reads the squares
                         only at edge steps; the wrapper keeps its border.
One reference copy       ``correlator``: ``square_pixel`` is gone, and the squares read
                         ``reference_pixel`` (3.5 mW).
Alignment in slots       ``resampler``: the word and test pixels wait in seven slots
                         and the result in three, each written once and read into an
                         output register at the edge that writes the slot again, seven
                         or three clocks later, in place of a register per stage (6.9
                         mW over the stages).
Slot reads held          ``resampler``: the slots are read through indices held to the
                         last slot (``step_read``, ``result_read``). The slot counters
                         never pass it, but a read past the end of an array is x in
                         simulation and any value in a netlist, and the equivalence
                         check of the first release 1.2 layout (``make equiv``) found
                         no relation between the output registers and ended
                         INCONCLUSIVE, 3,421 registers without a partner. With the
                         reads held the synthesized netlist was proved equal to the RTL
                         in 49 s.
======================== ==============================================================

The locked bench passed its 12 runs on the changed RTL, and the seven unit
benches passed. On the first release 1.2 layout (``18e012a``) sign-off's ``rtl`` and
``equiv`` checks passed (65 of 65 outputs and 19,964 of 21,401 registers'
next states proved equal to the RTL, the rest matched in 64 random runs of
20,000 cycles), the records stayed within three lines and 20 cycles with
one cycle in hand, and the peak fitter within 422 of 450 cycles (run
record "Release 1.2", sections 2 and 4). Sign-off's mutation check drew
the same five survivors as on release 1.1.

8 Release 1.3
-------------

Release 1.3 repairs three faults in how words are classified and rows
numbered at the stream input. Each was reproduced at the ports of ``d2d``
in RTL simulation, and each case below failed on the RTL of release 1.2
and passes on the repaired RTL (commit ``ca1da3b``). The changes are listed
in the following table.

======================== ==============================================================
Change                   Registers, rule and fault
======================== ==============================================================
First line of a swath    ``line_buffers``: ``swath_first`` is a line start with
                         ``swath_open`` in place of a line start on row 0. The drain
                         lines of a 16,384-row swath are numbered 0, 1 and 2 in 14
                         bits, so they were taken for the top of a new swath,
                         ``line_above`` was cleared and the records of the last three
                         rows were lost without being counted (interface
                         specification, sections 4.1, 4.4 and 6). The drain rows
                         still wrap, and every later unit reads them modulo 16,384,
                         which gives the right rows (16,381 to 16,383).
Swath start              ``stream_input``: ``start_word`` no longer needs
                         ``test_line_start``. A swath start without it was dropped,
                         so its swath had no end-of-swath record and the next swath
                         took its sequence bit. It now opens the swath and fails it
                         with LINE_FORMAT, and during a drain it ends the old swath
                         with EARLY_START first (sections 4.1, 4.3 and 4.4).
Configuration word       ``stream_input``: ``config_word`` covers every state but
                         SWATH, and ``config_write`` is held off after a protocol
                         error. In the abandoned state a configuration word with start
                         markers had opened a swath (section 4.2).
======================== ==============================================================

The tests are given in the following table. Each failed on the RTL of
release 1.2 and passes on the repaired RTL.

============================== =========================================================
Test                           Failure on the RTL of release 1.2
============================== =========================================================
``long_swath`` (testbench      one defect record (row 16,380) and accepted 1, in place of
``tb/long_swath_tb.sv``)       four records (rows 16,380 to 16,383) and accepted 4; the
                               16,368-row control passes on both
case ``start_rules``, run      every part: a start without ``line_start`` after reset, in
``protocol,start_rules``       idle and at 1, 350 and 700 edges into a drain, and
                               configuration words with start markers after an abandon
                               with ``ref_valid`` low and high; a control part of plain
                               configuration words passes on both
stream input unit vectors      the vectors of both rules
model tests                    the rules' tests fail with the model's old rules
============================== =========================================================

A copy of the repaired RTL with the write of an ignored configuration word
let through failed ``start_rules`` at record 129, where the next swath's
records show the care mask written, and failed the unit vectors too. Every
existing case regenerated byte-identical from the corrected model. The
sign-off bench holds its maximum of twelve runs, so ``start_rules`` runs in
one simulation after ``protocol``. The long swath cannot be held in the
case format and runs outside sign-off's bench, in ``tb/run_bench.sh`` and
``make ci``.

