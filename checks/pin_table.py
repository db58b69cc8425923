#!/usr/bin/env python3
# ============================================================================
# pin_table.py  Pin and supply tables from the layout's DEF
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--interface", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--supply-output", required=True)
parser.add_argument("--command", required=True)
arguments = parser.parse_args()

problems = []

BORDER = re.compile(r"^=+( +=+)+\s*$")
TITLE_LINE = re.compile(r"^([=\-~^])\1{3,}\s*$")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
EDGE_NAMES = {"S": "south", "W": "west", "N": "north", "E": "east"}


def fail(message):
    print(f"FAIL pin table: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Interface document
# ----------------------------------------------------------------------------
def sections(lines):
    found = {}
    title = None
    for index, line in enumerate(lines):
        if index and TITLE_LINE.match(line) and lines[index - 1].strip() and not TITLE_LINE.match(lines[index - 1]):
            title = lines[index - 1].strip()
            found[title] = []
        elif title is not None:
            found[title].append(line)
    return found


def section(found, pattern):
    for title, lines in found.items():
        if re.search(pattern, title, re.IGNORECASE):
            return lines
    fail(f"no section titled like '{pattern}' in {arguments.interface}")


def first_table(lines):
    borders = [index for index, line in enumerate(lines) if BORDER.match(line)]
    if len(borders) < 3:
        fail(f"no simple table in a section of {arguments.interface}")
    spans = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = []
        for number, (start, end) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip().strip("`"))
        rows.append(cells)
    return rows


