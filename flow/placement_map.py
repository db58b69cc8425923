# ============================================================================
# placement_map.py  Placement of a DEF coloured by unit, as PNG
# ============================================================================
# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r flow/placement_map.py
#         -rd def=D -rd lefs="L1 L2" -rd out=P

import re
import sys

import pya

WIDTH_PIXELS = 1500
OVERSAMPLING = 3

UNITS = [
    ("u_correlator",    (31, 119, 180)),
    ("u_resampler",     (255, 127, 14)),
    ("u_peak_fitter",   (44, 160, 44)),
    ("u_line_buffers",  (214, 39, 40)),
    ("u_thresholder",   (148, 103, 189)),
    ("u_defect_packer", (140, 86, 75)),
    ("u_stream_input",  (227, 119, 194)),
    ("u_config_regs",   (188, 189, 34)),
    ("u_reset_sync",    (23, 190, 207)),
]

# Cells that layout added carry no unit in their names
ADDED = [
    ("clock tree",              (25, 25, 25),    r"clkbuf|clock_leaf_buffer|skew_buffer|sram_clock"),
    ("repair and port buffers", (165, 165, 165), r"rebuffer|fanout|load_slew|hold|max_cap|remap|input|output|port_buffer"),
    ("tie cells",               (240, 200, 0),   r"tie_cell"),
]
OTHER = ("reset tree, scan gates, other", (90, 60, 140))

PIN_GROUPS = [
    ("test and reference streams", (0, 128, 128)),
    ("defect records",             (178, 34, 34)),
    ("clock, reset and scan",      (25, 25, 25)),
]

SRAM_FILL   = (110, 110, 110)
SRAM_PINS   = (255, 226, 120)
SRAM_TEXT   = (235, 235, 235)
CORE_FILL   = (242, 242, 242)
OUTLINE     = (40, 40, 40)
TEXT        = (30, 30, 30)
SUBTLE_TEXT = (110, 110, 110)


# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# KLayout ends with status 0 on sys.exit() with a message, so the message
# is printed and the status given apart.
def fail(message):
    print(f"placement_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    """Sizes of the macros and sites, in microns."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"\s*(MACRO|SITE)\s+(\S+)", line)
            if found:
                name = found.group(2)
                continue
            found = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def statements(lines, section):
    """Statements of one DEF section, each joined up to its semicolon."""
    inside = False
    text = ""
    for line in lines:
        if not inside:
            inside = line.startswith(section + " ")
            continue
        if line.startswith("END " + section):
            return
        text += " " + line.strip()
        if text.endswith(";"):
            yield text.strip()
            text = ""


def read_def(path):
    lines = open(path).read().splitlines()
    header = "\n".join(lines[:5000])
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", header).groups()]

    rows = []
    for found in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY \d+ STEP (\S+) \S+", header, re.M):
        site, x, y, count, step = found.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = []
    placement = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)")
    for statement in statements(lines, "COMPONENTS"):
        found = placement.match(statement)
        if found:
            name, master, x, y, orientation = found.groups()
            components.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orientation))

    pins = []
    for statement in statements(lines, "PINS"):
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        found = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
        if found:
            pins.append((statement.split()[1], float(found.group(1)) / units, float(found.group(2)) / units))

    if not components or not pins:
        fail(f"no placed components or pins in {path}")
    return die, rows, components, pins


def cell_group(name):
    unit = name.split(".", 1)[0] if "." in name else None
    for index, (label, _) in enumerate(UNITS):
        if unit == label:
            return index
    for index, (_, _, pattern) in enumerate(ADDED):
        if re.match(pattern, name):
            return len(UNITS) + index
    return len(UNITS) + len(ADDED)


def pin_group(name, x, y, die):
    if x - die[0] < y - die[1]:
        return 2
    return 1 if name.startswith("defect_") else 0


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------
def colour(rgb):
    return pya.QColor(*rgb)


def align(*flags):
    return sum(int(flag) for flag in flags)


def font(pixels):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(int(pixels * OVERSAMPLING))
    return face


def px(value):
    return float(value * OVERSAMPLING)


