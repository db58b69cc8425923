# ============================================================================
# sram_pair.py  Wells deck on two stacked SRAMs
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK_ROOT     = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_NAME    = "RM_IHPSG13_1P_256x48_c2_bm_bist"
SRAM_DIR     = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram")
DECK         = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
OUT_DIR      = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "build", "wells")
TOP_NAME     = "wells_pair"
DBU          = 0.001
SRAM_WIDTH   = 596.48
SRAM_HEIGHT  = 118.78
NW_B1        = 1.80
NW_B         = 0.62

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
NWELL        = (31, 0)
VIA4         = (66, 0)
METAL5       = (67, 0)
TOPVIA1      = (125, 0)
TOPMETAL1    = (126, 0)

# ----------------------------------------------------------------------------
# Block grid over the SRAMs
# ----------------------------------------------------------------------------
# Metal5 pairs every 30 um from the outline edge that is lower in the
# block, VSS first, as the grid stands in the routed layout. TopMetal1
# straps alternate between the nets every 37.8 um.
STRAP_WIDTH  = 2.0
STRAP_PAIRS  = (4.0, 34.0, 64.0, 94.0)
STRAP_STEP   = 4.0
TOP_WIDTH    = 2.2
TOP_OFFSET   = 21.74
TOP_HALF     = 37.8
VIA4_SIZE    = 0.19
TOPVIA1_SIZE = 0.42
SUPPLY_NETS  = {"VSS": ("VSS!",), "VDD": ("VDD!", "VDDARRAY!")}

# Upper and lower orientation; R0 has the pins on the south edge
ORIENTATIONS = {
    "MX/R0": "back to back (the block's pairs)",
    "R0/MX": "pins to pins",
    "R0/R0": "pins of the upper to back of the lower",
    "MX/MX": "back of the upper to pins of the lower",
    "R0":    "one SRAM alone",
    "MX":    "one SRAM alone",
}


def sram_supply_pins():
    pins, net, layer = {}, None, None
    with open(os.path.join(SRAM_DIR, "lef", SRAM_NAME + ".lef")) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["PIN"]:
                net = words[1] if words[1] in ("VDD!", "VDDARRAY!", "VSS!") else None
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and net and layer == "Metal4":
                pins.setdefault(net, []).append(db.DBox(*map(float, words[1:5])))
    return pins


def placement(orientation, y, height):
    if orientation == "MX":
        return db.DTrans(db.DTrans.M0, db.DVector(0, y + height))
    return db.DTrans(db.DTrans.R0, db.DVector(0, y))


def square(center, size):
    return db.DBox(center.x - size / 2, center.y - size / 2, center.x + size / 2, center.y + size / 2)


def build(gap, orientation, straps, floating, path):
    layout = db.Layout()
    layout.dbu = DBU
    layout.read(os.path.join(SRAM_DIR, "gds", SRAM_NAME + ".gds"))
    sram = layout.cell(SRAM_NAME)
    width, height = SRAM_WIDTH, SRAM_HEIGHT
    top = layout.create_cell(TOP_NAME)

    # SRAM instances
    # The floating variant is a bad input on purpose. It draws each SRAM as
    # its NWell alone, flat and with no tap, so every well is a net of its own.
    if floating:
        wells = db.Region(sram.begin_shapes_rec(layout.layer(*NWELL))).merged()
    names = orientation.split("/")
    if len(names) == 1:
        places = [(names[0], 0.0)]
    else:
        places = [(names[1], 0.0), (names[0], height + gap)]
    transforms = []
    for name, y in places:
        transform = placement(name, y, height)
        if floating:
            top.shapes(layout.layer(*NWELL)).insert(wells.transformed(transform.to_itype(DBU)))
        else:
            top.insert(db.DCellInstArray(sram.cell_index(), transform))
        transforms.append((transform, y))

    if not straps:
        layout.write(path)
        return

    # Metal5 straps and Via4 on the supply pins
    pins = sram_supply_pins()
    layer = {name: layout.layer(*number) for name, number in
             (("via4", VIA4), ("metal5", METAL5), ("topvia1", TOPVIA1), ("topmetal1", TOPMETAL1))}
    metal5 = {"VSS": [], "VDD": []}
    for transform, y in transforms:
        for offset in STRAP_PAIRS:
            for net, shift in (("VSS", 0.0), ("VDD", STRAP_STEP)):
                strap = db.DBox(0.0, y + offset + shift, width, y + offset + shift + STRAP_WIDTH)
                top.shapes(layer["metal5"]).insert(strap)
                metal5[net].append(strap)
                for pin_net in SUPPLY_NETS[net]:
                    for pin in pins[pin_net]:
                        crossing = pin.transformed(transform) & strap
                        if not crossing.empty() and crossing.width() > VIA4_SIZE and crossing.height() > VIA4_SIZE:
                            top.shapes(layer["via4"]).insert(square(crossing.center(), VIA4_SIZE))

    # TopMetal1 straps across both SRAMs
    y_low = -10.0
    y_high = max(y for _, y in transforms) + height + 10.0
    x, index = TOP_OFFSET, 0
    while x + TOP_WIDTH < width:
        net = ("VDD", "VSS")[index % 2]
        column = db.DBox(x, y_low, x + TOP_WIDTH, y_high)
        top.shapes(layer["topmetal1"]).insert(column)
        for strap in metal5[net]:
            top.shapes(layer["topvia1"]).insert(square((column & strap).center(), TOPVIA1_SIZE))
        x += TOP_HALF
        index += 1

    layout.write(path)


