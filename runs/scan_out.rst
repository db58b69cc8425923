.. ============================================================================
.. scan_out.rst  Scan outputs known after reset
.. ============================================================================

Scan outputs known after reset
==============================

The four-state netlist run of ``make check-reset`` left ``scan_out[15:0]``
unknown for 64 cycles after reset, because every chain ends on a data
register without reset, while the RTL ties the outputs low. Ending the
chains on reset registers (``chain_ends.rst``) passed the check but lost
1.7 ns of setup.

1 Diagnosis
-----------

The worst paths of that trial were recovery paths from the second
synchronizer stage to the line buffers' row source registers, and register
paths in the correlator and resampler that had moved by up to 0.97 ns.
Neither kind touches a chain end. The trial changed the scan nets, so the
legalizer's first result changed, and repair then rebuilt the synchronized
reset as a different chain of buffers (``reset_tree.rst`` gives that chain
and its swings). The loss came from the sensitivity of the reset chain and
of placement to any netlist change, not from the load of a reset register
at a chain end.

2 Choice
--------

Two fixes were open: a chain end on a reset register near the west edge,
or a gate at each output. The gate was chosen. An ``sg13g2_and2_1`` with
``scan_mode`` on its second input stands beside each chain's last
register, and a port buffer follows it. The output is then low in
functional operation whichever register ends a chain, as the RTL ties it,
the chains keep their location order, and the last register's functional
net carries one gate input more over a few microns. The scan outputs are
constant in the functional and the layout timing modes, so they are timed
only in the shift mode. The interface specification (section 3) states
the behaviour: ``scan_out`` is low whenever ``scan_mode`` is low.

3 Results
---------

The closing layout's figures are given in the closing record. The chain
tracer of ``make check-scan`` follows the gate when its second input comes
from ``scan_mode``. On the layout of variant B sign-off found the 16 scan
outputs driven by the gates with no buffer between gate and port, which
its port buffer check refuses, because the port buffering of the layout
passes over outputs that are constant in the layout's mode. Each scan
output now gets its buffer one by one.
