.. ============================================================================
.. reset_tree.rst  Planned reset tree and local tie cells
.. ============================================================================

Planned reset tree and local tie cells
======================================

Synthesis buffers every net of high fanout, the synchronized reset and the
tie nets among them, as chains of small buffers. On the netlist of the
guarded RTL the synchronized reset left the bypass multiplexer through 263
buffers in 16 levels to its 1,548 reset pins, and the tie-high cell reached
the 19,768 ``RESET_B`` pins of the flip-flops without reset, and some SRAM
pins, through 3,536 buffers in 25 levels. The router's crosstalk cures then
added chains of their own on the reset nets.

1 Before
--------

With the synthesis chain the recovery slack of the synchronized reset
moved by more than a nanosecond from stage to stage and from netlist to
netlist. The first layout of the guarded RTL (old scripts) gave the
following figures at the slow corner in the flow's own timing.

======================== ==================
Stage                    Worst recovery (ns)
======================== ==================
Detailed placement       -1.28
Clock tree               about -3.8
Global route             met after repair
======================== ==================

Sign-off on that layout gave recovery slack of +1.92 ns (slow) and +4.18 ns
(fast), and removal slack of +1.01 ns (slow) and +0.43 ns (fast), after
the ECO had rebuilt the chain.

2 Design
--------

The tree is built in the detailed placement stage, after the scan chains
are stitched and before any design-rule or timing repair, from the leaves
up.

- The synthesis buffers below the bypass multiplexer are removed.
- Both synchronizer stages and the multiplexer stand at the mean position
  of the reset pins (about 2,455 um, 745 um, east of the reference stack),
  because most reset registers belong to the resampler, thresholder and
  packer.
- Leaves: groups of at most 8 reset pins within 150 um of half-perimeter,
  each within one neighbourhood (the open core or one SRAM capture band),
  driven by ``sg13g2_buf_4`` (239 to 241 leaves).
- Branches: groups of at most 4 buffers of the level below, split across
  the longer side of their box, driven by ``sg13g2_buf_8`` at levels 1
  and 2 and ``sg13g2_buf_16`` at level 3 (60, 15 and 4 buffers).
- Root: one ``sg13g2_buf_16`` beside the multiplexer drives the 4 buffers
  of level 3, which reach the loads west of the reference stack, between
  the stacks and east of the test stack over the open core below them.
- Levels 2 and up and the reset pin's repeaters are routed at double
  spacing. Every tree cell and net is held against repair.
- The reset pin reaches the synchronizer through ``sg13g2_buf_8``
  repeaters every 400 um on the straight way (6 repeaters), routed at
  double spacing and held against repair.

The final stage writes the tree's figures (``reports/reset_tree.rpt``).
The following table gives them on the layout of variant B, at the slow
corner from the flow's extraction.

====== ================ ======== ======== ========== ========== ===========
Level  Cell             Buffers  Fanout   Wire (um)  Slew (ns)  Arrival (ns)
====== ================ ======== ======== ========== ========== ===========
0      ``buf_4``        239      8        1,039      0.271      4.574
1      ``buf_8``        60       4        1,294      0.166      4.290
2      ``buf_8``        15       4        2,018      0.391      4.042
3      ``buf_16``       4        4        2,956      0.277      3.657
4      ``buf_16``       1        4        3,382      0.379      3.276
====== ================ ======== ======== ========== ========== ===========

3 After
-------

The flow's figures of the tree on three layouts of different netlists and
placements (variants B and G, and the closing layout) are given in the
following table, from the final stage's report. Recovery moved by
0.23 ns between B and G and by 1.05 ns to the closing layout, whose
synchronizer is clocked about 0.3 ns later. Every figure stays above 2 ns
of recovery slack.

=============================== ========== ========== ========== ==========
Layout                          Recovery   Removal    Recovery   Removal
                                slow (ns)  slow (ns)  fast (ns)  fast (ns)
=============================== ========== ========== ========== ==========
Variant B                       3.361      0.766      4.848      0.353
Variant G                       3.134      0.815      4.723      0.382
Closing layout                  2.315      2.243      4.598      0.827
=============================== ========== ========== ========== ==========

Sign-off on the closing layout (run record "Closing sign-off run") gives
the following figures against those of the first layout of the guarded
RTL with the synthesis chain.

=============================== ==================== ====================
Item                            Synthesis chain      Planned tree
=============================== ==================== ====================
Recovery, slow                  +1.892 ns            +2.115 ns
Recovery, fast                  +4.183 ns            +4.329 ns
Removal, slow                   +1.010 ns            +2.227 ns
Removal, fast                   +0.429 ns            +0.826 ns
Buffers on the reset            263 in 16 levels     326 in 5 levels
=============================== ==================== ====================

The worst recovery check at sign-off is now the reset pin's path to the
second synchronizer stage, under its 6 ns bound. At detailed placement the
worst recovery went from -1.28 ns to +2.29 ns on the same netlist.

Sign-off on variant B found the tree met and the reset pin's path to the
second synchronizer stage missed by 0.26 ns. There the router's crosstalk
cures had cut the last repeater's net and hung the synchronizer behind 16
buffers of their own, because the cures do not respect the hold on the
net. The cures are now off for every layout session.

4 Tie cells
-----------

The tie trees are removed in the same stage, and each group of at most 8
tied pins within 100 um, in one neighbourhood, gets its own tie cell at the
group's centre. On variant B the groups had been formed without regard to
the SRAMs, and the longest tie net, which joined capture registers inside
an SRAM channel with registers below the SRAM, was routed round the SRAM
for 1,565 um. With the groups kept within one neighbourhood the longest
group spans 100 um at placement. The repair of the router later merges
and moves some tie cells (it removed 115 and added 39 on one layout).

======================== =========== ================== ===================
Layout                   Tie nets    Largest fanout     Longest net (um)
======================== =========== ================== ===================
Synthesis trees          2 cells     3,851 buffers      not measured
Variant B                4,390       8                  1,565
Closing layout           4,352       8                  1,626
======================== =========== ================== ===================

The longest tie nets of the closing layout still run round an SRAM. The
groups now stay within one neighbourhood, but a tie cell whose group lies
in an SRAM's capture band is not a member of the band's exclusive region,
so legalizing pushes it out of the band, to the far side of the SRAM
(``tie_2662``: eight read capture registers in a channel, the tie cell
200 um below them, 1,626 um of wire). 873 of the 4,352 tie nets are longer
than 200 um. The fix, making each new tie cell and leaf buffer a member of
the band that its group lies in, was written but not run before the
closing layout, and is not part of the flow.

5 Open
------

- Tie cells in capture bands are pushed out of their band (section 4),
  so 873 tie nets are longer than 200 um and the longest is 1,626 um.
- The router warns of crosstalk on the longest tree nets (level 3 and the
  reset pin's repeater nets, estimated at 0.65 to 0.77 of the supply at
  placement, before the cures were turned off). The nets are routed at
  double spacing, but no noise analysis was run on the routed layout, and
  sign-off does not check crosstalk.
- The flow reads removal at three thresholder reset pins 0.28 to 0.49 ns
  better than sign-off on variant B (``timing_agreement.rst``).
