#!/usr/bin/env python3
# ============================================================================
# resampler_vectors.py  Stimulus and expected samples for the resampler bench
# ============================================================================

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import keys  # noqa: E402

ROWS = 7
COLUMNS = 12
PIXEL_MAX = 4095
SEGMENTS = 4
LANES = 4
LATENCY = 8
OFFSET_X = range(-80, 81)
OFFSET_Y = range(-48, 49)

TAPS = keys.table()


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------

def resample_word(window, offset_x, offset_y):
    """Four resampled pixels of one step and the unsaturated rounded sums."""
    ix, px = offset_x >> 5, offset_x & 31
    iy, py = offset_y >> 5, offset_y & 31
    pixels = []
    rounded = []
    for lane in range(LANES):
        total = 0
        for horizontal in range(4):
            column = 4 + lane + ix - 1 + horizontal
            value = sum(TAPS[py][vertical] * window[2 + iy + vertical][column] for vertical in range(4))
            total += TAPS[px][horizontal] * value
        result = (total + (1 << 19)) >> 20
        rounded.append(result)
        pixels.append(min(PIXEL_MAX, max(0, result)))
    return pixels, rounded


def pack_pixels(pixels):
    word = 0
    for lane, pixel in enumerate(pixels):
        word |= pixel << (12 * lane)
    return word


def pack_window(window):
    bits = 0
    for row in range(ROWS):
        for column in range(COLUMNS):
            bits |= window[row][column] << ((row * COLUMNS + column) * 12)
    return bits


def pack_offsets(values, width):
    bits = 0
    for segment, value in enumerate(values):
        bits |= (value & ((1 << width) - 1)) << (width * segment)
    return bits


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def random_window(generator):
    kind = generator.random()
    if kind < 0.70:
        return [[generator.randrange(PIXEL_MAX + 1) for _ in range(COLUMNS)] for _ in range(ROWS)]
    if kind < 0.90:
        return [[generator.choice((0, PIXEL_MAX)) for _ in range(COLUMNS)] for _ in range(ROWS)]
    level = generator.choice((0, PIXEL_MAX, generator.randrange(PIXEL_MAX + 1)))
    return [[level] * COLUMNS for _ in range(ROWS)]


# ----------------------------------------------------------------------------
# Cycle sequence
# ----------------------------------------------------------------------------

class Sequence:
    def __init__(self, generator):
        self.generator = generator
        self.cycles = []
        self.measured_x = [0] * SEGMENTS
        self.measured_y = [0] * SEGMENTS

    def cycle(self, reset_n=1, step=None, swath_open=0):
        entry = {
            "reset_n": reset_n,
            "swath_open": swath_open,
            "measured_x": list(self.measured_x),
            "measured_y": list(self.measured_y),
            "step": step,
        }
        self.cycles.append(entry)

    def idle(self, count=1):
        for _ in range(count):
            self.cycle()

    def step(self, row, word, window=None, bubble=0.3):
        while self.generator.random() < bubble:
            self.idle()
        step = {
            "row": row,
            "word": word,
            "test": self.generator.getrandbits(48),
            "window": window if window is not None else random_window(self.generator),
        }
        self.cycle(step=step)

    def scramble_measured(self):
        self.measured_x = [self.generator.choice(OFFSET_X) for _ in range(SEGMENTS)]
        self.measured_y = [self.generator.choice(OFFSET_Y) for _ in range(SEGMENTS)]

    def row_sample(self, row, per_segment, from_start=True):
        words = [0] if from_start else []
        for segment in range(SEGMENTS):
            first = 64 * segment
            chosen = {first, first + 63}
            while len(chosen) < per_segment:
                chosen.add(first + self.generator.randrange(64))
            words.extend(sorted(chosen - {0}))
        for word in words:
            self.step(row, word)


def build(seed):
    generator = random.Random(seed)
    sequence = Sequence(generator)

    # Reset with offsets pending on the measured inputs
    sequence.scramble_measured()
    for _ in range(3):
        sequence.cycle(reset_n=0)
    sequence.idle(2)
    sequence.cycle(swath_open=1)

    # Band 0 and rows past a band start keep offset zero
    sequence.row_sample(0, 5)
    sequence.row_sample(3, 3)

    # Every offset value, four different ones per band
    pool_x = list(OFFSET_X)
    pool_y = list(OFFSET_Y)
    generator.shuffle(pool_x)
    generator.shuffle(pool_y)
    bands = 48
    rows = list(range(1, bands)) + [1022, 1023]
    for index, band in enumerate(rows):
        slots = range(SEGMENTS * index, SEGMENTS * (index + 1))
        sequence.measured_x = [pool_x[slot % len(pool_x)] for slot in slots]
        sequence.measured_y = [pool_y[slot % len(pool_y)] for slot in slots]
        if index in (5, 30):
            for word in range(256):
                sequence.step(16 * band, word, bubble=0.0)
            sequence.scramble_measured()
            for word in range(256):
                sequence.step(16 * band + 1, word, bubble=0.0)
            continue
        sequence.step(16 * band, 0)
        sequence.scramble_measured()
        sequence.row_sample(16 * band, 5, from_start=False)
        sequence.row_sample(16 * band + generator.choice((1, 7, 15)), 2)

    # Swath start clears the active offsets; measured ones stay unused
    sequence.scramble_measured()
    sequence.idle(3)
    sequence.cycle(swath_open=1)
    sequence.row_sample(5, 4)
    sequence.row_sample(16, 4)

    # Reset drops the steps in flight and clears the offsets
    sequence.scramble_measured()
    sequence.step(17, 9, bubble=0.0)
    sequence.step(17, 10, bubble=0.0)
    sequence.cycle(reset_n=0)
    sequence.cycle(reset_n=0)
    sequence.idle(2)
    sequence.row_sample(18, 4)
    sequence.idle(LATENCY + 2)
    return sequence.cycles


