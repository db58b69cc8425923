Flow check
==========

The flow check (``make check-flow``, run by ``make ci-flow``) reads the
final DEF and the ECO's parasitics in the functional mode, as sign-off does,
and fails on names in the constraints that match nothing, errors in the
constraints, unconstrained endpoints, SRAMs that are not fixed, lie outside
the die, off the 5 nm grid or on each other, supply pins off their net,
nets with pins and no wire, router violations, and negative or missing
setup and hold slack. An item that a row of ``signoff/pending`` covers is
reported as open and passes, by sign-off's key (such as
``d2d:slack:setup/func/slow_1p08V_125C``) or by a key of the flow's own
without a colon (``route_drc``, ``flow_unrouted`` and the like).

The scan inputs of the 16 chain heads are not counted as unconstrained:
the functional mode cuts ``scan_in`` on purpose, and sign-off times those
paths in shift.

1 Runs on damaged inputs
------------------------

The routed DEF of the trial was copied with the top reference SRAM moved by
one database unit, and the check failed:

.. code-block:: text

   FAIL  macros                   11 macros, 1 faults {u_line_buffers.reference_slot\[0\]...memory off the manufacturing grid}

That run also read a constraints file that did not exist. The check then
passed its constraint item and all slack, with 69,510 unconstrained
endpoints and a slack of 1e39 ns. Both holes were closed: errors in reading
the constraints now fail the item, and a slack that no path sets fails too.
A copy of the constraints with one false path to a port that does not
exist then failed as it should:

.. code-block:: text

   FAIL  constraints              1 names in the constraints match nothing, 0 errors

On the undamaged trial layout after the ECO of that time, every item
passed but setup (-0.097 ns). A run took about 4 minutes, most of it
reading the routed DEF.

2 Not covered
-------------

The check times with the kit's nominal extraction rules, so its setup
slack reads about 0.18 ns better than sign-off's at the slow corner. It
does not look at the shift mode, whose constraints the early sign-off run
of ``ci-flow`` judges.
