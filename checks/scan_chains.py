#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chain lengths and polarity from the netlist
# ============================================================================

import argparse
import re
import sys

from netlist import Library, Netlist, is_buffer, is_inverter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--top", default="d2d")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

library = Library(arguments.liberty)
netlist = Netlist(arguments.netlist, library, arguments.top)


# ----------------------------------------------------------------------------
# Next scan input or scan output port
# ----------------------------------------------------------------------------
# The port, through any buffers, that drives a net
def source_port(net):
    while net not in netlist.ports:
        if net not in netlist.driver:
            return None
        instance, pin = netlist.driver[net]
        if not is_buffer(netlist.cells[instance]):
            return None
        net = netlist.net(instance, "A")
    return net


# Repair may put buffers and inverters between a flop and the next scan
# input, so the search follows them and counts the inversions.
def next_stage(net, chain):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == f"scan_out[{chain}]":
            found.append(("port", net, inversions))
        for alias in netlist.assigned.get(net, []):
            pending.append((alias, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if cell in library.flops and pin == "SCD":
                found.append(("flop", instance, inversions))
            elif is_buffer(cell) and pin == "A":
                pending.append((netlist.net(instance, "X"), inversions))
            elif is_inverter(cell) and pin == "A":
                pending.append((netlist.net(instance, "Y"), inversions + 1))
            elif re.match(r'sg13g2_and2_\d+$', cell) and pin == "A" \
                    and source_port(netlist.net(instance, "B")) == "scan_mode":
                # The scan output gate passes the chain in scan mode
                pending.append((netlist.net(instance, "X"), inversions))
    return found


failures = []
rows = []
for chain in range(arguments.chains):
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    while True:
        found = next_stage(net, chain)
        if len(found) != 1:
            failures.append(f"chain {chain}: {len(found)} successors after {flops[-1] if flops else net}")
            break
        kind, name, count = found[0]
        inversions += count
        if kind == "port":
            break
        flops.append(name)
        net = netlist.net(name, "Q")
        if len(flops) > len(netlist.cells):
            failures.append(f"chain {chain}: loop")
            break
    rows.append((chain, len(flops), inversions % 2, flops[0] if flops else "-", flops[-1] if flops else "-"))

with open(arguments.output, "w") as output:
    for chain, length, inverting, first, last in rows:
        output.write(f"{chain} {length} {inverting}\n")

for chain, length, inverting, first, last in rows:
    print(f"chain {chain:2d}  {length:5d} flops  {'inverting' if inverting else 'in phase '}  {first} .. {last}")
in_chains = sum(row[1] for row in rows)
flop_total = sum(1 for cell in netlist.cells.values() if cell in library.flops)
print(f"{in_chains} of {flop_total} flip-flops in {arguments.chains} chains")
for failure in failures:
    print(f"trace: {failure}")
sys.exit(1 if failures else 0)
