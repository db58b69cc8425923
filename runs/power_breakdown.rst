.. ============================================================================
.. power_breakdown.rst  Full-load power of release 1.1, by cause
.. ============================================================================

Full-load power of release 1.1 by cause
=======================================

Release 1.1 draws 282.5 mW of standard-cell power at full load
(``make power``, typical corner). This record splits that figure into the
parts that a fix can act on: registers that load the value they already
hold, glitches in the arithmetic arrays, buffers that the layout adds, and
the clock network.

The layout is that of release 1.1 (commit ``97bfc45``), rebuilt at commit
``c3a7def`` on this machine with the committed scripts. The rebuild gave the
same final DEF (MD5 ``c2bdc1a1``) and the same three figures as the
release: 9.361, 103.140 and 282.505 mW. The breakdown reads the activity of
that ``make power`` run and was written with ``make power-breakdown``
(``checks/power_breakdown.py``), which fails when its cells do not add up to
the power figures within 0.5%; here they agree within 0.01%. For the
glitch ratios the same netlist was also simulated without delays (the
simulation rule of ``make power`` with ``POWER_DELAYS=none``, run on its
own).

1 Totals
--------

OpenSTA's groups give the following split of the 282.5 mW.

=============== ======== =========================================================
Part            mW       Content
=============== ======== =========================================================
Registers       126.2    108.7 mW internal power of the flip-flops, the rest their output nets
Combinational   111.4    67.4 mW in the correlator's logic, 21.2 mW in the resampler's
Clock network   44.9     7.6 mW in 2,460 clock gates, 37.4 mW in 7,724 tree cells
=============== ======== =========================================================

2 Registers
-----------

Of the 8,799 clock edges per cycle at the flip-flops, 5,263 (59.8%) load
the value that the flip-flop already holds. Data registers that load random
pixels show about 49% of such loads, which no gate can remove. The groups
in the following table load almost only the value they hold, or hold still
while their data inputs move.

================================== ====== ======= ========== ===========
Group                              Flops  mW      Edges per  Same value
                                                  flop       share
================================== ====== ======= ========== ===========
``u_line_buffers.stage_source``    224    1.444   0.987      99.9%
``u_resampler.row_stage``          112    0.686   0.942      99.9%
Resampler coefficient copies       385    2.147   0.942      99.4%
Line buffer select copies          116    0.836   0.987      99.2%
``u_correlator.ring.ring_3``       1,515  4.023   0.015      -
``u_peak_fitter.hold_*``           1,455  3.676   0.001      -
``u_correlator.outer_square``      144    1.183   0.029      -
``u_correlator.square_pixel``      288    3.493   0.942      48.8%
================================== ====== ======= ========== ===========

The first four groups are copies of a select, a row or a coefficient set
that changes at line or segment edges only, yet load in every cycle.
``ring_3`` and the fitter's ``hold_*`` registers load once per segment or
band, but their data inputs follow the correlator's head bank, which
changes in every cycle, and a data input change costs a scan flip-flop
about 20 fJ, as much as a clock edge. The outer squares are computed in
every cycle and loaded at two words of 64. ``square_pixel`` is a second
copy of ``reference_pixel`` that the squarers read.

The head bank itself is the largest group (1,515 flip-flops, 18.1 mW). It
loads on 94% of cycles, and 62% of those loads keep the bit, mostly in the
upper bits of its 77 sums. Its 18.1 mW is twice its 8.5 mW without delays:
the carry chains of the accumulators glitch at its data inputs. The line
buffer window (1,008 flip-flops, 14.2 mW) and the correlator's operand and
pair registers load new pixels in every cycle.

3 Glitches
----------

The following table gives the toggles of the logic cells' outputs against
those of the flip-flops that feed them, with the layout's delays and
without.

======================= ======= ============== ================== =========
Block                   Logic   Toggles per    Ratio to register  Delayed /
                        mW      cycle          toggles            zero delay
======================= ======= ============== ================== =========
Correlator, own logic   57.5    29,253         20.8               1.89
Correlator, ring        9.9     5,334          9.4                1.49
Resampler               21.2    10,503         15.1               1.53
======================= ======= ============== ================== =========

The flip-flop outputs toggle equally often with and without delays. Nearly
half of the correlator's logic toggles are glitches, most of them in the 60
squarers of 13 bits and the sums behind them.

4 Buffers of the layout
-----------------------

The layout adds 23,996 buffers and inverters (203,245 um2, 55.9 mW), listed
by the step that added them in the following table.

=============================== ====== ========= =======
Reason                          Cells  Area um2  mW
=============================== ====== ========= =======
Clock tree                      7,569  81,753    36.664
Setup repair                    9,239  63,499    13.788
Design rules: fanout            2,526  18,759    3.081
Design rules: slew, load        2,494  18,581    1.035
Hold repair                     1,350  11,012    0.285
Ports, reset tree, ECO, other   818    9,641     1.054
=============================== ====== ========= =======

Traced up through buffers and inverters, the 23,996 cells hang from 8,411
nets. ``scan_en`` carries 4,387 of them (no power in functional mode), the
reset tree 329 and the clock trees the most of the rest, while no data net
carries more than 74. Setup repair is thus spread thinly over the data
paths rather than held by a few long or heavily loaded nets.

5 Clock network
---------------

The clock gates take 7.6 mW and the tree cells 37.4 mW; the nets that
drive the clock pins of the flip-flops take 11.8 mW of the latter. The
following table splits the tree cells by the number of clock gates ahead
of them.

======================================== ====== =======
Tree cells                               Cells  mW
======================================== ====== =======
Trunk, ahead of every gate (15 levels)   298    6.9
Behind one gate                          4,068  23.2
Behind two gates                         3,358  7.3
======================================== ====== =======

Synthesis gives each enable of five registers on average a gate of its own
(2,424 of the 2,460 gates clock eight registers or fewer), and the tree
builder puts a pair of inverters behind nearly every one of them: 2,323
gates have exactly two tree cells behind them. The unit gates of the
resampler (322 tree cells), the correlator's head bank (243) and the line
buffer window (166) lie ahead of the largest trees.

6 Causes
--------

The breakdown points to the following causes, in the order of the power
at stake:

- glitches in the correlator's squarers and accumulators, which reach the
  data inputs of the head bank and the pair sums;
- the clock tree cells, of which about 4,600 are leaf inverters behind
  gates that clock five registers;
- setup repair buffers spread over the data paths;
- data inputs of registers that load once per segment or band, but follow
  the head bank in every cycle;
- copies of selects, rows and coefficients that load in every cycle, and a
  second copy of the reference pixels.
