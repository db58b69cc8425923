.. ============================================================================
.. closure_causes.rst  Setup closure at the causes, and the release layout
.. ============================================================================

Setup closure at the causes
===========================

The closing sign-off run of commit ``485c590`` missed setup by 0.034 ns at
the thresholder's band sums, and three physical attempts had not moved it
(run record "Setup closure trials with sign-off's extraction"). The flow's
worst paths moved by 0.3 to 1 ns with small script changes, so this round
fixed the causes in the logic, the synthesis target and the placement, and
judged each idea at placement and global route. The layout of commit
``6ea7cff`` (build R8 below) met setup at sign-off with 0.121 ns to spare.

1 Builds
--------

Every build ran the whole flow at five threads. Setup WNS is the flow's
own at the end of each stage (ns); overflow is the global route's, in
tracks. The first columns name what each build changed.

===== ================================================ ======== ======== ======== ======== ======== ========
Build Change                                           Placed   Tree     Global   Detailed ECO      Overflow
===== ================================================ ======== ======== ======== ======== ======== ========
R1    RTL of ``89f2480``, closing scripts              +0.006   -0.968   -0.512   -0.727   -0.599   56
R2    R1 with A, B, C and ties in bands                -0.513   -0.151   -2.439   n/r      n/r      2,831
R3    R2 with the split limit multiply and the         +0.141   +0.041   -0.692   -1.015   -0.522   105
      0.5 ns synthesis margin at high effort
R4    R3 with test stack back at 90 um, flow hold fix  -0.030   -0.936   -1.765   n/r      n/r      1,775
R5    R4 without C                                     -0.200   -2.114   -1.745   n/r      n/r      1,515
R6    R4 with register padding and the stamp fix       +0.052   -0.025   -1.746   -2.676   -0.928   45
R7    R6 without B                                     +0.268   -0.009   -0.385   -0.542   n/r      53
R8    R7 without C (release scripts)                   +0.151   -0.052   +0.176   +0.018   +0.029   58
R9    R8 with repair's tie cells joined to bands       +0.103   -0.367   +0.072   -0.276   +0.074   36
R10   R8 with ties kept from repair (60 um groups)     +0.218   -0.182   -0.108   -0.432   -0.018   25
      and port cells at their pins
R11   R10 with ties and reset leaves grouped after a   +0.109   -0.104   -0.008   -0.202   +0.112   62
      first legalizing (release scripts)
R12   R11 with groups split again after repair         +0.109   -0.200   -0.054   -0.320   +0.049   27
===== ================================================ ======== ======== ======== ======== ======== ========

A is the test stack 130 um from the east edge (was 90 um), B a placement
blockage of 60% density over the strip east of the test stack, and C the
read clock gates held in their capture bands. n/r marks a stage that was
not reached because the build was stopped.

The synthesis margin is what made the logic robust. With the new RTL and
the closing scripts (R1) the tree stage read -0.968 ns; with the margin
(R3) the same placement ideas read +0.041 ns. The margin costs 1.7% of
cells at medium effort; high effort gave fewer cells than medium with the
margin (131,663 on the RTL of ``8d11a72``).

2 East of the test stack
------------------------

On the closing layout the strip between the test stack and the east edge
(x above 2,985 um, north of y = 760 um) was placed at 81.3% of its area,
against about 72% in the open core. Its cells were the thresholder (37.6%
of the strip's area), the configuration registers (17.3%), the resampler
(12.6%), the line buffers' read path (6.4%), repair buffers (4.1%), reset
buffers (1.2%) and tie cells (0.9%). Legalizing moved 186 of the ECO's
skew buffers beyond 150 um on R3, and up to 300 um on the closing layout.

A blockage of 60% over the strip (B) emptied it to 12% instead of holding
it below 60%, and the cells it pushed out piled up at its foot and west of
the test stack: 131 to 161% of routing demand there and 1,775 tracks of
overflow on R4. The test stack moved 40 um west (A) narrowed the gap
between the stacks instead. Both were dropped. What was kept is two free
sites on the right of every scan flop through placement and the clock
tree (``register_padding``, about 78,000 um2), which the ECO's sessions
release. On R8 the ECO placed all 12 of its skew buffers within 50 um of
their registers (median 5.7 um, farthest 21.9 um), and on R9 121 of 122
(farthest 56.2 um). The strip still holds 78.5% of its area on R8, mostly
the resampler.

3 Read capture clock
--------------------

Holding each read clock gate in its capture band (C) placed it on the
channel side of its SRAM, but left a long wire from the tree to the gate
inside the channel, and the tree builder did not balance the gated branch:
the test SRAMs' capture registers were clocked at 4.18 ns on R3 and 5.26
ns on R6, against 2.20 ns at the registers they feed, and the path from
``test_slot[2]`` read data to ``corr_test`` missed by 2.68 ns after
detailed routing. C was dropped. The clock figures of the layout (``make
clock-figures``, slow corner) are compared in the following table.

========================================== ===================== ================== ==================
Figure (slow corner)                       Closing (``485c590``) R8 (``6ea7cff``)   R13 (release 1.0)
========================================== ===================== ================== ==================
All registers, earliest to latest          2.255 to 3.254 ns     2.175 to 2.833 ns  1.989 to 3.216 ns
Registers without ECO skew buffers         0.999 ns              0.658 ns           1.228 ns
Registers with ECO skew buffers            154, 2.404 to 2.887   12, 2.358 to 2.464 100, 2.149 to 2.599
Read capture registers                     2.292 to 3.254 ns     2.248 to 2.833 ns  2.114 to 3.216 ns
Registers besides the read captures        0.689 ns              0.402 ns           0.731 ns
SRAM clocks, mean                          2.232 ns              2.064 ns           1.864 ns
SRAM lead on the mean register (0.3 set)   0.192 ns              0.243 ns           0.275 ns
========================================== ===================== ================== ==================

The spread with the designed SRAM lead counted in (SRAM clocks taken 0.3
ns later) is the same as without it on the first two layouts, because the
SRAM clocks then lie inside the registers' range; on R13 likewise (SRAM
clocks 2.083 to 2.214 ns with the lead, registers from 1.989 ns).