# ----------------------------------------------------------------------------
# Expected samples
# ----------------------------------------------------------------------------

def expect(cycles):
    expected = [None] * len(cycles)
    active_x = [0] * SEGMENTS
    active_y = [0] * SEGMENTS
    statistics = {"steps": 0, "below": 0, "above": 0, "zero": 0, "full": 0, "offset_x": set(), "offset_y": set()}
    for index, entry in enumerate(cycles):
        if not entry["reset_n"]:
            active_x = [0] * SEGMENTS
            active_y = [0] * SEGMENTS
            for later in range(index, min(index + LATENCY, len(cycles))):
                expected[later] = None
            continue
        step = entry["step"]
        band_start = False
        if step is not None:
            band_start = step["word"] == 0 and step["row"] % 16 == 0 and step["row"] > 0
            set_x = entry["measured_x"] if band_start else active_x
            set_y = entry["measured_y"] if band_start else active_y
            segment = step["word"] >> 6
            pixels, rounded = resample_word(step["window"], set_x[segment], set_y[segment])
            if index + LATENCY < len(cycles):
                expected[index + LATENCY] = (step["row"], step["word"], step["test"], pack_pixels(pixels))
            statistics["steps"] += 1
            statistics["below"] += sum(value < 0 for value in rounded)
            statistics["above"] += sum(value > PIXEL_MAX for value in rounded)
            statistics["zero"] += sum(value == 0 for value in rounded)
            statistics["full"] += sum(value == PIXEL_MAX for value in rounded)
            statistics["offset_x"].add(set_x[segment])
            statistics["offset_y"].add(set_y[segment])
        if entry["swath_open"]:
            active_x = [0] * SEGMENTS
            active_y = [0] * SEGMENTS
        elif band_start:
            active_x = list(entry["measured_x"])
            active_y = list(entry["measured_y"])
    return expected, statistics


def check_coverage(statistics):
    missing_x = set(OFFSET_X) - statistics["offset_x"]
    missing_y = set(OFFSET_Y) - statistics["offset_y"]
    if missing_x or missing_y:
        raise SystemExit(f"offsets not covered: x {sorted(missing_x)} y {sorted(missing_y)}")
    for name in ("below", "above", "zero", "full"):
        if statistics[name] == 0:
            raise SystemExit(f"no sample with a rounded sum {name} the pixel range")


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def stimulus_line(entry):
    step = entry["step"]
    control = entry["reset_n"] | (int(step is not None) << 1) | (entry["swath_open"] << 2)
    row = step["row"] if step else 0
    word = step["word"] if step else 0
    test = step["test"] if step else 0
    window = pack_window(step["window"]) if step else 0
    return (f"{window:0252x}{pack_offsets(entry['measured_y'], 7):07x}{pack_offsets(entry['measured_x'], 8):08x}"
            f"{test:012x}{row:04x}{word:02x}{control:01x}")


def expected_line(sample):
    if sample is None:
        return "0" * 31
    row, word, test, resampled = sample
    return f"1{row:04x}{word:02x}{test:012x}{resampled:012x}"


def main():
    parser = argparse.ArgumentParser(description="Write the resampler unit test case")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--output", default=str(ROOT / "tests" / "cases" / "units" / "resampler"))
    arguments = parser.parse_args()

    cycles = build(arguments.seed)
    expected, statistics = expect(cycles)
    check_coverage(statistics)

    folder = pathlib.Path(arguments.output)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "stimulus.hex").write_text("".join(stimulus_line(entry) + "\n" for entry in cycles))
    (folder / "expected.hex").write_text("".join(expected_line(sample) + "\n" for sample in expected))
    samples = sum(sample is not None for sample in expected)
    (folder / "meta.hex").write_text(f"{len(cycles):08x}\n{samples:08x}\n")
    (folder / "README.txt").write_text(
        "The files in this folder are generated by tests/units/resampler_vectors.py "
        f"(seed {arguments.seed}). Do not edit them.\n\n"
        "stimulus.hex holds one line per clock cycle: window[1007:0], measured_y[27:0],\n"
        "measured_x[31:0], res_test[47:0], res_row (16 bits), step_word (8 bits) and a\n"
        "control digit (bit 0 reset_n, bit 1 step_valid, bit 2 swath_open).\n"
        "expected.hex holds the outputs seen in the same cycle: a valid digit, sample_row\n"
        "(16 bits), sample_word, sample_test and sample_resampled. meta.hex holds the\n"
        "number of cycles and the number of samples expected.\n"
    )
    print(f"{len(cycles)} cycles, {statistics['steps']} steps, {samples} samples, "
          f"{statistics['below']} lanes below 0, {statistics['above']} above {PIXEL_MAX}")


if __name__ == "__main__":
    main()
