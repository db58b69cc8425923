#!/usr/bin/env python3
# ============================================================================
# views_check.py  Hand-off views read back against the layout
# ============================================================================

import argparse
import math
import pathlib
import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# The views and sign-off extract with different rules and via resistances
TIMING_TOLERANCE_NS = 0.05

# An output's load axis starts at the wire inside the block between its
# cell and its pin, which a timer at the chip does not add: the axis must
# start near zero, or the chip reads the delay far below the table.
LOAD_AXIS_START_PF = 0.010


class Results:
    def __init__(self):
        self.rows = []

    def add(self, item, view, layout, passed):
        self.rows.append((item, str(view), str(layout), passed))

    def fail(self, item, reason):
        self.rows.append((item, reason, "", False))

    def print(self):
        widths = [max(len(row[i]) for row in self.rows + [("Item", "View", "Layout")]) for i in range(3)]
        header = f"{'Item':{widths[0]}}  {'View':{widths[1]}}  {'Layout':{widths[2]}}  Result"
        print(header)
        print("-" * len(header))
        for item, view, layout, passed in self.rows:
            print(f"{item:{widths[0]}}  {view:{widths[1]}}  {layout:{widths[2]}}  {'pass' if passed else 'FAIL'}")
        failed = sum(not row[3] for row in self.rows)
        return failed


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def read_lef(path, macro_name):
    text = re.sub(r"#[^\n]*", "", pathlib.Path(path).read_text())
    tokens = text.split()
    macro = None
    index = 0
    while index < len(tokens):
        if tokens[index] == "MACRO" and tokens[index + 1] == macro_name:
            macro = {"size": None, "pins": {}, "obstructions": {}}
            index += 2
            break
        index += 1
    if macro is None:
        raise ValueError(f"no macro {macro_name} in {path}")

    pin = None
    layer = None
    in_obstruction = False
    while index < len(tokens):
        token = tokens[index]
        if token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
            index += 5
            continue
        if token == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][tokens[index + 1]] = pin
            index += 2
            continue
        if token == "OBS":
            in_obstruction = True
            index += 1
            continue
        if token == "END":
            name = tokens[index + 1] if index + 1 < len(tokens) else ""
            if name == macro_name:
                break
            if pin is not None and pin is macro["pins"].get(name):
                pin = None
                index += 2
                continue
            if pin is None:
                in_obstruction = False
            index += 1
            continue
        if token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[index + 1]
            index += 3
            continue
        if token == "USE" and pin is not None:
            pin["use"] = tokens[index + 1]
            index += 3
            continue
        if token == "LAYER":
            layer = tokens[index + 1]
            index += 3
            continue
        if token == "RECT":
            box = tuple(round(float(value), 3) for value in tokens[index + 1:index + 5])
            if pin is not None:
                pin["shapes"].add((layer, box))
            elif in_obstruction:
                macro["obstructions"].setdefault(layer, set()).add(box)
            index += 6
            continue
        index += 1
    return macro


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def orient_box(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    units = 1000
    die = None
    pins = {}
    statement = []
    in_pins = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                statement.extend(line.split())
                if statement and statement[-1] == ";":
                    name, pin = parse_def_pin(statement)
                    pins[name] = pin
                    statement = []
    if die is None or not pins:
        raise ValueError(f"no die area or no pins in {path}")
    scale = 1.0 / units
    for pin in pins.values():
        pin["shapes"] = {(layer, tuple(round((value - die[index % 2]) * scale, 3) for index, value in enumerate(box)))
                         for layer, box in pin["shapes"]}
    size = (round((die[2] - die[0]) * scale, 3), round((die[3] - die[1]) * scale, 3))
    return {"size": size, "pins": pins}


def parse_def_pin(tokens):
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
    pending = []
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "DIRECTION":
            pin["direction"] = tokens[index + 1]
        elif token == "USE":
            pin["use"] = tokens[index + 1]
        elif token == "LAYER":
            layer = tokens[index + 1]
            numbers = []
            index += 2
            if tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            while len(numbers) < 4:
                if re.fullmatch(r"-?\d+", tokens[index]):
                    numbers.append(int(tokens[index]))
                index += 1
            pending.append((layer, tuple(numbers)))
            continue
        elif token in ("FIXED", "PLACED", "COVER"):
            x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
            for layer, box in pending:
                x1, y1, x2, y2 = orient_box(box, orient)
                pin["shapes"].add((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
            pending = []
            index += 6
            continue
        index += 1
    return name, pin


# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    return read_liberty_text(pathlib.Path(path).read_text(), path)


def read_liberty_text(text, path):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while tokens[end] != ";":
                end += 1
            stack[-1]["attributes"][token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if following == "(":
            end = index + 2
            while tokens[end] != ")":
                end += 1
            arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = {"type": token, "name": ",".join(arguments), "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1]["attributes"][token] = arguments
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
            continue
        index += 1
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if not libraries:
        raise ValueError(f"no library group in {path}")
    return libraries[0]


def read_cell_liberty(path, cell_name):
    # Only the header and one cell are parsed, because a kit library is large
    text = pathlib.Path(path).read_text()
    first_cell = re.search(r"^\s*cell\s*\(", text, re.M)
    start = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell_name), text, re.M)
    if not first_cell or not start:
        raise ValueError(f"no cell {cell_name} in {path}")
    depth = 0
    end = text.index("{", start.start())
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    header = text[:first_cell.start()]
    scratch = pathlib.Path(path).name
    library = read_liberty_text(header + text[start.start():end + 1] + "\n}\n", scratch)
    return library, next(group for group in library["groups"] if group["type"] == "cell")


def numbers(values):
    return [[float(value) for value in row.split(",")] for row in values]


# Tables are extended linearly past their ends, as the timer does
def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    for index in range(len(axis) - 2):
        if value <= axis[index + 1]:
            break
    else:
        index = len(axis) - 2
    return index, index + 1, (value - axis[index]) / (axis[index + 1] - axis[index])


def table_value(library, table, first, second=0.0):
    template = next(group for group in library["groups"]
                    if group["type"] == "lu_table_template" and group["name"] == table["name"])
    axes = []
    for number in ("1", "2"):
        values = table["attributes"].get(f"index_{number}") or template["attributes"].get(f"index_{number}")
        if values:
            axes.append((template["attributes"][f"variable_{number}"], numbers(values)[0]))
    rows = numbers(table["attributes"]["values"])
    chosen = []
    for variable, axis in axes:
        wanted = first if variable in ("related_pin_transition", "input_net_transition") else second
        chosen.append(interpolate(axis, wanted))
    if len(chosen) == 1:
        low, high, part = chosen[0]
        row = rows[0]
        return row[low] + part * (row[high] - row[low])
    (row_low, row_high, row_part), (column_low, column_high, column_part) = chosen
    def at(row):
        return rows[row][column_low] + column_part * (rows[row][column_high] - rows[row][column_low])
    return at(row_low) + row_part * (at(row_high) - at(row_low))


def liberty_pins(library):
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    pins = {}
    def gather(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                pins[child["name"]] = child
            elif child["type"] == "bus":
                gather(child)
    for cell in cells:
        gather(cell)
    return pins


def pin_arcs(pin, timing_type):
    return [group for group in pin["groups"]
            if group["type"] == "timing" and group["attributes"].get("timing_type") == timing_type]


def arc_value(library, arcs, kinds, transition, load, pick):
    values = [table_value(library, table, transition, load)
              for arc in arcs for table in arc["groups"] if table["type"] in kinds]
    return pick(values) if values else None


# ----------------------------------------------------------------------------
# Port timing of the sign-off run
# ----------------------------------------------------------------------------
def read_session(path):
    session = {"slacks": {}, "ends": {}, "input_delay": {}, "output_delay": {}, "driver": {}, "load": {}}
    for line in pathlib.Path(path).read_text().splitlines():
        row = line.split("\t")
        kind = row[0]
        if kind == "clock":
            session["period"] = float(row[2])
        elif kind == "reference":
            session["reference"] = (row[2], float(row[3]))
        elif kind == "slack":
            side, at_port, slack, end, start = row[1], row[3] == "1", float(row[4]), row[5], row[6]
            session["ends"][(side, end)] = start
            key = (side, "output", end) if at_port else (side, "input", start)
            if key in session["slacks"] and session["slacks"][key] <= slack:
                continue
            session["slacks"][key] = slack
        elif kind == "sdc":
            command, arguments = row[1], row[2:]
            ports = [value[6:] for value in arguments if value.startswith("ports:")]
            if command == "set_clock_uncertainty":
                session[f"uncertainty{arguments[0]}"] = float(arguments[1])
            elif command == "set_timing_derate":
                session[f"derate{arguments[0]}"] = float(arguments[1])
            elif command in ("set_input_delay", "set_output_delay"):
                side = "max" if "-max" in arguments else "min"
                for port in ports:
                    session[command[4:]][(side, port)] = float(arguments[0])
            elif command == "set_driving_cell":
                for port in ports:
                    session["driver"][port] = (arguments[arguments.index("-lib_cell") + 1],
                                               arguments[arguments.index("-pin") + 1])
            elif command == "set_load":
                for port in ports:
                    session["load"][port] = float(arguments[-2]) / 1000.0
    for key in ("period", "reference", "uncertainty-setup", "uncertainty-hold", "derate-early", "derate-late"):
        if key not in session:
            raise ValueError(f"no {key} in {path}")
    return session


# Worst setup path of each port in the session that wrote the view
def read_ports(path):
    ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        way, port, slack, arrival, other = line.split("\t")
        ports[port] = {"way": way, "slack": float(slack), "arrival": float(arrival), "other": other}
    if not ports:
        raise ValueError(f"no port in {path}")
    return ports


def load_axis_start(library, arcs):
    starts = []
    for arc in arcs:
        for table in arc["groups"]:
            if table["type"] not in ("cell_rise", "cell_fall"):
                continue
            template = next(group for group in library["groups"]
                            if group["type"] == "lu_table_template" and group["name"] == table["name"])
            for number in ("1", "2"):
                if template["attributes"].get(f"variable_{number}") == "total_output_net_capacitance":
                    values = table["attributes"].get(f"index_{number}") or template["attributes"][f"index_{number}"]
                    starts.append(numbers(values)[0][0])
    return max(starts) if starts else None


class Drivers:
    def __init__(self, folder):
        self.folder = pathlib.Path(folder)
        self.cells = {}

    # A driving cell adds only the part of its delay that grows with the
    # load, as in the timer
    def drive(self, corner, cell_name, pin_name, load):
        key = (corner, cell_name)
        if key not in self.cells:
            self.cells[key] = read_cell_liberty(self.folder / f"sg13g2_stdcell_{corner}.lib", cell_name)
        library, cell = self.cells[key]
        pin = next(group for group in cell["groups"] if group["type"] == "pin" and group["name"] == pin_name)
        arcs = [group for group in pin["groups"] if group["type"] == "timing"]
        delay = arc_value(library, arcs, ("cell_rise", "cell_fall"), 0.0, load, max)
        unloaded = arc_value(library, arcs, ("cell_rise", "cell_fall"), 0.0, 0.0, max)
        slew = arc_value(library, arcs, ("rise_transition", "fall_transition"), 0.0, load, max)
        return delay - unloaded, slew


def check_timing(results, views, timing_folder, drivers, shown):
    for view in views:
        match = re.search(r"_(func|shift)_(\w+)\.lib$", view)
        if not match:
            results.fail(pathlib.Path(view).name, "no mode and corner in the name")
            continue
        mode, corner = match.groups()
        label = f"{mode} {corner.split('_')[0]}"
        try:
            compare_session(results, view, mode, corner, timing_folder, drivers, shown)
        except (OSError, ValueError, IndexError, KeyError, StopIteration) as error:
            results.fail(f"{label} timing", f"cannot be read: {error}")


def compare_session(results, view, mode, corner, timing_folder, drivers, shown):
    label = f"{mode} {corner.split('_')[0]}"
    library = read_liberty(view)
    pins = liberty_pins(library)
    session = read_session(pathlib.Path(timing_folder) / "timing" / mode / corner / "sta.tsv")
    stem = pathlib.Path(view).name[:-len(f"_{mode}_{corner}.lib")]
    own = read_ports(pathlib.Path(view).parent / "work" / f"{stem}_{mode}_{corner}_ports.tsv")

    period = session["period"]
    early, late = session["derate-early"], session["derate-late"]
    reference = session["reference"][1]
    clock_cell = session["driver"].get("clk")
    clock_load = float(pins["clk"]["attributes"]["capacitance"])
    clock_delay, clock_slew = drivers.drive(corner, *clock_cell, clock_load) if clock_cell else (0.0, 0.0)

    # Setup and clock-to-output figures that sign-off's slack implies,
    # counted from the clk pin as in the view
    gaps = {}
    masked = set()
    axis_starts = []
    for (side, way, port), slack in session["slacks"].items():
        if side != "max" or port not in pins or port in ("clk", "rst_n"):
            continue
        delay = session[f"{way}_delay"].get((side, port))
        if delay is None:
            continue
        pin = pins[port]
        if way == "input":
            driver = session["driver"].get(port)
            load = float(pin["attributes"].get("capacitance", 0))
            port_delay = drivers.drive(corner, *driver, load)[0] if driver else 0.0
            kind = "setup"
            value = arc_value(library, pin_arcs(pin, "setup_rising"),
                              ("rise_constraint", "fall_constraint"), clock_slew, 0.0, max)
            implied = (period - session["uncertainty-setup"] - delay - late * reference
                       - late * port_delay + early * clock_delay - slack)
            # Sign-off names one start for each endpoint. Where the worst
            # endpoint of this input has another start there, the input's
            # own path is not in sign-off's report, and the figure comes
            # from the session that wrote the view.
            if port not in own:
                results.fail(f"{label} setup {port}", "no path in the view's session")
                continue
            other = session["ends"].get((side, own[port]["other"]))
            if other is not None and other != port:
                masked.add(port)
                implied = period - session["uncertainty-setup"] - own[port]["slack"] - own[port]["arrival"]
        else:
            kind = "output"
            # The view gives its early delays in the arcs with an sdf_cond
            arcs = [arc for arc in pin_arcs(pin, "rising_edge") if "sdf_cond" not in arc["attributes"]]
            value = arc_value(library, arcs, ("cell_rise", "cell_fall"), clock_slew,
                              session["load"].get(port, 0.0), max)
            implied = (period - session["uncertainty-setup"] + early * reference - delay - slack
                       - late * clock_delay)
            start = load_axis_start(library, arcs)
            if start is not None:
                axis_starts.append((start, port))
        gaps.setdefault(kind, []).append((port, value, implied))

    # Sign-off derates every delay by 5% early and late, while the model's
    # arcs are not all derated, and its common clock path credit is not
    # known from the slack rows. The bound is the derate share of the
    # path from the reference register plus the tolerance.
    def bound(value):
        return TIMING_TOLERANCE_NS + (late - 1) * (reference + abs(value))

    if not gaps:
        results.fail(f"{label} timing", "no port path in the sign-off run")
        return
    for kind in ("setup", "output"):
        entries = gaps.get(kind, [])
        for port in [port for port, value, _ in entries if value is None]:
            results.fail(f"{label} {kind} {port}", "no arc in the view")
        entries = [entry for entry in entries if entry[1] is not None]
        if not entries:
            continue
        for port, value, implied in entries:
            if port in shown and mode == "func" and corner.startswith("slow"):
                source = " (session)" if port in masked else ""
                results.add(f"{label} {kind} {port}{source} (ns)", f"{value:.3f}", f"{implied:.3f}",
                            abs(value - implied) <= bound(value))
        port, value, implied = max(entries, key=lambda entry: abs(entry[1] - entry[2]) - bound(entry[1]))
        shared = sum(entry[0] in masked for entry in entries)
        ports = f"{len(entries)} ports" + (f", {shared} from the session" if shared else "")
        results.add(f"{label} {kind}, {ports}", f"worst {port} {value - implied:+.3f} ns",
                    f"within {bound(value):.3f} ns", abs(value - implied) <= bound(value))
    if axis_starts:
        start, port = max(axis_starts)
        results.add(f"{label} output load axis, {len(axis_starts)} ports", f"starts at {start:.4f} pF ({port})",
                    f"at most {LOAD_AXIS_START_PF} pF", start <= LOAD_AXIS_START_PF)
    else:
        results.fail(f"{label} output load axis", "no output table in the view")


# ----------------------------------------------------------------------------
# Interface
# ----------------------------------------------------------------------------
def read_port_edges(path):
    edges = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^``(\w+)``\s+(in|out)\s+\d+\s+([NSEW])\s", line)
        if match:
            edges[match.group(1)] = match.group(3)
    if not edges:
        raise ValueError(f"no port table in {path}")
    return edges


def pin_edges(shapes, size):
    width, height = size
    edges = set()
    for _, (x1, y1, x2, y2) in shapes:
        if math.isclose(x1, 0, abs_tol=1e-3):
            edges.add("W")
        if math.isclose(x2, width, abs_tol=1e-3):
            edges.add("E")
        if math.isclose(y1, 0, abs_tol=1e-3):
            edges.add("S")
        if math.isclose(y2, height, abs_tol=1e-3):
            edges.add("N")
    return "".join(sorted(edges)) or "none"


def check_abstract(results, lef, layout, port_edges):
    results.add("size (um)", "%g x %g" % lef["size"], "%g x %g" % layout["size"],
                all(math.isclose(a, b, abs_tol=1e-3) for a, b in zip(lef["size"], layout["size"])))

    view_names = set(lef["pins"])
    layout_names = set(layout["pins"])
    results.add("pins", len(view_names), len(layout_names), view_names == layout_names)
    for name in sorted(view_names ^ layout_names):
        results.fail(f"pin {name}", "in the view only" if name in view_names else "in the layout only")

    common = sorted(view_names & layout_names)
    signal = [name for name in common if lef["pins"][name]["use"] not in ("POWER", "GROUND")]
    supply = [name for name in common if name not in signal]

    moved = [name for name in common if lef["pins"][name]["shapes"] != layout["pins"][name]["shapes"]]
    results.add("pin shapes and layers", f"{len(common) - len(moved)} alike", f"{len(common)} pins", not moved)
    for name in moved[:10]:
        results.add(f"pin {name}", sorted(lef["pins"][name]["shapes"])[:1], sorted(layout["pins"][name]["shapes"])[:1], False)

    turned = [name for name in common
              if (lef["pins"][name]["direction"], lef["pins"][name]["use"])
              != (layout["pins"][name]["direction"], layout["pins"][name]["use"])]
    results.add("pin direction and use", f"{len(common) - len(turned)} alike", f"{len(common)} pins", not turned)

    layers = {}
    for name in signal:
        for layer, _ in lef["pins"][name]["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    results.add("signal pin layers", " ".join(f"{layer} {count}" for layer, count in sorted(layers.items())),
                "Metal1 to Metal5", set(layers) <= set(SIGNAL_LAYERS))

    counts = {}
    astray = []
    for name in signal:
        view_edge = pin_edges(lef["pins"][name]["shapes"], lef["size"])
        layout_edge = pin_edges(layout["pins"][name]["shapes"], layout["size"])
        port = name.split("[")[0]
        wanted = port_edges.get(port, "?")
        counts[view_edge] = counts.get(view_edge, 0) + 1
        if not (view_edge == layout_edge == wanted):
            astray.append((name, view_edge, layout_edge, wanted))
    results.add("signal pin edges", " ".join(f"{edge} {count}" for edge, count in sorted(counts.items())),
                "as the port table" if not astray else f"{len(astray)} apart", not astray)
    for name, view_edge, layout_edge, wanted in astray[:10]:
        results.add(f"edge of {name}", view_edge, f"{layout_edge} (table {wanted})", False)

    # Obstructions and supplies
    width, height = lef["size"]
    whole = (0.0, 0.0, round(width, 3), round(height, 3))
    for layer in SIGNAL_LAYERS:
        boxes = lef["obstructions"].get(layer, set())
        results.add(f"obstruction {layer}", "whole die" if whole in boxes else f"{len(boxes)} shapes", "whole die",
                    whole in boxes)
    top_boxes = lef["obstructions"].get(SUPPLY_LAYER, set())
    results.add(f"obstruction {SUPPLY_LAYER}", "whole die" if whole in top_boxes else f"{len(top_boxes)} shapes",
                "any", True)

    for name in supply:
        shapes = lef["pins"][name]["shapes"]
        layers_used = sorted({layer for layer, _ in shapes})
        results.add(f"supply pin {name}", f"{len(shapes)} shapes on {' '.join(layers_used)}",
                    f"{len(layout['pins'][name]['shapes'])} shapes", layers_used == [SUPPLY_LAYER])
    if not supply:
        results.fail("supply pins", "none in the view")

    on_chip_layer = [name for name, pin in lef["pins"].items() if any(layer == CHIP_LAYER for layer, _ in pin["shapes"])]
    if CHIP_LAYER in lef["obstructions"]:
        on_chip_layer.append("OBS")
    results.add(f"shapes on {CHIP_LAYER}", len(on_chip_layer), 0, not on_chip_layer)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="d2d")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--cell-libraries", required=True)
    parser.add_argument("--shown", nargs="*", default=[
        "test_data[0]", "test_data[20]", "ref_data[47]", "test_valid", "defect_ready",
        "defect_data[0]", "defect_data[63]", "defect_valid"])
    arguments = parser.parse_args()

    results = Results()
    try:
        check_abstract(results, read_lef(arguments.lef, arguments.top), read_def(arguments.layout),
                       read_port_edges(arguments.interface))
    except (OSError, ValueError, IndexError, KeyError) as error:
        results.fail("abstract", f"cannot be read: {error}")
    check_timing(results, arguments.liberty, arguments.timing, Drivers(arguments.cell_libraries), arguments.shown)

    failed = results.print()
    if failed:
        print(f"FAIL check-views: {failed} of {len(results.rows)} items differ or cannot be read")
        return 1
    print(f"PASS check-views: {len(results.rows)} items agree")
    return 0


if __name__ == "__main__":
    sys.exit(main())
