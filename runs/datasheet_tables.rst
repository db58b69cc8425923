.. ============================================================================
.. datasheet_tables.rst  Pin, supply and chain tables from the layout
.. ============================================================================

Datasheet tables from the layout
================================

The integration notes now include three tables written from a layout: the
signal pins, the supply straps and the scan chain lengths. ``make
datasheet-tables`` reads the DEF named by ``PIN_TABLE_DEF`` and the chain
report that the flow writes beside it, and holds every pin to the port
table and the lane map of the interface specification. A table is written
only when all of its checks pass, and its first comment gives the command
that wrote it.

1 Tables of the saved layout
----------------------------

At commit ``e9ddebd`` the tables were written from the saved copy of the
final layout that the run record "Hand-off views of the final layout" used,
in one second::

    make datasheet-tables PIN_TABLE_DEF=build/snap/run1/final.def

It printed the following lines.

::

    pin table: 207 signal pins (171 south, 36 west), 2 supply nets from build/snap/run1/final.def
    chain table: 16 chains, 1332 to 1333 flip-flops, 21318 in all, from build/snap/run1/reports/scan_chains.txt

The 21,318 flip-flops in the chains are the register count of the clock
figures on the same layout. The supply nets have 40 (``VDD``) and 41
(``VSS``) TopMetal1 straps, as the readback of the hand-off views found.

2 Runs on bad input
-------------------

Each generator was seen to fail on damaged copies of its input in
``build/integration``, with make ending in error and the committed tables
unchanged (their checksums were compared before and after). The DEF copies
hold the header and the PINS section of the saved layout.

============================================== ==================================================================
Damage                                         Message
============================================== ==================================================================
Pin ``defect_data[5]`` deleted, count fixed    ``defect_data[5]: in the interface, missing from the layout``
``test_data[0]`` and ``ref_data[0]`` swapped   ``test_data[1] does not follow test_data[0] west to east in the
                                               lane map order``
Lane map row 3 deleted from the interface      ``the lane map and west edge order do not list each port bit
                                               once (missing ['test_data[12]', ...``
Chain 15 deleted from the chain report         ``lists chains [0, 1, ..., 14], expected 0 to 15``
DEF that does not exist                        ``build/integration/no_such.def not found``
============================================== ==================================================================

3 Not checked
-------------

The layout of these tables predates the scan output gate, so the tables
must be written again from the final layout. The chain report of a flow
run is rewritten at scan stitching, so it matches the DEF only once that
run has reached its final stage.
