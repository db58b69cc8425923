#!/usr/bin/env python3
# ============================================================================
# clock_gating.py  Share of flip-flops behind a clock gate
# ============================================================================

import argparse
import collections
import sys
import time

from netlist import Library, Netlist, is_buffer, is_inverter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--top", default="d2d")
parser.add_argument("--clock", default="clk")
parser.add_argument("--target", type=float, default=95.0)
arguments = parser.parse_args()

started = time.time()
library = Library(arguments.liberty)
netlist = Netlist(arguments.netlist, library, arguments.top)


# ----------------------------------------------------------------------------
# Clock path of each flop
# ----------------------------------------------------------------------------
# Returns the number of gates between the clock port and the pin, or None
# when the path meets a cell that is neither buffer, inverter nor gate.
def gates_ahead(net):
    gates = 0
    seen = set()
    while net != arguments.clock:
        if net in seen or net not in netlist.driver:
            return None
        seen.add(net)
        instance, _ = netlist.driver[net]
        cell = netlist.cells[instance]
        if cell in library.clock_gates:
            gates += 1
            net = netlist.net(instance, "CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = netlist.net(instance, "A")
        else:
            return None
    return gates


flops = [name for name, cell in netlist.cells.items() if cell in library.flops]
depth_count = collections.Counter()
ungated_by_unit = collections.Counter()
untraced = []
for flop in flops:
    gates = gates_ahead(netlist.net(flop, "CLK"))
    if gates is None:
        untraced.append(flop)
        continue
    depth_count[gates] += 1
    if gates == 0:
        ungated_by_unit[flop.split(".")[0]] += 1


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
gated = sum(count for depth, count in depth_count.items() if depth > 0)
total = len(flops)
share = 100.0 * gated / total if total else 0.0
gate_count = sum(1 for cell in netlist.cells.values() if cell in library.clock_gates)

print(f"netlist         {arguments.netlist}")
print(f"flip-flops      {total}")
print(f"clock gates     {gate_count}")
for depth in sorted(depth_count):
    print(f"  {depth} gate(s) ahead  {depth_count[depth]:7d}")
if untraced:
    print(f"  not traced     {len(untraced):7d}  (first: {untraced[0]})")
print("ungated flip-flops by unit")
for unit, count in ungated_by_unit.most_common():
    print(f"  {unit:24s} {count:7d}")
print(f"runtime         {time.time() - started:.1f} s")

passed = total > 0 and not untraced and share >= arguments.target
verdict = "PASS" if passed else "FAIL"
print(f"{verdict} check-gating: {share:.2f}% of {total} flip-flops behind a clock gate "
      f"({gated} gated), target at least {arguments.target:.0f}%")
sys.exit(0 if passed else 1)
