Runs
====

Each row is one run of the layout flow, in the order they were made. Setup
figures are at the slow corner, hold at the fast corner, and from the
global route on they are read after that stage's repair. Overflow counts
the tracks by which gcell edges exceed the capacity left after the layer
adjustments of the global route. DRC counts the detailed router's markers,
n/r where no run reached it. Area is the standard cell area at the last
stage reached. Rows named "Sign-off" hold sign-off's own timing of the
final layout, with the slow corner at maximum RC.

1 Table
-------

The table lists the runs and the record that explains each.

===================== ================ ========== ========== ========== ============= ===== ============= ========================
Run                   Stage            WNS (ns)   TNS (ns)   Hold (ns)  Overflow      DRC   Area (um2)    Record
===================== ================ ========== ========== ========== ============= ===== ============= ========================
First synthesis       synthesis        -0.54      n/r        n/r        n/r           n/r   2,350,005     ``first_synthesis.rst``
Platform SRAM view    placement        -0.449     -13.21     0.052      n/r           n/r   2,739,811     ``sram_liberty.rst``
Kit SRAM view         placement        -0.119     -1.50      0.030      n/r           n/r   2,746,276     ``sram_liberty.rst``
Unit gates at pin     clock tree       n/r        n/r        n/r        n/r           n/r   n/r           ``clock_tree.rst``
Unit gates at sinks   clock tree       0.048      0.00       0.100      n/r           n/r   2,797,054     ``clock_tree.rst``
80 um channels        global route     -2.047     -106.88    -0.028     19,747        n/r   2,620,326     ``channel_trials.rst``
Stack at east edge    global route     -5.553     -112.67    0.068      35,506        n/r   2,638,343     ``channel_trials.rst``
100 um channels       global route     -2.239     -36.71     -0.084     13,503        n/r   2,631,994     ``channel_trials.rst``
100 um, 150 um margin global route     -1.436     -27.74     0.016      23,381        n/r   2,656,271     ``channel_trials.rst``
Previous flow         global route     -1.105     -73.14     -0.071     13,422        n/r   2,628,111     ``placement.rst``
Channel mouth blocks  placement        -1.750     -382.15    0.089      n/r           n/r   2,583,624     ``channel_blockages.rst``
Adjust 0.4/0.3        global route     -2.967     -9.15      -0.161     2,508         n/r   2,663,849     ``route_capacity.rst``
Adjust 0.3/0.2        global route     -0.370     -2.94      -0.159     908           n/r   2,681,455     ``route_capacity.rst``
Frozen RTL, 120 um    global route     -0.092     -0.19      0.100      943           n/r   2,690,479     ``reset_synchronizer.rst``
Adjust 0.2/0.05       global route     -0.244     -0.30      0.100      219           n/r   2,687,714     ``route_capacity.rst``
Adjust 0.15/0.05      global route     -0.490     -1.07      0.100      205           n/r   2,692,000     ``route_capacity.rst``
300 route rounds      global route     -0.811     -9.38      0.100      161           n/r   2,682,295     ``route_capacity.rst``
Flow, 90 um           global route     0.002      0.00       0.100      232           n/r   2,684,811     ``route_capacity.rst``
Flow, 90 um           detailed route   -0.117     -0.70      0.074      232           0     2,684,817     ``detailed_route.rst``
Flow, 90 um           ECO              -0.098     -0.30      0.074      232           0     2,685,352     ``detailed_route.rst``
ECO with clock skew   ECO              0.012      0.00       0.074      232           0     2,684,907     ``detailed_route.rst``
ECO, 0.2 ns margin    ECO              0.192      0.00       0.065      232           0     2,685,671     ``detailed_route.rst``
Reset bound 7 ns      detailed route   -0.693     -37.28     0.091      120           0     2,674,317     ``detailed_route.rst``
ECO, 0.35 ns margin   ECO              0.177      0.00       0.036      232           0     2,689,687     ``detailed_route.rst``
Sign-off, 0.35 ns     final            0.013      0.00       0.024      232           0     2,689,687     ``detailed_route.rst``
Clock leaf buffers    ECO              0.177      0.00       0.036      232           0     2,689,734     ``clock_leaves.rst``
Control, 4 threads    global route     0.002      0.00       0.100      232           n/r   2,684,811     ``chain_ends.rst``
Reset chain ends A    ECO              -1.722     -185.04    0.032      158           0     2,672,927     ``chain_ends.rst``
Reset chain ends B    global route     -0.357     -1.90      0.100      350           n/r   2,697,106     ``chain_ends.rst``
Sign-off, views copy  final            -0.124     -0.33      0.006      70            0     2,709,122     ``views.rst``
Swath start cases     RTL mutants      n/r        n/r        n/r        n/r           n/r   n/r           ``mutants.rst``
Power, typical        final            n/r        n/r        n/r        n/r           n/r   n/r           ``power.rst``
Guarded RTL, old flow ECO              0.238      0.00       0.031      70            0     2,709,122     ``timing_agreement.rst``
Sign-off, old flow    final            -0.124     -0.33      0.006      70            0     2,709,122     ``timing_agreement.rst``
Reset tree, ties      detailed place   0.158      0.00       0.090      n/r           n/r   2,577,130     ``reset_tree.rst``
Trial B               global route     -0.277     -0.48      0.100      116           n/r   2,692,455     ``closure_trials.rst``
Trial B               ECO              -0.302     -24.99     0.005      116           0     2,693,067     ``closure_trials.rst``
Sign-off, trial B     final            -0.258     -10.24     0.010      116           0     2,693,067     ``timing_agreement.rst``
Trial C               ECO              -0.515     -55.07     -0.164     52            0     2,683,392     ``closure_trials.rst``
Trial D               global route     -2.283     -224.36    0.049      535           n/r   2,692,305     ``closure_trials.rst``
Trial F               ECO              -0.643     -56.25     0.068      93            0     2,688,478     ``closure_trials.rst``
Trial H               ECO              -1.190     -299.70    0.028      220           0     2,686,838     ``closure_trials.rst``
Trial S1              global route     -0.057     -0.40      0.100      66            n/r   2,683,200     ``closure_trials.rst``
Trial S1              ECO              -0.144     -0.97      0.027      66            0     2,686,533     ``closure_trials.rst``
Sign-off, trial S1    final            -0.088     -0.43      0.025      66            0     2,686,533     ``closure_trials.rst``
Trial S3              ECO              -0.275     -1.68      0.013      34            0     2,679,666     ``closure_trials.rst``
S1, tap split, upsize ECO              -0.066     -0.62      0.028      66            0     2,686,575     ``closure_trials.rst``
Rebuild of that flow  ECO              -0.627     -41.28     -0.074     55            0     2,695,583     ``closure_trials.rst``
Closing layout        ECO              -0.101     -0.55      0.030      66            0     2,685,903     ``signoff_closing.rst``
Sign-off, closing     final            -0.034     -0.05      0.028      66            0     2,685,903     ``signoff_closing.rst``
New RTL, R1           ECO              -0.599     -32.55     0.030      56            0     2,690,877     ``closure_causes.rst``
Synthesis margin, R3  ECO              -0.522     -19.13     0.033      105           0     2,705,902     ``closure_causes.rst``
Release scripts, R8   global route     0.176      0.00       0.100      58            n/r   2,702,596     ``closure_causes.rst``
Release scripts, R8   ECO              0.029      0.00       0.042      58            0     2,702,870     ``closure_causes.rst``
Sign-off, R8          final            0.121      0.00       0.040      58            0     2,702,870     ``closure_causes.rst``
Ties to bands, R9     ECO              0.074      0.00       0.061      36            0     2,695,338     ``closure_causes.rst``
Sign-off, ``2db8a73`` final            0.121      0.00       0.040      58            0     2,702,870     ``release_1.0.rst``
Ties kept, R10        ECO              -0.018     -0.03      0.024      25            0     2,697,015     ``closure_causes.rst``
Ties grouped late R11 ECO              0.112      0.00       0.049      62            0     2,689,004     ``closure_causes.rst``
Sign-off, R11         final            0.058      0.00       0.052      62            0     2,689,004     ``closure_causes.rst``
Ties split again, R12 ECO              0.049      0.00       0.045      27            0     2,690,345     ``closure_causes.rst``
Pin diodes, R13       ECO              0.103      0.00       0.047      62            0     2,689,124     ``release_1.0.rst``
Sign-off, ``42cc755`` final            0.058      0.00       0.052      62            0     2,689,124     ``release_1.0.rst``
Bands, blocks, 1.1    global route     0.126      0.00       0.100      5             n/r   2,685,637     ``placement_blockages.rst``
Bands, blocks, 1.1    ECO              0.104      0.00       0.045      5             0     2,687,781     ``placement_blockages.rst``
Sign-off, ``97bfc45`` final            0.102      0.00       0.041      5             0     2,687,781     ``release_1.1.rst``
Power 1.2, trial E    ECO              0.016      0.00       0.023      4             0     2,712,706     ``power_recovery.rst``
Power 1.2, trial F    ECO              0.020      0.00       0.061      28            0     2,764,237     ``power_recovery.rst``
Power 1.2, trial I    ECO              -0.006     -0.01      0.031      18            0     2,709,701     ``power_recovery.rst``
Power 1.2, trial H    ECO              0.048      0.00       0.067      1             0     2,694,268     ``power_recovery.rst``
Power 1.2, trial M    ECO              0.021      0.00       0.039      4             0     2,701,772     ``power_recovery.rst``
First 1.2 layout      global route     0.008      0.00       0.100      13            n/r   2,704,559     ``release_1.2.rst``
First 1.2 layout      ECO              0.074      0.00       0.053      13            0     2,706,109     ``release_1.2.rst``
Sign-off, ``18e012a`` final            0.071      0.00       0.051      13            0     2,706,109     ``release_1.2.rst``
Trial T, gates direct clock tree       -0.414     -84.21     0.058      n/r           n/r   2,789,010     ``power_recovery.rst``
Trial U, held reads   global route     -0.102     -0.10      0.100      1             n/r   2,695,556     ``power_recovery.rst``
Trial U, held reads   ECO              -0.025     -0.02      0.048      1             0     2,697,220     ``power_recovery.rst``
Trial V, 32-bit gates global route     -0.124     -0.12      0.100      28            n/r   2,656,053     ``power_recovery.rst``
Trial V, 32-bit gates ECO              0.046      0.00       0.050      28            0     2,656,922     ``power_recovery.rst``
Sign-off, trial V     final            0.021      0.00       0.048      28            0     2,656,922     ``power_recovery.rst``
Trial W, leaf groups  ECO              0.046      0.00       0.052      28            0     2,657,040     ``power_recovery.rst``
Sign-off, trial W     final            0.021      0.00       0.055      28            0     2,657,040     ``power_recovery.rst``
Release 1.2 scripts   global route     -0.124     -0.12      0.100      28            n/r   2,656,053     ``release_1.2.rst``
Release 1.2 scripts   ECO              0.046      0.00       0.052      28            0     2,657,040     ``release_1.2.rst``
Sign-off, ``9d216ba`` final            0.021      0.00       0.055      28            0     2,657,040     ``release_1.2.rst``
Stream input repair   global route     0.046      0.00       0.100      16            n/r   2,662,260     ``release_1.3.rst``
Stream input repair   ECO              0.031      0.00       0.032      16            0     2,664,722     ``release_1.3.rst``
Sign-off, ``ca1da3b`` final            -0.012     -0.01      0.031      16            0     2,664,722     ``release_1.3.rst``
Two ECO rounds        ECO              0.048      0.00       0.074      16            0     2,665,506     ``release_1.3.rst``
Sign-off, ``f2b7fbc`` final            0.075      0.00       0.074      16            0     2,665,506     ``release_1.3.rst``
===================== ================ ========== ========== ========== ============= ===== ============= ========================

