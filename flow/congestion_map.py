#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Overflow map of a global route as PNG
# ============================================================================

import os
import re
import struct
import sys
import zlib

import numpy as np

WIDTH_PIXELS = 1600


def read_def(path):
    """Die box and SRAM boxes of a placed DEF, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sram_size = (596.48, 118.78)
    macros = []
    for x, y in re.findall(r"RM_IHPSG13_\S+ \+ \w+ \( (\S+) (\S+) \)", text):
        x0, y0 = float(x) / units, float(y) / units
        macros.append((x0, y0, x0 + sram_size[0], y0 + sram_size[1]))
    return die, macros


def read_overflow(path):
    """Gcell boxes with the tracks by which each overflows."""
    cells = []
    overflow = 0
    if not os.path.exists(path):
        return cells
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found.group(1))
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if box:
            cells.append((*map(float, box.groups()), overflow))
    return cells


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", header))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    report, def_file, output = sys.argv[1:4]
    die, macros = read_def(def_file)
    cells = read_overflow(report)

    scale = WIDTH_PIXELS / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    image = np.full((height, WIDTH_PIXELS, 3), 24, dtype=np.uint8)

    def pixels(box):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = height - int((box[3] - die[1]) * scale)
        y1 = max(y0 + 1, height - int((box[1] - die[1]) * scale))
        return slice(max(y0, 0), y1), slice(max(x0, 0), x1)

    # SRAMs in grey, overflowing gcells from yellow (1 track) to red (8 and more)
    for box in macros:
        image[pixels(box)] = (90, 90, 90)
    for *box, overflow in cells:
        level = min(overflow, 8) / 8.0
        image[pixels(box)] = (255, int(230 * (1.0 - level)), 0)

    write_png(output, image)
    total = sum(cell[4] for cell in cells)
    print(f"congestion map: {len(cells)} gcells over capacity by {total} tracks")


if __name__ == "__main__":
    main()
