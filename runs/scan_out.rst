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

The following table gives the checks on the last layout with the old
chain ends and on the closing layout (``make checks`` on each database).

================================== ====================== ======================
Check                              ``ade7cbc``            Closing layout
================================== ====================== ======================
Four-state reset run, RTL          pass                   pass
Four-state reset run, netlist      fail (``scan_out``)    pass, 64 cycles known
Scan shift, 16 chains              pass, 1,332 to 1,334   pass, 1,332 to 1,333
Sign-off port buffer check         pass                   pass
================================== ====================== ======================

The gate adds one input to the last register's net of each chain, and no
path through it is timed in the functional mode. On the layout of trial B
sign-off found the 16 scan outputs driven by the gates with no buffer
between gate and port, which its port buffer check refuses, because the
port buffering of the layout passes over outputs that are constant in the
layout's mode. Each scan output now gets its buffer one by one. The
exported netlist joins each scan output port to its buffer's net by an
assignment, which the chain tracer did not read at first, so the scan
check failed on the closing layout until the netlist reader took
assignments (the failure and the fix are in the commit history). In the
functional mode the constraints no longer cut paths to ``scan_out``,
which sign-off found to match no path once the gate held it low.

4 Open
------

Setup in the shift mode is met by 28 ns at sign-off, but the shift
simulation runs the chains without delays, so the scan-out gate's timing
is covered by sign-off's shift mode alone.
