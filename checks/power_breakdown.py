#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py  Full-load power by register, block, buffer and clock
# ============================================================================

import argparse
import collections
import os
import re
import sys

from netlist import Library, Netlist, is_buffer, is_inverter

parser = argparse.ArgumentParser()
parser.add_argument("cells")
parser.add_argument("netlist")
parser.add_argument("saif")
parser.add_argument("zero_saif", nargs="?")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--scope", required=True)
parser.add_argument("--period", type=float, required=True)
parser.add_argument("--top", default="d2d")
parser.add_argument("--clock", default="clk")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# A failed run must not leave an older report standing
if os.path.exists(arguments.output):
    os.remove(arguments.output)

TOTAL_TOLERANCE = 0.005
NET_COVERAGE_MIN = 0.99
BUSY_EDGES = 0.95
REGISTER_ROWS = 40
NET_ROWS = 25
ARRAY_UNITS = ("u_correlator", "u_resampler")
TIME_UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

# Layout cells by instance name, first match wins
LAYOUT_REASONS = [
    (r"clkbuf_", "clock tree"),
    (r"clkload", "clock tree dummy loads"),
    (r"delaybuf", "clock tree latency buffers"),
    (r"sram_clock_split", "SRAM clock split (ECO)"),
    (r"sram_clock_", "SRAM clock taps"),
    (r"clock_leaf_buffer_", "clock leaf split (ECO)"),
    (r"skew_buffer_", "clock skew (ECO)"),
    (r"reset_buffer_", "reset tree"),
    (r"reset_pin_repeater_", "reset pin repeaters"),
    (r"input\d", "input port buffers"),
    (r"output\d", "output port buffers"),
    (r"port_buffer", "buffers of ports under case analysis"),
    (r"rebuffer\d", "setup repair, rebuffering"),
    (r"split\d", "setup repair, load split"),
    (r"hold\d", "hold repair"),
    (r"remap\d", "timing repair, remapped logic"),
    (r"load_slew\d", "design repair, slew"),
    (r"max_cap\d", "design repair, capacitance"),
    (r"max_length\d", "design repair, wire length"),
    (r"wire\d", "design repair, long wire"),
    (r"fanout\d", "design repair, fanout"),
    (r"tie_cell_", "tie cells"),
    (r"scan_out_gate_", "scan output gates"),
]