def expand(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


document = pathlib.Path(arguments.interface)
if not document.is_file():
    fail(f"{arguments.interface} not found")
found = sections(document.read_text().splitlines())

# Ports with their direction, width and edge
ports = {}
for cells in first_table(section(found, r"^\d+ ports$")):
    if not cells[0]:
        continue
    name, direction, width, edge = cells[:4]
    ports[name] = (direction, int(width), edge)
if not ports:
    fail(f"no ports in the port table of {arguments.interface}")


def bits_of(name):
    direction, width, edge = ports[name]
    return [name] if width == 1 else expand(name, 0, width - 1)


# South edge, west to east, as the lane map lists it
lane_map = section(found, r"lane map")
south_order = []
for cells in first_table(lane_map):
    name, bits = cells[1], cells[2]
    if name not in ports:
        fail(f"lane map row {cells[0]} names {name}, which is not in the port table")
    span = re.fullmatch(r"(\d+)\s*-\s*(\d+)", bits)
    if span:
        south_order += expand(name, int(span.group(1)), int(span.group(2)))
    elif not re.fullmatch(r"\d+", bits):
        fail(f"lane map row {cells[0]} gives bits '{bits}', neither a bit nor a range")
    elif ports[name][1] == 1:
        south_order.append(name)
    else:
        south_order.append(f"{name}[{bits}]")

# West edge, north to south, from the sentence that gives its order
sentence = next((part for part in re.split(r"(?<=\.)\s", " ".join(lane_map)) if "west edge" in part), None)
if sentence is None:
    fail(f"no west edge order in the lane map section of {arguments.interface}")
west_order = []
tokens = re.findall(r"``([^`]+)``|\b(to)\b", sentence)
index = 0
while index < len(tokens):
    name = tokens[index][0]
    if index + 2 < len(tokens) and tokens[index + 1][1] == "to":
        first = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        last = re.fullmatch(r"(\w+)\[(\d+)\]", tokens[index + 2][0])
        if not first or not last or first.group(1) != last.group(1):
            fail(f"cannot read the range {name} to {tokens[index + 2][0]} of the west edge order")
        west_order += expand(first.group(1), int(first.group(2)), int(last.group(2)))
        index += 3
    elif name:
        west_order.append(name)
        index += 1
    else:
        index += 1

order = south_order + west_order
expected = [bit for name in ports for bit in bits_of(name)]
if sorted(order) != sorted(expected):
    missing = sorted(set(expected) - set(order))
    extra = sorted(set(order) - set(expected))
    repeated = sorted({bit for bit in order if order.count(bit) > 1})
    fail(f"the lane map and west edge order do not list each port bit once "
         f"(missing {missing[:8]}, unknown {extra[:8]}, repeated {repeated[:8]})")
edge_of_bit = {bit: ports[name][2] for name in ports for bit in bits_of(name)}
direction_of_bit = {bit: ports[name][0] for name in ports for bit in bits_of(name)}


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# Only the header and the PINS section are read, so the rest of a large DEF
# is never loaded.
def_path = pathlib.Path(arguments.def_file)
if not def_path.is_file():
    fail(f"{arguments.def_file} not found")

units = None
die = None
declared = None
statements = []
with def_path.open() as layout:
    inside = False
    text = []
    for line in layout:
        words = line.split()
        if not inside:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["PINS"]:
                declared = int(words[1])
                inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        text.append(line)
    else:
        fail(f"no complete PINS section in {arguments.def_file}")
if units is None or die is None:
    fail(f"no UNITS or DIEAREA before the PINS section of {arguments.def_file}")
statements = [statement.split() for statement in " ".join(text).split(";") if statement.strip()]
if len(statements) != declared:
    fail(f"PINS declares {declared} pins and holds {len(statements)}")

# DEF orientations as a map of a shape's offset
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_pin(words):
    name = words[1].replace("\\", "")
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            opening = words.index("(", index)
            numbers = [int(value) for value in words[opening:opening + 8] if value not in "()"]
            pending.append((words[index + 1], numbers))
        elif word in ("FIXED", "PLACED", "COVER"):
            x, y = int(words[index + 2]), int(words[index + 3])
            turn = ORIENT[words[index + 5]]
            for layer, (x1, y1, x2, y2) in pending:
                corners = [turn(x1, y1), turn(x2, y2)]
                xs = [x + corner[0] for corner in corners]
                ys = [y + corner[1] for corner in corners]
                pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            pending = []
        index += 1
    if pending:
        problems.append(f"{name}: shapes without a placement")
    return pin


pins = {}
for words in statements:
    if words[:1] != ["-"]:
        fail(f"cannot read a PINS statement beginning {' '.join(words[:4])}")
    pin = read_pin(words)
    if not pin["shapes"]:
        problems.append(f"{pin['name']}: no placed shape")
    pins[pin["name"]] = pin


def um(value):
    return value / units


def edge(shape):
    layer, x1, y1, x2, y2 = shape
    touches = []
    if y1 <= die[1]:
        touches.append("S")
    if x1 <= die[0]:
        touches.append("W")
    if y2 >= die[3]:
        touches.append("N")
    if x2 >= die[2]:
        touches.append("E")
    return touches[0] if len(touches) == 1 else None


# ----------------------------------------------------------------------------
# Signal pins against the interface
# ----------------------------------------------------------------------------
signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
for bit in order:
    if bit not in signals:
        problems.append(f"{bit}: in the interface, missing from the layout")
for name in signals:
    if name not in edge_of_bit:
        problems.append(f"{name}: in the layout, not in the interface")

rows = []
for bit in order:
    pin = signals.get(bit)
    if pin is None:
        continue
    if len(pin["shapes"]) != 1:
        problems.append(f"{bit}: {len(pin['shapes'])} shapes, one expected")
        continue
    shape = pin["shapes"][0]
    layer, x1, y1, x2, y2 = shape
    side = edge(shape)
    direction = DIRECTIONS.get(pin["direction"], pin["direction"])
    if side != edge_of_bit[bit]:
        problems.append(f"{bit}: on the {EDGE_NAMES.get(side, 'no single')} edge, the interface gives {EDGE_NAMES[edge_of_bit[bit]]}")
    if direction != direction_of_bit[bit]:
        problems.append(f"{bit}: direction {direction}, the interface gives {direction_of_bit[bit]}")
    rows.append((bit, direction, side, layer, um(x2 - x1), um(y2 - y1), um(x1 + x2) / 2, um(y1 + y2) / 2))

# The order must be the layout's own: west to east on the south edge,
# north to south on the west edge
south = [(row[0], row[6]) for row in rows if row[0] in south_order]
west = [(row[0], -row[7]) for row in rows if row[0] in west_order]
for pins_in_order, direction in ((south, "west to east in the lane map order"), (west, "north to south in the documented order")):
    for (earlier, position), (later, next_position) in zip(pins_in_order, pins_in_order[1:]):
        if next_position <= position:
            problems.append(f"{later} does not follow {earlier} {direction}")
            break

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
supplies = [pin for pin in pins.values() if pin["use"] in ("POWER", "GROUND")]
if not supplies:
    problems.append("no supply pins in the layout")
supply_rows = []
for pin in sorted(supplies, key=lambda pin: pin["use"] != "POWER"):
    layers = sorted({shape[0] for shape in pin["shapes"]})
    upright = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in pin["shapes"])
    if len(layers) != 1 or not upright:
        problems.append(f"{pin['name']}: straps on {', '.join(layers)}, not all running north to south on one layer")
        continue
    centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
    widths = {shape[3] - shape[1] for shape in pin["shapes"]}
    pitches = {round(later - earlier) for earlier, later in zip(centres, centres[1:])}
    supply_rows.append((
        pin["name"], pin["use"].lower(), layers[0], len(centres),
        "{:.2f}".format(um(max(widths))) if len(widths) == 1 else "varies",
        "{:.2f}".format(um(pitches.pop())) if len(pitches) == 1 else "varies",
        "{:.2f}".format(um(centres[0])), "{:.2f}".format(um(centres[-1])),
        "{:.2f} to {:.2f}".format(um(min(shape[2] for shape in pin["shapes"])), um(max(shape[4] for shape in pin["shapes"]))),
    ))