The synthesis figure is the estimate of synthesis itself. The runs up to
"Unit gates at sinks" used netlists of 147,000 to 160,000 cells from RTL
that was still changing, the runs up to "Adjust 0.3/0.2" the 130,331-cell
netlist, and the later ones the 131,132-cell netlist of the frozen RTL.
``constraint_modes.rst`` records the port budgets of the sign-off modes.

2 Checks
--------

``floorplan_check.rst`` records the floorplan check, its first failures and
its run on a deliberately damaged layout, and ``flow_check.rst`` the same
for the check of the routed layout. ``views.rst`` records the hand-off
views read back against the layout and sign-off's port timing, with the
run on a damaged abstract, and the clock and reset arrivals by group.
``mutants.rst`` records the sign-off mutation check on the RTL, with the
swath start and band limit cases written against its survivors and the
equivalence proofs of each survivor, so its row in the table holds no
layout figure. ``datasheet_tables.rst`` records the pin, supply
and scan chain tables of the integration notes written from a saved layout,
with runs on damaged inputs. ``power.rst`` records the power at idle,
partial and full load on the saved final layout, from its extraction and
from simulations with its delays, with runs on damaged activity files, so
its row holds no timing figure. ``reset_tree.rst`` records the planned
reset tree and the local tie cells, ``scan_out.rst`` the scan output gate,
``timing_agreement.rst`` the flow's slack against sign-off's before and
after the extraction fix, ``closure_trials.rst`` the setup closure trials
and ECO variants, and ``signoff_closing.rst`` the closing sign-off run,
with ``excerpts/signoff_closing.txt``. ``closure_causes.rst`` records the
builds that closed setup at its causes (R1 to R9), ``rebuild_repeat.rst``
why an earlier rebuild differed and the stamp fix, and ``release_1.0.rst``
the release runs. ``placement_blockages.rst`` records the placement changes
of release 1.1 around the SRAMs and their effect on legalizing, the read
clock branches and the tie nets, ``sram_wells.rst`` the cause of the wells
markers with the test layout of ``tests/wells``, and ``release_1.1.rst`` the
release runs of that layout. ``power_breakdown.rst`` splits release 1.1's
full-load power by cause, ``power_recovery.rst`` records the fixes and
attempts of release 1.2 with the routed layouts that ``make power``
measured, whose rows hold the flow's own figures, and ``release_1.2.rst``
the release runs of that layout. ``release_1.3.rst`` records the layouts
of the repaired stream input and the release runs of the second.