def fail(message):
    print(f"FAIL power-breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def require(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"input missing or empty ({path})")


def milliwatts(watts):
    return 1000.0 * watts


# ----------------------------------------------------------------------------
# Cell power from OpenSTA
# ----------------------------------------------------------------------------
Power = collections.namedtuple("Power", "master area internal switching leakage total")

require(arguments.cells)
cells = {}
with open(arguments.cells) as text:
    header = text.readline().rstrip("\n").split("\t")
    if header != ["instance", "master", "area", "internal", "switching", "leakage", "total"]:
        fail(f"{arguments.cells}: unexpected header {header}")
    for number, line in enumerate(text, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 7:
                raise ValueError
            cells[fields[0]] = Power(fields[1], *(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{arguments.cells}:{number}: unparsed line")
if not cells:
    fail(f"{arguments.cells} holds no cell")

require(arguments.figures)
groups = {}
with open(arguments.figures) as text:
    for line in text:
        words = line.split()
        if words and words[0] == "group":
            groups[words[1]] = [float(value) for value in words[2:6]]
for name in ("total", "register", "clock", "combinational", "macro"):
    if name not in groups:
        fail(f"{arguments.figures} has no {name} group")

design_total = groups["total"][3]
cell_total = sum(power.total for power in cells.values())
if design_total <= 0.0 or abs(cell_total - design_total) > TOTAL_TOLERANCE * design_total:
    fail(f"cells add up to {milliwatts(cell_total):.3f} mW, the figures give {milliwatts(design_total):.3f} mW")


# ----------------------------------------------------------------------------
# Net activity
# ----------------------------------------------------------------------------
# Only the forms that the simulator writes are read, and anything else
# stops the report: a file cut short ends inside its groups or in half a
# line.
NET_LINE = re.compile(r"^\((\S+)((?:\s+\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)$")
OPEN_LINE = re.compile(r"^\((SAIFILE|INSTANCE|NET|PORT)(?:\s+(\S+))?$")
HEADER_LINE = re.compile(r"^\((\w+)\s*(.*)\)$")


class Activity:
    def __init__(self, path, scope):
        require(path)
        self.path = path
        self.toggles = {}
        self.lookups = 0
        self.misses = 0
        duration = None
        timescale = None
        groups_open = []
        instances = []
        wanted = scope.split("/")
        found = False
        with open(path) as text:
            for number, line in enumerate(text, 1):
                stripped = line.strip()
                if not stripped:
                    continue
                if set(stripped) == {")"}:
                    for _ in stripped:
                        if not groups_open:
                            fail(f"{path}:{number}: unbalanced parenthesis")
                        if groups_open.pop() == "INSTANCE":
                            instances.pop()
                    continue
                match = NET_LINE.match(stripped)
                if match and groups_open and groups_open[-1] in ("NET", "PORT"):
                    if instances == wanted:
                        count = re.search(r"\(TC\s+(\d+)\)", match.group(2))
                        if not count:
                            fail(f"{path}:{number}: net without a toggle count")
                        self.toggles[match.group(1).replace("\\", "")] = int(count.group(1))
                    continue
                match = OPEN_LINE.match(stripped)
                if match:
                    kind = match.group(1)
                    if (kind == "SAIFILE") != (not groups_open):
                        fail(f"{path}:{number}: {kind} out of place")
                    groups_open.append(kind)
                    if kind == "INSTANCE":
                        instances.append(match.group(2).replace("\\", ""))
                        found = found or instances == wanted
                    continue
                match = HEADER_LINE.match(stripped)
                if match and groups_open == ["SAIFILE"]:
                    key, value = match.groups()
                    if key == "DURATION":
                        duration = float(value)
                    elif key == "TIMESCALE":
                        timescale = value
                    continue
                fail(f"{path}:{number}: unparsed line")
        if groups_open:
            fail(f"{path} ends inside {' '.join(groups_open)}")
        if not found or not self.toggles:
            fail(f"{path} has no nets under {scope}")
        if duration is None or timescale is None:
            fail(f"{path} has no DURATION or TIMESCALE")
        match = re.match(r"^(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)$", timescale)
        if not match:
            fail(f"{path}: unread TIMESCALE {timescale}")
        nanoseconds = duration * float(match.group(1)) * TIME_UNITS[match.group(2)]
        self.cycles = nanoseconds / arguments.period
        if self.cycles <= 0:
            fail(f"{path} covers no clock cycle")

    # Toggles of a net per clock cycle
    def rate(self, net):
        self.lookups += 1
        if net not in self.toggles:
            self.misses += 1
            return 0.0
        return self.toggles[net] / self.cycles

    def check_coverage(self):
        if self.lookups and (self.lookups - self.misses) < NET_COVERAGE_MIN * self.lookups:
            fail(f"{self.path} misses {self.misses} of {self.lookups} nets looked up")


activity = Activity(arguments.saif, arguments.scope)
zero_activity = Activity(arguments.zero_saif, arguments.scope) if arguments.zero_saif else None


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
for path in [arguments.netlist] + arguments.liberty:
    require(path)
library = Library(arguments.liberty)
netlist = Netlist(arguments.netlist, library, arguments.top)

missing = [name for name in netlist.cells if name not in cells]
if missing:
    fail(f"{len(missing)} cells of the netlist have no power (first: {missing[0]})")
for name, power in cells.items():
    if name in netlist.cells and netlist.cells[name] != power.master:
        fail(f"{name} is {netlist.cells[name]} in the netlist and {power.master} in the power table")


def output_nets(instance):
    cell = netlist.cells[instance]
    return [net for pin, net in netlist.pins[instance].items() if library.is_output(cell, pin)]


def is_macro(cell):
    return not cell.startswith("sg13g2_")


def is_tie(cell):
    return cell.startswith("sg13g2_tie")


def is_passing(cell):
    return is_buffer(cell) or is_inverter(cell)


def is_synthesis_name(instance):
    return instance.startswith("u_") or re.match(r"^_\d+_$", instance) is not None


def power_of(instances, field="total"):
    return sum(getattr(cells[name], field) for name in instances)


flops = sorted(name for name, cell in netlist.cells.items() if cell in library.flops)
if not flops:
    fail("the netlist has no flip-flop")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Walked from the clock port through buffers, inverters and clock gates.
# Each tree cell keeps the number of gates ahead of it and its buffer level
# behind the last of them.
if arguments.clock not in netlist.loads:
    fail(f"clock net {arguments.clock} has no loads")
tree_buffers = {}
clock_gates = {}
clock_pin_net = {}
sram_clock_pins = 0
other_clock_loads = 0
frontier = [(arguments.clock, 0, 0)]
seen = set()
while frontier:
    net, gates_ahead, level = frontier.pop()
    if net in seen:
        continue
    seen.add(net)
    for instance, pin in netlist.loads.get(net, ()):
        cell = netlist.cells[instance]
        if cell in library.clock_gates and pin == "CLK":
            clock_gates[instance] = gates_ahead
            frontier.extend((output, gates_ahead + 1, 0) for output in output_nets(instance))
        elif is_passing(cell) and pin == "A":
            tree_buffers[instance] = (gates_ahead, level + 1)
            frontier.extend((output, gates_ahead, level + 1) for output in output_nets(instance))
        elif cell in library.flops and pin == "CLK":
            clock_pin_net[instance] = net
        elif is_macro(cell) and pin.endswith("CLK"):
            sram_clock_pins += 1
        else:
            other_clock_loads += 1
clock_cells = set(tree_buffers) | set(clock_gates)


def flops_behind(gate, through_gates):
    count = 0
    stack = output_nets(gate)
    visited = set()
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in netlist.loads.get(net, ()):
            cell = netlist.cells[instance]
            if cell in library.flops and pin == "CLK":
                count += 1
            elif is_passing(cell) and pin == "A" and instance in tree_buffers:
                stack.extend(output_nets(instance))
            elif through_gates and instance in clock_gates and pin == "CLK":
                stack.extend(output_nets(instance))
    return count


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
def register_group(instance):
    name = re.sub(r"\$_.*$", "", instance)
    return re.sub(r"\[\d+\]", "", name)


Register = collections.namedtuple("Register", "power edges changes")


def q_net(instance):
    pins = netlist.pins[instance]
    return pins.get("Q") or pins.get("Q_N")


registers = {}
for flop in flops:
    clock_net = netlist.net(flop, "CLK")
    edges = activity.rate(clock_net) / 2.0 if clock_net else 0.0
    output = q_net(flop)
    changes = activity.rate(output) if output else 0.0
    registers[flop] = Register(cells[flop].total, edges, changes)


class Tally:
    def __init__(self):
        self.flops = 0
        self.power = 0.0
        self.edges = 0.0
        self.busy = 0
        self.changes = 0.0
        self.same = 0.0

    def add(self, register):
        self.flops += 1
        self.power += register.power
        self.edges += register.edges
        self.busy += register.edges >= BUSY_EDGES
        self.changes += register.changes
        self.same += max(register.edges - register.changes, 0.0)

    def merge(self, other):
        self.flops += other.flops
        self.power += other.power
        self.edges += other.edges
        self.busy += other.busy
        self.changes += other.changes
        self.same += other.same

    def row(self, name):
        mean_edges = self.edges / self.flops if self.flops else 0.0
        same_share = 100.0 * self.same / self.edges if self.edges else 0.0
        return [name, self.flops, f"{milliwatts(self.power):.3f}", f"{mean_edges:.3f}", self.busy,
                f"{self.changes:.1f}", f"{self.same:.1f}", f"{same_share:.1f}"]


by_group = collections.defaultdict(Tally)
by_unit = collections.defaultdict(Tally)
all_registers = Tally()
for flop, register in registers.items():
    by_group[register_group(flop)].add(register)
    by_unit[flop.split(".")[0]].add(register)
    all_registers.add(register)


# ----------------------------------------------------------------------------
# Arithmetic arrays
# ----------------------------------------------------------------------------
def block_of(instance):
    parts = instance.split(".")
    return ".".join(parts[:2]) if len(parts) >= 3 else f"{parts[0]} own"


class Block:
    def __init__(self):
        self.logic = []
        self.flops = []


blocks = collections.defaultdict(Block)
for instance, cell in netlist.cells.items():
    unit = instance.split(".")[0]
    if unit not in ARRAY_UNITS or instance in clock_cells or is_tie(cell) or is_macro(cell):
        continue
    if cell in library.clock_gates:
        continue
    for key in (unit, block_of(instance)):
        if cell in library.flops:
            blocks[key].flops.append(instance)
        else:
            blocks[key].logic.append(instance)


def output_rate(instances, source):
    return sum(source.rate(net) for instance in instances for net in output_nets(instance))


def q_rate(instances, source):
    return sum(source.rate(q_net(instance)) for instance in instances if q_net(instance))


# ----------------------------------------------------------------------------
# Layout buffers
# ----------------------------------------------------------------------------
def reason_of(instance):
    for pattern, reason in LAYOUT_REASONS:
        if re.match(pattern, instance):
            return reason
    return f"other ({re.sub(r'[0-9_]+$', '', instance) or instance})"


def is_physical(cell):
    return re.match(r"sg13g2_(fill|decap|antenna)", cell) is not None


layout_buffers = {name for name, cell in netlist.cells.items()
                  if is_passing(cell) and not is_synthesis_name(name)}
top_synthesis_buffers = sum(1 for name, cell in netlist.cells.items()
                            if is_passing(cell) and re.match(r"^_\d+_$", name))

by_reason = collections.defaultdict(list)
for name in layout_buffers:
    by_reason[reason_of(name)].append(name)
others_by_reason = collections.defaultdict(list)
for name, power in cells.items():
    if is_physical(power.master):
        kind = re.sub(r"_\d+$", "", power.master.replace("sg13g2_", ""))
        others_by_reason[f"{kind} cells"].append(name)
    elif name not in netlist.cells:
        fail(f"{name} ({power.master}) has power but is not in the netlist")
    elif not is_passing(power.master) and not is_synthesis_name(name) and not is_macro(power.master):
        others_by_reason[reason_of(name)].append(name)


# The first driver up the chain that is no layout buffer, and its net
def source_of(instance):
    net = netlist.net(instance, "A")
    visited = set()
    while net in netlist.driver and net not in visited:
        visited.add(net)
        driver, _ = netlist.driver[net]
        if driver not in layout_buffers:
            return net, driver
        net = netlist.net(driver, "A")
    return net, None


by_source = collections.defaultdict(list)
source_driver = {}
for name in layout_buffers:
    net, driver = source_of(name)
    by_source[net].append(name)
    source_driver[net] = driver


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def table(headers, rows):
    columns = range(len(headers))
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in columns]
    numeric = [all(re.match(r"^[-+]?[0-9.]*%?$", str(row[index])) for row in rows) for index in columns]
    lines = []
    for row in [headers, None] + rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        fields = [f"{value:>{widths[index]}}" if numeric[index] else f"{value:<{widths[index]}}"
                  for index, value in enumerate(row)]
        lines.append("  ".join(fields).rstrip())
    return lines


def title(number, text):
    heading = f"{number} {text}"
    return ["", heading, "-" * len(heading), ""]


report = []
standard_total = cell_total - power_of(name for name, power in cells.items() if is_macro(power.master))
case = os.path.basename(arguments.saif).split(".")[0]
heading = f"Power breakdown of case {case}"
report += [
    heading,
    "=" * len(heading),
    "",
    f"Cells         {arguments.cells} ({len(cells)} cells)",
    f"Netlist       {arguments.netlist} ({len(netlist.cells)} cells, {len(flops)} flip-flops)",
    f"Activity      {arguments.saif} (scope {arguments.scope}), {activity.cycles:.1f} cycles of {arguments.period} ns",
]
if zero_activity:
    report.append(f"Zero delay    {arguments.zero_saif}, {zero_activity.cycles:.1f} cycles")
else:
    report.append("Zero delay    none given")
report += [
    f"Total         {milliwatts(cell_total):.3f} mW, standard cells {milliwatts(standard_total):.3f} mW "
    f"(figures {milliwatts(design_total):.3f} mW, {100.0 * (cell_total - design_total) / design_total:+.2f}%)",
]

# Registers
report += title(1, "Registers")
report.append("Registers by group, sorted by power (clock edges per cycle and flip-flop, loads per cycle and group):")
report.append("")
headers = ["Group", "Flops", "mW", "Edges/flop", f"Busy>={BUSY_EDGES:.0%}", "Changing", "Same value", "Same %"]
ranked = sorted(by_group.items(), key=lambda item: -item[1].power)
rows = [tally.row(name) for name, tally in ranked[:REGISTER_ROWS]]
rest = Tally()
for _, tally in ranked[REGISTER_ROWS:]:
    rest.merge(tally)
if ranked[REGISTER_ROWS:]:
    rows.append(rest.row(f"{len(ranked) - REGISTER_ROWS} other groups"))
rows.append(all_registers.row("all registers"))
report += table(headers, rows)
report.append("")
report.append(f"Of {all_registers.edges:.1f} clock edges per cycle at the flip-flops, "
              f"{all_registers.same:.1f} ({100.0 * all_registers.same / max(all_registers.edges, 1e-12):.1f}%) "
              "write the value already held.")
report.append("")
report.append("Registers by unit:")
report.append("")
rows = [tally.row(name) for name, tally in sorted(by_unit.items(), key=lambda item: -item[1].power)]
rows.append(all_registers.row("all registers"))
report += table(headers, rows)

# Arithmetic arrays
report += title(2, "Glitches in the arithmetic arrays")
report.append("Toggles per cycle of the logic outputs against those of the register outputs:")
report.append("")
headers = ["Block", "Logic cells", "Logic toggles", "Flops", "Q toggles", "Ratio", "Logic mW"]
if zero_activity:
    headers += ["Zero-delay logic", "Delayed/zero", "Q delayed/zero"]
rows = []
for unit in ARRAY_UNITS:
    keys = [unit] + sorted(key for key in blocks if key.startswith(unit + ".")) + [f"{unit} own"]
    for key in keys:
        if key not in blocks:
            continue
        block = blocks[key]
        logic = output_rate(block.logic, activity)
        changes = q_rate(block.flops, activity)
        row = [key, len(block.logic), f"{logic:.1f}", len(block.flops), f"{changes:.1f}",
               f"{logic / changes:.2f}" if changes else "-", f"{milliwatts(power_of(block.logic)):.3f}"]
        if zero_activity:
            zero_logic = output_rate(block.logic, zero_activity)
            zero_changes = q_rate(block.flops, zero_activity)
            row += [f"{zero_logic:.1f}", f"{logic / zero_logic:.2f}" if zero_logic else "-",
                    f"{changes / zero_changes:.2f}" if zero_changes else "-"]
        rows.append(row)
report += table(headers, rows)

# Layout buffers
report += title(3, "Buffers that the layout added")
report.append("Buffers and inverters of the layout by reason:")
report.append("")
headers = ["Reason", "Cells", "Area um2", "mW"]


def reason_rows(groups_of):
    rows = []
    for reason, names in sorted(groups_of.items(), key=lambda item: -power_of(item[1])):
        rows.append([reason, len(names), f"{power_of(names, 'area'):.0f}", f"{milliwatts(power_of(names)):.3f}"])
    return rows


rows = reason_rows(by_reason)
rows.append(["all layout buffers", len(layout_buffers), f"{power_of(layout_buffers, 'area'):.0f}",
             f"{milliwatts(power_of(layout_buffers)):.3f}"])
report += table(headers, rows)
report.append("")
report.append(f"The {top_synthesis_buffers} buffers and inverters of synthesis at the top level (_N_) "
              "are not counted.")
if others_by_reason:
    report.append("")
    report.append("Other cells of the layout:")
    report.append("")
    report += table(headers, reason_rows(others_by_reason))
report.append("")
report.append(f"Nets that carry the most layout buffers, traced up through buffers and inverters "
              f"({len(by_source)} nets in all):")
report.append("")
rows = []
for net, names in sorted(by_source.items(), key=lambda item: (-len(item[1]), item[0]))[:NET_ROWS]:
    driver = source_driver[net]
    driver_text = f"{driver} ({netlist.cells[driver]})" if driver else "port"
    rows.append([net, len(names), f"{milliwatts(power_of(names)):.3f}", driver_text])
report += table(["Net", "Buffers", "mW", "Driver"], rows)

# Clock network
report += title(4, "Clock network")
unit_gates = sorted((name for name in clock_gates if name.endswith("gate_cell")),
                    key=lambda name: (-cells[name].total, name))
report.append("Clock gates of the RTL (edges per cycle at the gated clock):")
report.append("")
rows = []
for gate in unit_gates:
    edges = sum(activity.rate(net) for net in output_nets(gate)) / 2.0
    rows.append([gate, f"{milliwatts(cells[gate].total):.3f}", f"{edges:.3f}",
                 flops_behind(gate, False), flops_behind(gate, True)])
report += table(["Gate", "mW", "Edges", "Flops", "Flops behind"], rows)
report.append("")
report.append("Clock gates of synthesis by owner:")
report.append("")
owners = collections.defaultdict(list)
for gate in clock_gates:
    if gate not in unit_gates:
        owners[re.sub(r"\.?clockgate\$.*$", "", gate) or "top"].append(gate)
rows = []
for owner, gates in sorted(owners.items(), key=lambda item: -power_of(item[1])):
    driven = sum(flops_behind(gate, False) for gate in gates)
    edges = sum(activity.rate(net) for gate in gates for net in output_nets(gate)) / 2.0 / len(gates)
    rows.append([owner, len(gates), f"{milliwatts(power_of(gates)):.3f}", f"{edges:.3f}", driven,
                 f"{driven / len(gates):.1f}"])
all_gates = list(clock_gates)
rows.append(["all gates", len(all_gates), f"{milliwatts(power_of(all_gates)):.3f}", "",
             sum(flops_behind(gate, False) for gate in all_gates), ""])
report += table(["Owner", "Gates", "mW", "Edges", "Flops", "Per gate"], rows)
report.append("")
report.append(f"{sum(1 for flop in flops if flop in clock_pin_net)} of {len(flops)} flip-flops and "
              f"{sram_clock_pins} SRAM clock pins are reached from {arguments.clock}, "
              f"and {other_clock_loads} other pins load the clock network.")

report.append("")
report.append("Tree buffers and inverters by the gates ahead of them and their level behind the last gate:")
report.append("")
levels = collections.defaultdict(list)
for name, key in tree_buffers.items():
    levels[key].append(name)
rows = []
for (gates_ahead, level), names in sorted(levels.items()):
    edges = sum(activity.rate(net) for name in names for net in output_nets(name)) / 2.0 / len(names)
    rows.append([gates_ahead, level, len(names), f"{power_of(names, 'area'):.0f}",
                 f"{milliwatts(power_of(names)):.3f}", f"{edges:.3f}"])
rows.append(["all", "", len(tree_buffers), f"{power_of(tree_buffers, 'area'):.0f}",
             f"{milliwatts(power_of(tree_buffers)):.3f}", ""])
report += table(["Gates", "Level", "Cells", "Area um2", "mW", "Edges"], rows)

report.append("")
leaf_nets = set(clock_pin_net.values())
leaf_drivers = {netlist.driver[net][0] for net in leaf_nets if net in netlist.driver}
report.append("Clock network against the power groups of OpenSTA:")
report.append("")
clock_total = power_of(clock_cells)
rows = [
    ["clock gates", len(clock_gates), f"{milliwatts(power_of(clock_gates)):.3f}"],
    ["tree buffers and inverters", len(tree_buffers), f"{milliwatts(power_of(tree_buffers)):.3f}"],
    ["clock network", len(clock_cells), f"{milliwatts(clock_total):.3f}"],
    ["clock group of the figures", "", f"{milliwatts(groups['clock'][3]):.3f}"],
    ["leaf nets, switching of their drivers", len(leaf_nets),
     f"{milliwatts(power_of(leaf_drivers, 'switching')):.3f}"],
    ["flip-flops, internal", len(flops), f"{milliwatts(power_of(flops, 'internal')):.3f}"],
    ["flip-flops, all", len(flops), f"{milliwatts(power_of(flops)):.3f}"],
    ["register group of the figures", "", f"{milliwatts(groups['register'][3]):.3f}"],
]
report += table(["Part", "Cells", "mW"], rows)

activity.check_coverage()
if zero_activity:
    zero_activity.check_coverage()

os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
with open(arguments.output, "w") as output:
    output.write("\n".join(report) + "\n")
print(f"power-breakdown: {arguments.output}, {milliwatts(cell_total):.3f} mW over {len(cells)} cells, "
      f"{activity.misses} of {activity.lookups} nets without activity")