if problems:
    for problem in problems:
        print(f"pin table: {problem}", file=sys.stderr)
    print(f"FAIL pin table: {len(problems)} problem{'s' if len(problems) > 1 else ''} in {arguments.def_file}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, body):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)
    lines = [border, " ".join(f"{cell:{width}}" for cell, width in zip(header, widths)).rstrip(), border]
    lines += [" ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in body]
    return lines + [border]


def banner(name, description):
    rule = ".. " + "=" * 76
    return [rule, f".. {name}  {description}", rule,
            f".. Generated by \"{arguments.command}\"",
            ".. with checks/pin_table.py. Do not edit.", ""]


signal_body = [(f"``{bit}``", direction, EDGE_NAMES[side], layer, f"{width:.2f} x {height:.2f}", f"{x:.2f}", f"{y:.2f}")
               for bit, direction, side, layer, width, height, x, y in rows]
signal_text = banner(pathlib.Path(arguments.output).name, "Signal pins of d2d, generated from the layout")
signal_text += table(("Pin", "Dir", "Edge", "Layer", "Shape (um)", "x (um)", "y (um)"), signal_body)
pathlib.Path(arguments.output).write_text("\n".join(signal_text) + "\n")

supply_text = banner(pathlib.Path(arguments.supply_output).name, "Supply pins of d2d, generated from the layout")
supply_text += table(("Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First x (um)", "Last x (um)", "y span (um)"),
                     supply_rows)
pathlib.Path(arguments.supply_output).write_text("\n".join(supply_text) + "\n")

south_count = sum(row[2] == "S" for row in rows)
west_count = sum(row[2] == "W" for row in rows)
print(f"pin table: {len(rows)} signal pins ({south_count} south, {west_count} west), "
      f"{len(supply_rows)} supply nets from {arguments.def_file}")
print(f"PASS pin table: {arguments.output} and {arguments.supply_output} written")
