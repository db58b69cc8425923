.. ============================================================================
.. closure_trials.rst  Setup closure trials with sign-off's extraction
.. ============================================================================

Setup closure trials with sign-off's extraction
===============================================

Once the flow extracted the routed layout as sign-off does
(``timing_agreement.rst``), it saw the setup slack that sign-off sees,
and the ECO could no longer lean on an optimistic reading. This record
gives the trials that followed, each a whole run of the flow from
synthesis on the guarded RTL (130,774 cells), with the scripts of the
commits named and the change of each trial on top.

1 Trials
--------

The trials and their figures are given in the following table. Setup and
hold come from the flow's own timing at the end of each stage (the
global route reads estimated wires, the ECO the extraction that matches
sign-off's), TNS in ns, overflow in tracks. Area is the standard cell
area after the ECO.

============================= ========== ========= ========= ======== ========== =========== ==========
Trial                         Route WNS  Route TNS ECO WNS   ECO TNS  ECO hold   Overflow    Area (um2)
============================= ========== ========= ========= ======== ========== =========== ==========
B  via estimates, cures on    -0.277     -0.48     -0.302    -24.99   0.005      116         2,693,067
C  cures off                  -0.125     -4.33     -0.515    -55.07   -0.164     52          2,683,392
D  C, pre-route margin 0.3    -2.283     -224.36   n/r       n/r      n/r        535         n/r
F  C, sign-off aim of router  -0.353     -20.70    -0.643    -56.25   0.068      93          2,688,478
H  C, grouped ties, skew pass -0.978     -112.44   -1.190    -299.70  0.028      220         2,686,838
S1 H, SRAM advance 0.3 ns     -0.057     -0.40     -0.144    -0.97    0.027      66          2,686,533
S2 S1, placement seed 2       -0.331     -13.02    n/r       n/r      n/r        96          n/r
S3 S1, placement seed 3       -0.087     -0.28     -0.275    -1.68    0.013      34          2,679,666
S1 with a second ECO          n/a        n/a       -0.194    -1.61    0.010      n/a         2,687,273
============================= ========== ========= ========= ======== ========== =========== ==========

The ECO was then run again on the detailed route of S1 with the last
repairs of the ECO stage, which the following table compares. Each row
reruns the whole ECO stage from the same routed database, and the routed
repair repeated S1's rounds exactly in every row.

============================================= ========= ======== ========== ==========================
ECO of S1                                     ECO WNS   ECO TNS  ECO hold   Sign-off
============================================= ========= ======== ========== ==========================
As in S1                                      -0.144    -0.97    0.027      setup -0.088 ns
Tap split and upsizing (S1c)                  -0.066    -0.62    0.028      slack met, clock slew 352 ps
Extra skew pass on all near misses            -0.130    n/r      -0.016     not run
Far skew buffers out beyond 20 um             -0.251    n/r      0.030      not run
Far skew buffers out beyond 60 um             -0.160    n/r      0.030      not run
Far skew buffers made stronger                -1.348    n/r      -0.102     not run
Slow clock pins' buffers made stronger        -0.728    n/r      0.022      not run
Far skew buffers out beyond 100 um            -0.160    n/r      0.030      not run
Far skew buffers out beyond 150 um, closing   -0.101    -0.55    0.030      setup -0.034 ns, 4 ends
Closing, plus a skew pass on failing ends     -0.144    n/r      0.024      not run
============================================= ========= ======== ========== ==========================

A rebuild of the whole flow from the committed scripts of the tap split
ECO, at the same five threads while a sign-off run and two other layout
runs loaded the machine, did not repeat S1: global placement already
differed by 27 cells, and the ECO ended at -0.627 ns. A second rebuild,
from the scripts of the closing layout (``make check-flow`` from an
outdated build folder) while only a DRC run shared the machine, repeated
every stage of S1 figure for figure and wrote a final DEF identical byte
for byte to the closing layout's. The flow thus repeats at a fixed thread
count on a lightly loaded machine, and the closing layout is the draw S1
with the last ECO row.

"Cures" are the router's crosstalk cures, "via estimates" the technology's
via resistance in the wire estimates, and "skew pass" the ECO's useful
skew without the hold condition on the scan input. D stopped ahead of
detailed routing, whose limit is 300 tracks of overflow, and S2 was
stopped during its ECO.

2 Findings
----------

- The pre-route estimates read 0.3 to 0.6 ns more setup slack than the
  extracted route. Repair margins of 0.3 ns at placement, clock tree and
  global route (D) spent area that overflowed the global route.
- The router's sign-off aim in its plain mode (F) gave the best clock
  tree stage of all trials (+0.074 ns) and no gain after routing.
- The ECO's routed repair closes 0.1 to 0.4 ns. It extracts on its own
  at nominal capacitance and read 0.18 to 0.25 ns more slack than the
  stage's extraction afterwards. A second ECO on the same database lost
  0.05 ns.
- An SRAM clock advance of 0.5 ns was measured at up to 0.81 ns on routed
  layouts and put the SRAM input paths (address, enable) among the worst.
  At 0.3 ns (S1, S3) the global route came within 0.09 ns, and S1 ended
  the ECO at -0.144 ns with 0.97 ns of TNS, the best of all trials.
- The remaining misses of S1 were in the thresholder: the enables of its
  leaf clock gates (-0.14 ns, behind weak gates driving 100 to 150 fF,
  which the upsizing of the last repairs fixed) and the limit unit, a 12
  by 8 multiply with saturation and a compare in one cycle (-0.04 ns).
- Legalizing moved 51 to 148 of about 300 skew buffers more than 20 um
  from their registers, where the rows east of the test stack were full;
  those 300 um away broke the clock slew limit. Every way of dealing with
  them cost setup: keeping them met setup at sign-off and broke the slew
  limit, taking out those beyond 150 um left four thresholder
  ``band_sum`` endpoints 0.034 ns short at sign-off.

3 Open
------

The trials differ from one another by more than their changes explain:
runs with small script differences ended 0.3 to 1 ns apart, and a rebuild
with the same scripts on a loaded machine did not repeat its draw. Only one draw was made of
most settings, so the tables rank the draws, not the settings. Sign-off
was run on B, on S1, on the tap split and upsizing ECO and on the closing
layout (``timing_agreement.rst`` and the closing record). Setup closure
needs either more room east of the test stack, where the thresholder's
registers and their skew buffers crowd, or a pipeline stage in the
thresholder's limit unit, neither of which was tried.