def pen(rgb, width):
    line = pya.QPen(colour(rgb))
    line.setWidthF(px(width))
    return line


def draw(painter, die, rows, components, pins, sizes, frame):
    left, top, scale, legend_top, legend_rows, height = frame
    groups = [label for label, _ in UNITS] + [label for label, _, _ in ADDED] + [OTHER[0]]
    colours = [rgb for _, rgb in UNITS] + [rgb for _, rgb, _ in ADDED] + [OTHER[1]]
    counts = [0] * len(groups)

    def box(x0, y0, x1, y1):
        """Rectangle in canvas pixels from microns, north up."""
        return pya.QRectF(px(left + (x0 - die[0]) * scale), px(top + (die[3] - y1) * scale),
                          px((x1 - x0) * scale), px((y1 - y0) * scale))

    def point(x, y):
        return pya.QPointF(px(left + (x - die[0]) * scale), px(top + (die[3] - y) * scale))

    # Core rows
    for site, x, y, length in rows:
        painter.fillRect(box(x, y, x + length, y + sizes[site][1]), colour(CORE_FILL))

    # Standard cells by group, fill cells left out
    brushes = [colour(rgb) for rgb in colours]
    macros = []
    synchronizer = []
    for name, master, x, y, orientation in components:
        if master.startswith("sg13g2_fill"):
            continue
        width, depth = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        if not master.startswith("sg13g2_"):
            macros.append((name, x, y, x + width, y + depth, orientation))
            continue
        group = cell_group(name)
        counts[group] += 1
        painter.fillRect(box(x, y, x + width, y + depth), brushes[group])
        if groups[group] == "u_reset_sync":
            synchronizer.append((x + width / 2, y + depth / 2))

    # SRAMs with their pin edge, south for N and north for FS
    band = 4.0 / scale
    painter.setFont(font(13))
    for name, x0, y0, x1, y1, orientation in macros:
        shape = box(x0, y0, x1, y1)
        painter.fillRect(shape, colour(SRAM_FILL))
        if orientation in ("N", "FN"):
            painter.fillRect(box(x0, y0, x1, y0 + band), colour(SRAM_PINS))
        else:
            painter.fillRect(box(x0, y1 - band, x1, y1), colour(SRAM_PINS))
        painter.setPen(pen(OUTLINE, 1.0))
        painter.setBrush(pya.QBrush())
        painter.drawRect(shape)
        slot = re.search(r"\.(\w+\[\d+\])\.", name)
        painter.setPen(colour(SRAM_TEXT))
        painter.drawText(shape, align(pya.Qt.AlignCenter), slot.group(1) if slot else name)

    # The synchronizer is two cells, so it is ringed
    if synchronizer:
        centre = point(sum(x for x, _ in synchronizer) / len(synchronizer),
                       sum(y for _, y in synchronizer) / len(synchronizer))
        painter.setPen(pen(UNITS[-1][1], 2.5))
        painter.setBrush(pya.QBrush())
        painter.drawEllipse(pya.QRectF(centre.x - px(10), centre.y - px(10), px(20), px(20)))

    painter.setPen(pen(OUTLINE, 1.5))
    painter.setBrush(pya.QBrush())
    painter.drawRect(box(*die))

    # Pins as ticks outside the die edge, labelled by group
    tick = 10
    ends = {}
    for name, x, y in pins:
        group = pin_group(name, x, y, die)
        painter.setPen(pen(PIN_GROUPS[group][1], 1.6))
        end = point(x, y)
        if group == 2:
            painter.drawLine(pya.QPointF(end.x - px(tick), end.y), end)
        else:
            painter.drawLine(end, pya.QPointF(end.x, end.y + px(tick)))
        ends.setdefault(group, []).append(end)

    painter.setFont(font(17))
    for group, members in sorted(ends.items()):
        label, rgb = PIN_GROUPS[group]
        painter.setPen(colour(rgb))
        text = f"{label} ({len(members)} pins)"
        xs = [end.x for end in members]
        ys = [end.y for end in members]
        if group == 2:
            painter.save()
            painter.translate(min(xs) - px(tick + 5), (min(ys) + max(ys)) / 2)
            painter.rotate(-90)
            painter.drawText(pya.QRectF(px(-250), px(-24), px(500), px(24)),
                             align(pya.Qt.AlignHCenter, pya.Qt.AlignBottom), text)
            painter.restore()
        else:
            painter.drawText(pya.QRectF(min(xs) - px(100), max(ys) + px(tick + 3), max(xs) - min(xs) + px(200), px(26)),
                             align(pya.Qt.AlignHCenter, pya.Qt.AlignTop), text)

    # Legend in four columns, with the cell count of each group
    entries = [(groups[index], colours[index], f"{counts[index]:,}") for index in range(len(groups))]
    entries[len(UNITS):len(UNITS)] = [("SRAM macros", SRAM_FILL, f"{len(macros)}"), ("SRAM pin edge", SRAM_PINS, "")]
    column_width = (WIDTH_PIXELS - left - 20) / 4
    for index, (label, rgb, count) in enumerate(entries):
        x = left + (index // legend_rows) * column_width
        y = legend_top + (index % legend_rows) * 30
        swatch = pya.QRectF(px(x), px(y + 3), px(18), px(18))
        painter.fillRect(swatch, colour(rgb))
        painter.setPen(pen(OUTLINE, 1.0))
        painter.drawRect(swatch)
        painter.setFont(font(18))
        painter.setPen(colour(TEXT))
        painter.drawText(pya.QPointF(px(x + 27), px(y + 19)), label)
        if count:
            painter.setFont(font(16))
            painter.setPen(colour(SUBTLE_TEXT))
            painter.drawText(pya.QRectF(px(x + 27), px(y + 1), px(column_width - 42), px(22)),
                             align(pya.Qt.AlignRight, pya.Qt.AlignVCenter), count)

    # Source and scale bar
    painter.setFont(font(15))
    painter.setPen(colour(SUBTLE_TEXT))
    painter.drawText(pya.QPointF(px(left), px(height - 10)),
                     f"Cells of {globals()['def']} by group, fill cells not drawn")
    bar = 500.0 * scale
    x1 = WIDTH_PIXELS - 20
    y = height - 12
    painter.setPen(pen(OUTLINE, 1.5))
    painter.drawLine(pya.QPointF(px(x1 - bar), px(y)), pya.QPointF(px(x1), px(y)))
    for x in (x1 - bar, x1):
        painter.drawLine(pya.QPointF(px(x), px(y - 6)), pya.QPointF(px(x), px(y)))
    painter.setPen(colour(TEXT))
    painter.drawText(pya.QRectF(px(x1 - bar), px(y - 26), px(bar), px(22)),
                     align(pya.Qt.AlignHCenter, pya.Qt.AlignBottom), "500 um")
    return macros, groups, counts


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
die, rows, components, pins = read_def(globals()["def"])
sizes = read_lefs(lefs.split())
missing = sorted({master for _, master, _, _, _ in components if master not in sizes} |
                 {site for site, _, _, _ in rows if site not in sizes})
if missing:
    fail(f"no size in the LEFs for {missing[:5]}")

# West margin for the pin label, legend below the pins
left, top = 80, 16
scale = (WIDTH_PIXELS - left - 20) / (die[2] - die[0])
legend_top = top + (die[3] - die[1]) * scale + 70
legend_rows = 4
height = int(legend_top + legend_rows * 30 + 36)

image = pya.QImage(int(px(WIDTH_PIXELS)), int(px(height)), pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
try:
    macros, groups, counts = draw(painter, die, rows, components, pins, sizes,
                                  (left, top, scale, legend_top, legend_rows, height))
finally:
    painter.end()

picture = image.scaled(WIDTH_PIXELS, height, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
picture.setText("Comment", f"Generated by flow/placement_map.py from {globals()['def']}")
if not picture.save(out, "PNG"):
    fail(f"{out} not written")
summary = ", ".join(f"{groups[index]} {counts[index]}" for index in range(len(groups)))
print(f"placement map: {out}, {WIDTH_PIXELS} x {height} pixels, {len(macros)} SRAMs, {len(pins)} pins, {summary}")
