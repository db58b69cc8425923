#!/usr/bin/env python3
# ============================================================================
# correlator_vectors.py  Correlator unit test images and expected bank sums
# ============================================================================

import argparse
import pathlib

import numpy as np

WORDS = 256
PIXELS = 1024
SEGMENT_PIXELS = 256
BAND_ROWS = 16
MAXIMUM = 4095

# Offset o = (dy + 1) * 5 + (dx + 2)
OFFSETS = [(dx, dy) for dy in (-1, 0, 1) for dx in (-2, -1, 0, 1, 2)]


class Swath:
    def __init__(self, rows, active, gap_mode, stop_row=None, stop_word=WORDS - 1, spill=0):
        self.rows = rows
        self.active = active
        self.gap_mode = gap_mode
        self.stop_row = rows - 1 if stop_row is None else stop_row
        self.stop_word = stop_word
        self.spill = spill
        self.reference = None
        self.test = None


def random_images(generator, rows):
    reference = generator.integers(0, MAXIMUM + 1, size=(rows, PIXELS), dtype=np.int64)
    test = generator.integers(0, MAXIMUM + 1, size=(rows, PIXELS), dtype=np.int64)
    return reference, test


def build_swaths(seed):
    generator = np.random.default_rng(seed)
    swaths = []

    # Full rate, all segments. Band 1 at full scale so every sum reaches its
    # maximum, band 0 with a zero segment and a checkerboard.
    swath = Swath(rows=32, active=0b1111, gap_mode=0)
    reference, test = random_images(generator, swath.rows)
    reference[15:, :] = MAXIMUM
    test[16:, :] = MAXIMUM
    test[0:16, 768:1024] = 0
    checker = (np.add.outer(np.arange(16), np.arange(256)) % 2) * MAXIMUM
    test[0:16, 512:768] = checker
    reference[0:17, 510:770] = np.where(np.add.outer(np.arange(17), np.arange(260)) % 3 == 0, MAXIMUM, 0)
    swath.reference, swath.test = reference, test
    swaths.append(swath)

    # Segments 1 and 3 only, a step every other cycle
    swath = Swath(rows=32, active=0b1010, gap_mode=1)
    swath.reference, swath.test = random_images(generator, swath.rows)
    swaths.append(swath)

    # Abandoned in row 20, with stale steps during and after the next swath start
    swath = Swath(rows=22, active=0b1111, gap_mode=2, stop_row=20, stop_word=100, spill=3)
    swath.reference, swath.test = random_images(generator, swath.rows)
    swaths.append(swath)

    # Segment 0 inactive, a zero region in segment 1 of band 1. The stale steps
    # of the abandoned swath would land in the bank of segment 3.
    swath = Swath(rows=32, active=0b1110, gap_mode=0)
    reference, test = random_images(generator, swath.rows)
    reference[15:32, 240:520] = 0
    test[16:32, 256:512] = 0
    swath.reference, swath.test = reference, test
    swaths.append(swath)

    return swaths


def bank_sums(swath, segment, band):
    rows = np.arange(BAND_ROWS * band, BAND_ROWS * band + BAND_ROWS)
    columns = np.arange(SEGMENT_PIXELS * segment, SEGMENT_PIXELS * segment + SEGMENT_PIXELS)
    test = swath.test[np.ix_(rows, columns)]
    result = {
        "st": int(test.sum()),
        "stt": int((test * test).sum()),
        "sr": [],
        "srr": [],
        "square": [],
    }
    for dx, dy in OFFSETS:
        shifted_rows = np.clip(rows + dy, 0, swath.rows - 1)
        shifted_columns = np.clip(columns + dx, 0, PIXELS - 1)
        reference = swath.reference[np.ix_(shifted_rows, shifted_columns)]
        result["sr"].append(int(reference.sum()))
        result["srr"].append(int((reference * reference).sum()))
        result["square"].append(int(((test + reference) ** 2).sum()))
    return result


def pack_bank(segment, sums):
    value = segment
    value = (value << 24) | sums["st"]
    value = (value << 36) | sums["stt"]
    for name, width in (("sr", 24), ("srr", 36), ("square", 38)):
        field = 0
        for offset, term in enumerate(sums[name]):
            assert 0 <= term < (1 << width)
            field |= term << (width * offset)
        value = (value << (width * 15)) | field
    return f"{value:0384x}"


def pack_word(pixels):
    value = 0
    for lane, pixel in enumerate(pixels):
        value |= int(pixel) << (12 * lane)
    return value


def write_cases(folder, swaths):
    folder.mkdir(parents=True, exist_ok=True)
    image_lines = []
    table_lines = []
    expected_lines = []

    for swath in swaths:
        row_base = len(image_lines) // WORDS
        for row in range(swath.rows):
            for word in range(WORDS):
                test_word = pack_word(swath.test[row, 4 * word:4 * word + 4])
                reference_word = pack_word(swath.reference[row, 4 * word:4 * word + 4])
                image_lines.append(f"{test_word:012x}{reference_word:012x}")

        table = [swath.rows, swath.stop_row, swath.stop_word, swath.active,
                 swath.gap_mode, swath.spill, row_base, 0]
        table_lines.extend(f"{entry:08x}" for entry in table)

        # A band reports only when its last row was stepped to the end
        for band in range(swath.rows // BAND_ROWS):
            last_row = BAND_ROWS * band + BAND_ROWS - 1
            if last_row > swath.stop_row:
                continue
            if last_row == swath.stop_row and swath.stop_word != WORDS - 1:
                continue
            for segment in range(4):
                if swath.active >> segment & 1:
                    expected_lines.append(pack_bank(segment, bank_sums(swath, segment, band)))

    meta = [len(swaths), len(expected_lines), len(image_lines) // WORDS, 0, 0, 0, 0, 0]
    (folder / "images.hex").write_text("\n".join(image_lines) + "\n")
    (folder / "swaths.hex").write_text("\n".join(table_lines) + "\n")
    (folder / "expected.hex").write_text("\n".join(expected_lines) + "\n")
    (folder / "meta.hex").write_text("\n".join(f"{entry:08x}" for entry in meta) + "\n")
    (folder / "README.txt").write_text(
        "Generated by tests/units/correlator_vectors.py; do not edit.\n"
        "\n"
        "images.hex    per swath, row by row, 256 lines per row: test word, reference word (48 bits each)\n"
        "swaths.hex    8 words per swath: rows, last stepped row, last stepped word, segment_active,\n"
        "              gap mode (0 full rate, 1 alternate cycles, 2 irregular), stale steps after\n"
        "              the next swath start, first row in images.hex, 0\n"
        "expected.hex  one finished bank per line in output order:\n"
        "              segment (6 bits), St, Stt, Sr, Srr, Sq as on the bank_* ports\n"
        "meta.hex      swaths, expected banks, image rows, then zeros\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parents[1] / "cases" / "units" / "correlator")
    arguments = parser.parse_args()
    write_cases(arguments.output, build_swaths(arguments.seed))


if __name__ == "__main__":
    main()