3 Continuous integration
------------------------

``make ci-flow`` runs synthesis, the layout through detailed routing and
the ECO, the final DEF, then the floorplan check, the flow check and the
early sign-off run, and fails at the end if any of them failed. From an
empty build folder it took 1,104 s (18 minutes) with 6 threads, while
another flow and a sign-off run shared the machine, and passed every check.

``.ci/run`` ran in a clean clone of commit ``c6929e4`` on the newly
installed machine, with an empty build folder and ``HOME`` set to an empty
folder, alone on the machine: it passed in 1,391 s (23 minutes), with the
floorplan and flow checks passed, the early sign-off run PARTIAL as
intended, ``mutants`` open under its ``tool:`` row (25 of 30), all seven
unit benches and 41 model tests passed, the final netlist proved equal to
the RTL, and the layout's final DEF equal to the release's (MD5
``d00a34f1``).

``.ci/run`` ran again in a clean clone of commit ``48fb484``, the records
of release 1.1, on the same machine with an empty build folder and
``HOME`` set to an empty folder, alone on the machine: it passed in 1,188 s
(20 minutes), with the floorplan and flow checks passed, the early sign-off
run PARTIAL as intended, ``mutants`` open under its ``tool:`` row (25 of
30), all seven unit benches and 41 model tests passed, the final netlist
proved equal to the RTL, and the layout's final DEF equal to release 1.1's
(MD5 ``c2bdc1a1``).

