Reset synchronizer placement
============================

After the clock tree the worst paths were recovery checks from the reset
synchronizer's second stage to the registers of the resampler and the
defect packer (-0.67 ns at global route). From the synchronizer's scan
bypass multiplexer the path ran through a chain of 45 buffers of about
0.1 ns each, arriving at 7.79 ns against a clock edge at 2.07 ns
(``tools/logs/layout_closure.txt`` keeps an abridged copy).

Cause
-----

The placer left the synchronizer next to ``rst_n`` on the west edge, while
its 1,548 reset loads (the other 19,768 registers have no reset) lie mostly
east, round the resampler and the packer. Repair then buffered the reset
net from the west edge across the whole die.

Fix
---

The detailed placement stage moves both synchronizer stages and the scan
bypass multiplexer to the mean position of the reset loads (2,126 um,
538 um) before repair. The bound from ``rst_n`` to the synchronizer, which
counts from the mean clock arrival, was raised from 5 to 6 ns for the
longer wire from the pin.

===================================== ========== ==========
Frozen RTL, test stack margin 120 um  Before     After
===================================== ========== ==========
Detailed placement WNS (ns)           -0.753     -0.232
Detailed placement TNS (ns)           -28.29     -3.61
===================================== ========== ==========

At the clock tree of that run the bound from ``rst_n`` was met by 0.23 ns
(5 ns bound) and the recovery checks by 0.49 ns. Nothing here shortens the
reset buffer chain itself, which repair still builds as a string of
repeaters.