# ----------------------------------------------------------------------------
# Deck run
# ----------------------------------------------------------------------------
# The options are those of the sign-off's wells run; only the file names
# and the top cell differ. The deck exits 0 even when it cannot write its
# report, so the report is looked for as well.
def run_deck(gds, top_name, report, log):
    command = ["klayout", "-b", "-r", DECK,
               "-rd", f"input={gds}", "-rd", f"report={report}",
               "-rd", f"top_cell={top_name}", "-rd", f"topcell={top_name}",
               "-rd", "thr=1", "-rd", "threads=1", "-rd", "run_mode=deep",
               "-rd", "log=/dev/null", "-rd", "no_recommended=false",
               "-rd", "no_feol=true", "-rd", "no_beol=true", "-rd", "no_offgrid=true",
               "-rd", "no_angle=true", "-rd", "no_pin=true", "-rd", "no_forbidden=true",
               "-rd", "tables=nwell nbulay"]
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            print(error, file=output)
            return -1


def read_report(report):
    tree = ElementTree.parse(report)
    categories = [item.findtext("name") for item in tree.getroot().iter("category")]
    markers = {}
    for item in tree.getroot().iter("item"):
        rule = item.findtext("category", "").strip("'\"")
        values = [value.text for value in item.iter("value")]
        markers.setdefault(rule, []).append(values[0] if values else "")
    return categories, markers


def marker_box(text):
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


# ----------------------------------------------------------------------------
# Least gap from the rules
# ----------------------------------------------------------------------------
# Distance of the NWell from each outline edge, negative where it reaches
# past the outline. The back edge is y = SRAM_HEIGHT in the cell.
def nwell_insets():
    layout = db.Layout()
    layout.read(os.path.join(SRAM_DIR, "gds", SRAM_NAME + ".gds"))
    wells = db.Region(layout.cell(SRAM_NAME).begin_shapes_rec(layout.layer(*NWELL)))
    box = wells.bbox().to_dtype(layout.dbu)
    return {"pins": round(box.bottom, 3), "back": round(SRAM_HEIGHT - box.top, 3)}


def least_gap(orientation, space):
    insets = nwell_insets()
    upper, lower = orientation.split("/")
    facing_upper = insets["pins" if upper == "R0" else "back"]
    facing_lower = insets["back" if lower == "R0" else "pins"]
    return space - facing_upper - facing_lower, facing_upper, facing_lower


