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

- ``make signoff`` from a clean checkout. A rebuild in the working build
  folder repeated the closing layout, so the whole run on the saved copy
  judged the same layout.
- The release run with ``--release``.
- The kit's extra DRC rules on the closing layout (see below) and the
  density rules.
- ``make power`` and ``make check-views`` on the closing layout.

3 Extra DRC rules
-----------------

The kit's extra DRC rules were started once on the closing layout as a
DRC-only run with its own output folder (``signoff run --only drc`` with
``decks.extra_rules`` set to true in the working copy of the configuration
for that run only, commit ``f56245b``). It was meant to run alone, but for
about 20 of its first minutes a rebuild of the layout, started by a flow
check on an outdated build folder, shared the machine. The run had not
ended when this record was written, so its result is not part of this
release record, and no marker of the extra rules has been fixed.
