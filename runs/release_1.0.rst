.. ============================================================================
.. release_1.0.rst  Release 1.0 of the d2d macro
.. ============================================================================

Release 1.0
===========

Release 1.0 was not made. The release bars of sign-off allow no open item,
and the closing sign-off run on the layout of commit ``485c590`` (run record
"Closing sign-off run") ended in SIGNOFF FAIL with setup missed by 0.034 ns
at four endpoints, the run not yet recorded, and the mutation check and the
RTL match open. ``signoff run signoff/d2d.toml --release`` was therefore not
run.

1 Figures of the targets
------------------------

The figures of every target are those of the closing run and of the own
checks on the same layout, given in the README's table and in the closing
record. The power reports at idle, partial and full load with simulated
activity (``power.rst``) and the readback of the hand-off views
(``views.rst``) were made on the first layout of the guarded RTL, not on
the closing layout. The clock and reset figures and the pin, supply and
scan chain tables of the integration notes were made on the closing layout.

2 Not run
---------

- ``make signoff`` from a clean checkout: a rebuild of the layout from the
  committed scripts gives another draw (``closure_trials.rst``), so it
  would not judge the closing layout.
- The release run with ``--release``.
- The kit's extra DRC rules on the closing layout (see below) and the
  density rules.
- ``make power`` and ``make check-views`` on the closing layout.

3 Extra DRC rules
-----------------

The kit's extra DRC rules were to be run once on the closing layout, alone
on the machine, as a DRC-only run with its own output folder. Its result is
added here when the run has ended.
