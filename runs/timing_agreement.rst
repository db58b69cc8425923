.. ============================================================================
.. timing_agreement.rst  Flow timing against sign-off timing
.. ============================================================================

Flow timing against sign-off timing
===================================

The layout flow read setup about 0.18 ns better than sign-off on the
layout of ``ade7cbc``, so its ECO aimed at 0.35 ns of setup slack. On the
first layout of the guarded RTL (``005ea52``, the flow scripts of that
commit) the gap had grown to 0.33 to 0.58 ns at the 20 worst endpoints.

1 Causes
--------

Sign-off extracts the routed layout once with the kit's rules, with every
cut layer at the technology LEF's resistance, and writes three SPEF files
that differ only in their capacitance unit: 1.12 pF at the slow corner,
1 pF at the typical corner and 0.88 pF at the fast corner. The flow
differed in two ways.

1. The platform's wire script, which every layout session reads, sets the
   via resistances with ``set_layer_rc -via`` in kilohm. That call also
   overwrites the cut layers' resistance in the database, which the
   extraction then reads, so every via was extracted at a few milliohm in
   place of 20 ohm (Via1 to Via4), 4 ohm (TopVia1) and 2.2 ohm (TopVia2).
2. The flow read one SPEF for both corners, at the rules' nominal
   capacitance.

The SRAM timing views, the derates and clock propagation were the same in
both (the kit's SRAM Liberty, the 5% derates of the constraints, propagated
clocks behind the tree).

2 Fix
-----

``read_extraction`` restores the technology LEF's via resistances before
each extraction, writes the extracted file, and reads a copy per corner
with the capacitance unit scaled by 1.12 (slow) and 0.88 (fast). The final
stage writes the database with the LEF's via resistances, so that the
views and sign-off extract the same vias. The wire estimates before the
route take the same via resistances. ``make timing-agreement`` times the
final database with the flow's own parasitics, in the functional mode, at
the 20 worst setup endpoints (slow) and hold endpoints (fast) of a
sign-off run, and fails where the two differ by more than 30 ps.

3 Results
---------

The following table compares three layouts, each against a sign-off run
on the same database: "before" is the first layout of the guarded RTL
with the old scripts, "B" the layout of trial B (``closure_trials.rst``)
with the fixed extraction, and "closing" the closing layout (run record
"Closing sign-off run"). Differences are the flow's slack minus
sign-off's, at the 20 worst endpoints of sign-off on each side.

=============================== =================== =================== ===================
Item                            Before              B                   Closing
=============================== =================== =================== ===================
Setup, differences              +0.240 to +0.580 ns -0.127 to +0.000 ns -0.086 to +0.003 ns
Setup, worst, sign-off / flow   -0.124 / +0.421 ns  -0.258 / -0.385 ns  -0.034 / -0.100 ns
Hold, differences               -0.021 to +0.094 ns -0.006 to +0.488 ns -0.038 to +0.004 ns
Endpoints within 30 ps          8 of 40             16 of 40            34 of 40
=============================== =================== =================== ===================

The flow now reads setup up to 0.13 ns worse than sign-off, where it read
up to 0.58 ns better. On the closing layout 34 of the 40 endpoints agree
within 30 ps. The six that do not are four thresholder ``band_sum``
registers, where the flow reads 0.066 to 0.086 ns less setup slack, and
two stream input registers, where it reads 0.036 to 0.038 ns less hold
slack. On the same database of B the flow's extraction gives 3.3% more
capacitance than sign-off's (median over 65,787 nets above 5 fF) and the
same resistance within 1%. Scaling the flow's capacitance down by that
3.3% in a trial moved the setup differences of B to between -0.070 and
+0.126 ns, so the remainder is not a single scale factor, and the scale
stays at sign-off's 1.12 and 0.88. On B the removal checks at three
reset pins of the thresholder read 0.28 to 0.49 ns better in the flow
than in sign-off. Their cause was not found, and they are not among the
40 on the closing layout.

4 Open
------

The check fails on the closing layout with 6 of 40 endpoints outside
30 ps, all on the pessimistic side of the flow. The ECO aims at 0.10 ns
of setup slack in the flow's own timing. The routed repair of the router
extracts on its own at nominal capacitance and read 0.18 to 0.25 ns more
slack than the stage's extraction afterwards, so it is given an
allowance of 0.20 ns on top.