``.ci/run`` ran in a clean clone of commit ``18e012a``, the release 1.2
layout, with an empty build folder and ``HOME`` set to an empty folder,
beside the release run of section 2 of run record "Release 1.2". It
**failed** after 1,887 s (31 minutes) at its last step, ``make equiv``: the
router's equivalence job of the final netlist against the RTL ended
INCONCLUSIVE after 804 s, with 3,421 registers that it could pair with
none of the RTL's, the first of them the resampler's new alignment output
registers (``word_out``, ``test_out``, ``resampled_out``). Two variants of
the job by hand, with the reset named (``rst_n`` held low for two cycles)
in the replace mode and in the reset mode, ended the same way after about
1,000 s. Every other step passed: the floorplan and flow checks, the early
sign-off run PARTIAL as intended, ``mutants`` open under its ``tool:`` row
(25 of 30), all seven unit benches and 41 model tests, and the layout's
final DEF equal to release 1.2's (MD5 ``9e77762a``). Sign-off's own
``rtl`` and ``equiv`` checks, which prove the synthesized netlist against
the RTL and the final netlist against the synthesized one, passed on the
same layout. The cause was then found in the RTL (run record "Release
1.2", section 6), and the release layout was made anew.

``.ci/run`` ran in a clean clone of commit ``9d216ba``, the release 1.2
layout, with an empty build folder and ``HOME`` set to an empty folder,
beside the kit's extra DRC rules on the trial W layout and the release
clone's build and ``make power``. It passed in 1,027 s (17 minutes): the floorplan
and flow checks passed, the early sign-off run was PARTIAL as intended,
``mutants`` open under its ``tool:`` row (25 of 30, the same survivors),
all seven unit benches and 41 model tests passed, ``make equiv`` proved
the final netlist equal to the RTL in 39 s (EQUIVALENT), and the layout's
final DEF was equal to release 1.2's (MD5 ``f62d3d43``). A first start of
the same run, and of the release clone's build beside it, had stopped when
the disk filled with the build folders of earlier trials; both were
started again from empty build folders once those were removed. On the
records of release 1.2 (commit ``eb6bf17``) ``.ci/run`` passed again in
1,005 s with the same results, ``make equiv`` EQUIVALENT in 43 s and the
same final DEF, beside sign-off ``rtl`` runs of section 2.1 of run record
"Release 1.2".

``.ci/run`` ran in a clean clone of commit ``6bf175e``, the records of
release 1.3, with an empty build folder and ``HOME`` set to an empty
folder, and nothing else running. It passed in 1,240 s (21 minutes):
``lock``, ``design``, ``bench`` and ``coverage`` passed and ``mutants``
stood open under its ``tool:`` row (25 of 30, the same survivors), all
seven unit benches passed, the 16,384-row swath and its 16,368-row control
passed (17 s and 20 s), 52 model tests passed, the floorplan and flow
checks passed, the early sign-off run was PARTIAL as intended, ``make
equiv`` proved the final netlist equal to the RTL in 48 s (EQUIVALENT), and
the layout's final DEF was equal to release 1.3's (MD5 ``6fe78f9d``).

4 Pictures
----------

The pictures are of the release 1.3 layout, from the clean clone of
``f2b7fbc`` (run record "Release 1.3"). ``layout.png`` is the routed
layout that ``make final`` draws (``build/flow/final.png``), scaled to half
its size with ImageMagick (``convert -resize 50%``). ``placement.png`` is
the placement by unit that ``make placement-picture
PLACEMENT_DEF=build/flow/final.def`` draws. ``congestion.png`` is the
global route's overflow map (``build/flow/routed_overflow.png``): its 16
tracks of overflow in 14 gcells sit at the east edge of the reference SRAM
stack, by the channel between ``reference_slot[2]`` and ``[3]``, and
detailed routing cleared them.