# ----------------------------------------------------------------------------
# Gap of a placed layout
# ----------------------------------------------------------------------------
# The least space between an MX SRAM (FS in DEF) and the R0 SRAM (N) right
# below it, with the same x, from the COMPONENTS of a DEF
def gap_from_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    places = re.findall(r"-\s+\S+\s+" + SRAM_NAME + r"\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
    if not units or not places:
        return None
    scale = float(units.group(1))
    gaps = []
    for x_upper, y_upper, upper in places:
        for x_lower, y_lower, lower in places:
            if upper == "FS" and lower == "N" and x_upper == x_lower and int(y_upper) > int(y_lower):
                space = (int(y_upper) - int(y_lower)) / scale - SRAM_HEIGHT
                if space < SRAM_HEIGHT:
                    gaps.append(space)
    return round(min(gaps), 3) if gaps else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gap", help="space between the SRAM outlines in um, or a placed DEF to take it from")
    parser.add_argument("orientation", choices=sorted(ORIENTATIONS), help="upper/lower orientation")
    parser.add_argument("--no-straps", action="store_true", help="leave out the Metal5 and TopMetal1 grid")
    parser.add_argument("--floating-wells", action="store_true", help="draw the SRAM NWell alone, untied")
    parser.add_argument("--layout", help="check this GDS instead of a built pair")
    parser.add_argument("--top", default=TOP_NAME, help="top cell of --layout")
    parser.add_argument("--out", default=OUT_DIR)
    arguments = parser.parse_args()

    if os.path.isfile(arguments.gap):
        gap = gap_from_def(arguments.gap)
        if gap is None:
            print(f"sram_pair: no MX SRAM right above an R0 SRAM in {arguments.gap}", file=sys.stderr)
            return 2
        print(f"sram_pair: back-to-back gap {gap:.3f} um in {arguments.gap}")
        arguments.gap = gap
    else:
        try:
            arguments.gap = float(arguments.gap)
        except ValueError:
            print(f"sram_pair: {arguments.gap} is neither a gap nor a file", file=sys.stderr)
            return 2

    straps = not arguments.no_straps and not arguments.floating_wells
    arguments.out = os.path.abspath(arguments.out)
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.layout:
        label = os.path.splitext(os.path.basename(arguments.layout))[0] + "_checked"
        gds, top_name = os.path.abspath(arguments.layout), arguments.top
    else:
        label = "{}_{}_{:.3f}{}".format(arguments.orientation.replace("/", "_"),
                                        "pair" if "/" in arguments.orientation else "alone", arguments.gap,
                                        "_floating" if arguments.floating_wells else "" if straps else "_bare")
        gds, top_name = os.path.join(arguments.out, label + ".gds"), TOP_NAME
    report = os.path.join(arguments.out, label + ".lyrdb")
    log = os.path.join(arguments.out, label + ".log")
    for stale in [report] + ([] if arguments.layout else [gds]):
        if os.path.exists(stale):
            os.remove(stale)

    # Layout
    if not arguments.layout:
        build(arguments.gap, arguments.orientation, straps, arguments.floating_wells, gds)
        if "/" in arguments.orientation:
            for name, space in (("NW.b1", NW_B1), ("NW.b", NW_B)):
                gap, upper, lower = least_gap(arguments.orientation, space)
                print(f"sram_pair: least gap for {name} {space:.2f} um, NWell inset {upper:.3f} um (upper) "
                      f"and {lower:.3f} um (lower): {gap:.3f} um")
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top_name) or \
            db.Region(layout.cell(top_name).begin_shapes_rec(layout.layer(*NWELL))).is_empty():
        print(f"sram_pair: no cell {top_name} with NWell in {gds}", file=sys.stderr)
        return 2

    # Deck
    start = time.time()
    status = run_deck(gds, top_name, report, log)
    seconds = time.time() - start
    if status != 0 or not os.path.exists(report):
        print(f"sram_pair: the deck failed (exit {status}, report {'found' if os.path.exists(report) else 'missing'}), see {log}",
              file=sys.stderr)
        return 2
    categories, markers = read_report(report)
    if "NW.b1" not in categories:
        print(f"sram_pair: {report} has no NW.b1 category, so the rule did not run", file=sys.stderr)
        return 2

    # Verdict
    what = f"layout {gds}" if arguments.layout else \
        f"{arguments.orientation} ({ORIENTATIONS[arguments.orientation]}), gap {arguments.gap:.3f} um, " \
        f"straps {'on' if straps else 'off'}{', wells floating' if arguments.floating_wells else ''}"
    found = markers.get("NW.b1", [])
    print(f"sram_pair: {what}: {len(found)} NW.b1 markers, deck {seconds:.0f} s")
    for rule in sorted(markers):
        if rule != "NW.b1":
            print(f"sram_pair: {len(markers[rule])} {rule} markers")
    for rule in sorted(markers):
        for text in markers[rule][:3]:
            print("sram_pair: {} at ({:.2f}, {:.2f}; {:.2f}, {:.2f})".format(rule, *marker_box(text)))
    print(f"sram_pair: layout {gds}, report {report}")
    total = sum(len(items) for items in markers.values())
    print(f"sram_pair: {'FAIL' if total else 'PASS'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