R13 (section 7) lost most of R8's gain. Its latest register,
``reference_slot[5]``'s read capture ``read_data[23]``, is clocked at
3.216 ns: its read gate's output is at 1.583 ns, and the tree builder
built the gated branch below it as four levels of small inverters
(``sg13g2_inv_2`` to ``inv_8``) over 0.11 to 0.26 pF each, 0.24 to 0.42
ns a level. The ECO delayed 100 registers against R8's 12. The cause of
the different branch from R8's (the changed detailed placement stage of
section 4 moves the capture registers before the tree is built) was not
traced further, and the spread is open.

4 Tie cells and port cells
--------------------------

The closing layout's ties came from the flow's own groups, each joined to
the capture band of its pins, but the router's design repair took the tie
nets as its own: it split the SRAM groups into 1,507 single-pin ties,
which joined no capture band and were legalized beside other SRAMs, and
it merged flop ties across the block. Build R8 had 4,349 tie nets, 1,582
of them longer than 100 um, the longest 1,295 um. Joining repair's ties to
bands after each repair (R9) left 1,122 um.

From R10 the flow's tie cells and nets are kept from repair
(``dont_touch``), and a group spans 60 um at most. R10 then showed the
second cause: the groups were made before the detailed placement stage's
first legalizing, which moves registers that global placement left over
the SRAMs by up to 657 um (R10's first legalizing: 997,663 um of total
displacement, HPWL +7%), and before the reset tree, which moves the
synchronizer whose first stage takes a tied input (R10: one tie net of
2,887 um to it). From R11 the stage legalizes first, builds the reset tree
and then the ties. R12 also split, at the end of the stage, any group that
repair's legalizing had stretched; it split one, but a tie cell of
another was then legalized 900 um from its registers, and the flow's
setup fell, so R12 was taken back.

========== ========== ============= ============== =======================
Build      Tie nets   Over 100 um   Longest (um)   Longest net's cause
========== ========== ============= ============== =======================
R8         4,349      1,582         1,295          repair's SRAM ties
R10        3,895      145           2,887          synchronizer moved
R11        3,760      69            417            two registers moved
R12        3,762      64            976            tie cell legalized away
========== ========== ============= ============== =======================

Lengths are routed wire, from the final DEF. In R11 the 69 nets over
100 um are flop ties of up to eight pins, of which four exceed 150 um:
two (342 and 417 um) hold one register each that legalizing around repair
took 260 to 290 um from its group, the other two are under 190 um. No tie
net to an SRAM pin exceeds 100 um. The item's aim of about 100 um is met
by 3,691 of 3,760 nets and not by the longest; it stays open with these
figures. The release layout R13, whose ECO only adds 22 diodes, has the
same figures (3,760 tie nets, 69 over 100 um, four over 150 um, the
longest 417 and 342 um), read from the final DEF of the clean rebuild by
``checks/tie_lengths.py``, which stops with a failure on a DEF cut short
before its nets.

The same builds put each port's own cell at its pin and keep it from
repair. In R8 the scan outputs' buffers stood by the ends of their chains,
up to 1,106 um from their pins (``scan_out[15]``: 0.20 pF of wire between
buffer and pin), and repair had moved three input buffers 109 to 221 um
inward. In R11 every port's cell is within 34 um of its pin; the reset
pin's first repeater now stands at the pin.

5 Rebuild
---------

The release layout was rebuilt from a clean clone of commit ``e281ed2``
(scripts equal to ``6ea7cff``) with an empty build folder, no HOME and the
default five threads, while other layout runs and a sign-off run loaded
the machine. Its synthesized netlist and final DEF are byte for byte those
of R8:

============== ==================================
File           MD5
============== ==================================
``synth.v``    ``a18dce8faeb47a984cfc16ff1237a3c5``
``final.def``  ``89cc4c4ecdbc23d8df4b388d43375af4``
============== ==================================

The run record "Rebuilds that repeat" gives why an earlier rebuild
differed, and the stamp fix.

6 Sign-off of R8
----------------

A run of the slack, electrical and clocks checks on R8 read setup +0.121
ns and hold +0.040 ns, with all 40 slack items, 19 electrical items and 10
clock items passing. The whole runs are recorded in "Release 1.0".


7 Sign-off of R11, and R13
--------------------------

A whole sign-off run (``make signoff SIGNOFF_FLAGS=--record``) of R11 in
a clean clone of ``8a71da0`` (final DEF equal to the working build's, MD5
``5556ed60``) passed every check that it reached in 934 s, slack among
them (setup +0.058 ns, func slow; hold +0.052 ns, fast), but failed
``antenna`` on one net: 346.76 against 200 on Metal2 at
``reference_slot[0]``'s ``A_ADDR[2]``. The flow's own antenna check had
found no net. The kit's SRAM abstract gives the gate area of ``A_ADDR[2]``
and ``A_ADDR[3]`` on Metal3 alone (the other 214 gate areas on Metal2,
the pins' layer), so the router takes no Metal2 into these pins' ratios
and never repairs them, while sign-off counts the gate on every layer.
The run was stopped there. R13 is R11 with a diode beside each of the 22
such pins that logic drives, placed in the ECO's last reroute: ECO setup
+0.103 ns, hold +0.047 ns, no router violation, and no change before the
ECO. R13 is the release layout ("Release 1.0").
