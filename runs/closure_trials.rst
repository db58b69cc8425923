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
- The remaining misses of S1 are in the thresholder: the enables of its
  leaf clock gates (-0.14 ns) and the limit unit, a 12 by 8 multiply with
  saturation and a compare in one cycle (-0.04 ns).

3 Open
------

The trials differ from one another by more than their changes explain:
runs with small script differences ended 0.3 to 1 ns apart. Only one
draw was made of most settings, so the table ranks the draws, not the
settings. Sign-off was run on B and S1 (``timing_agreement.rst`` and the
closing record).
