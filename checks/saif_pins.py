#!/usr/bin/env python3
# ============================================================================
# saif_pins.py  Net activity of the design scope moved onto cell pins
# ============================================================================

import argparse
import sys

from netlist import Library, Netlist

parser = argparse.ArgumentParser()
parser.add_argument("saif")
parser.add_argument("netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--top", default="d2d")
parser.add_argument("--scope", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Nets of the design scope
# ----------------------------------------------------------------------------
header = []
activity = {}
groups = []
instances = []
wanted = arguments.scope.split("/")
with open(arguments.saif) as text:
    for line in text:
        stripped = line.strip()
        if not stripped:
            continue
        balance = stripped.count("(") - stripped.count(")")
        if balance > 0:
            kind, _, name = stripped[1:].partition(" ")
            groups.append(kind)
            if kind == "INSTANCE":
                instances.append(name.strip())
        elif balance < 0:
            for _ in range(-balance):
                if groups.pop() == "INSTANCE":
                    instances.pop()
        elif groups == ["SAIFILE"]:
            header.append(stripped)
        elif instances == wanted and groups[-1] == "NET":
            name, _, values = stripped[1:-1].partition(" ")
            activity[name.replace("\\", "")] = values.strip()

if not activity:
    sys.exit(f"saif_pins: no nets under {arguments.scope} in {arguments.saif}")

# ----------------------------------------------------------------------------
# Pins of every cell
# ----------------------------------------------------------------------------
# The simulator writes the flat netlist's nets in one scope, and OpenSTA
# looks a name up there as a port of the top only. Each net is therefore
# written again as the pins of the cells on it.
library = Library(arguments.liberty)
netlist = Netlist(arguments.netlist, library, arguments.top)

annotated = 0
missing = 0
with open(arguments.output, "w") as output:
    output.write("(SAIFILE\n")
    for line in header:
        output.write(line + "\n")
    for name in wanted:
        output.write(f"(INSTANCE {name}\n")

    output.write("(NET\n")
    for port in netlist.ports:
        if port in activity:
            output.write(f"({port} {activity[port]})\n")
    output.write(")\n")

    for instance, pins in netlist.pins.items():
        lines = []
        for pin, net in pins.items():
            if net in activity:
                lines.append(f"({pin} {activity[net]})\n")
                annotated += 1
            else:
                missing += 1
        if lines:
            output.write(f"(INSTANCE {instance}\n(NET\n")
            output.writelines(lines)
            output.write(")\n)\n")

    output.write(")\n" * len(wanted))
    output.write(")\n")

print(f"saif_pins: {len(activity)} nets, {annotated} pins written, {missing} pins without activity")
