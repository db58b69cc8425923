#!/usr/bin/env python3
# ============================================================================
# thresholder_vectors.py  Stimulus and expected flags for the thresholder
# ============================================================================

import argparse
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUTPUT = ROOT / "tests" / "cases" / "units" / "thresholder"

WORDS = 256
LANES = 4
SEGMENTS = 4
PIXELS_PER_BAND = 4096
LATENCY = 2
FLUSH_CYCLES = 24


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

class Limits:
    def __init__(self, bright_gain, dark_gain, bright_floor, dark_floor, care_mask):
        self.bright_gain = bright_gain
        self.dark_gain = dark_gain
        self.bright_floor = bright_floor
        self.dark_floor = dark_floor
        self.care_mask = care_mask

    def active(self, segment):
        return (self.care_mask >> (8 * segment)) & 0xFF != 0

    def pack(self):
        bits = 0
        for segment in range(SEGMENTS):
            bits |= self.bright_gain[segment] << (8 * segment)
            bits |= self.dark_gain[segment] << (32 + 8 * segment)
            bits |= self.bright_floor[segment] << (64 + 12 * segment)
            bits |= self.dark_floor[segment] << (112 + 12 * segment)
        bits |= self.care_mask << 160
        for segment in range(SEGMENTS):
            bits |= int(self.active(segment)) << (192 + segment)
        return bits


RESET = Limits([0x40] * 4, [0x40] * 4, [256] * 4, [256] * 4, 0xFFFFFFFF)


# ----------------------------------------------------------------------------
# Reference arithmetic
# ----------------------------------------------------------------------------

def limit(mad, gain, floor):
    return min(4095, max(floor, (mad * gain) >> 4))


class Swath:
    """Band sums and limits of one swath."""

    def __init__(self, config):
        self.config = config
        self.sums = {}

    def limits(self, segment, band):
        c = self.config
        if band == 0:
            return c.bright_floor[segment], c.dark_floor[segment]
        mad = self.sums.get((segment, band - 1), 0) >> 12
        return (limit(mad, c.bright_gain[segment], c.bright_floor[segment]),
                limit(mad, c.dark_gain[segment], c.dark_floor[segment]))

    def flags(self, row, word, test, resampled):
        segment = word >> 6
        band = row >> 4
        bright_limit, dark_limit = self.limits(segment, band)
        care = (self.config.care_mask >> (word >> 3)) & 1
        defect = polarity = magnitude = 0
        total = 0
        for lane in range(LANES):
            difference = test[lane] - resampled[lane]
            total += abs(difference)
            bright = care and difference > bright_limit
            dark = care and -difference > dark_limit
            if bright or dark:
                defect |= 1 << lane
                magnitude |= (abs(difference) >> 4) << (8 * lane)
            if bright:
                polarity |= 1 << lane
        if self.config.active(segment):
            self.sums[(segment, band)] = self.sums.get((segment, band), 0) + total
        return defect, polarity, magnitude


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def pixels(rng, kind):
    if kind == "noise":
        base = [rng.randrange(200, 3800) for _ in range(LANES)]
        other = [min(4095, max(0, value + int(rng.gauss(0, 40)))) for value in base]
        if rng.random() < 0.02:
            lane = rng.randrange(LANES)
            other[lane] = rng.choice([0, 4095, max(0, base[lane] - 900), min(4095, base[lane] + 900)])
        return base, other
    if kind == "wide":
        return ([rng.randrange(4096) for _ in range(LANES)],
                [rng.randrange(4096) for _ in range(LANES)])
    extreme = rng.choice([(4095, 0), (0, 4095), (2048, 2048)])
    return [extreme[0]] * LANES, [extreme[1]] * LANES


class Builder:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycles = []
        self.config = RESET

    def cycle(self, sample=None, swath_open=0):
        self.cycles.append(dict(sample=sample, swath_open=swath_open, config=self.config))

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def open(self, config):
        self.cycle(swath_open=1)
        self.config = config

    def rows(self, first, count, kinds, gap=0.0):
        for row in range(first, first + count):
            for word in range(WORDS):
                while gap and self.rng.random() < gap:
                    self.cycle()
                test, resampled = pixels(self.rng, kinds[word >> 6])
                self.cycle(sample=(row, word, test, resampled))


def build(seed):
    b = Builder(seed)
    b.idle(4)

    # Swath 1: three bands at full rate, one inactive segment
    first = Limits([0x40, 0xFF, 0x10, 0x18], [0x30, 0xFF, 0x10, 0x28],
                   [256, 100, 0, 20], [200, 50, 0, 30], 0xA5F0_00FF)
    b.open(first)
    b.idle(30)
    b.rows(0, 48, ["noise", "wide", "noise", "noise"], gap=0.02)
    b.idle(40)

    # Swath 2: band 0 falls back to the floors, half rate, saturating gains
    second = Limits([0xFF, 0x01, 0x40, 0x00], [0xFF, 0x08, 0x40, 0x00],
                    [4095, 0, 300, 0], [0, 4095, 300, 0], 0xFFFF_FFFF)
    b.open(second)
    b.idle(30)
    b.rows(0, 33, ["wide", "extreme", "noise", "wide"], gap=0.5)

    # Early start: samples of the old swath still arrive after the start
    third = Limits([0x20, 0x20, 0x20, 0x20], [0x20, 0x20, 0x20, 0x20],
                   [64, 64, 64, 64], [64, 64, 64, 64], 0x0F0F_0F0F)
    b.open(third)
    for word in range(240, 256):
        test, resampled = pixels(b.rng, "wide")
        b.cycle(sample=(47, word, test, resampled))
    b.idle(20)
    b.rows(0, 32, ["noise", "wide", "noise", "extreme"], gap=0.1)
    b.idle(10)

    # Swath 4: two bands at full rate, so each segment's next band follows
    # its band end as closely as the stream allows
    fourth = Limits([0x30, 0x50, 0x80, 0xC0], [0x28, 0x60, 0x90, 0xB0],
                    [100, 150, 200, 250], [90, 140, 190, 240], 0xFFFF_FFFF)
    b.open(fourth)
    b.idle(30)
    b.rows(0, 32, ["noise", "wide", "noise", "wide"])
    b.idle(10)
    return b.cycles


def simulate(cycles):
    swath = None
    flush = 0
    outputs = [None] * (len(cycles) + LATENCY)
    for index, cycle in enumerate(cycles):
        if cycle["swath_open"]:
            # A step in its last stage at the start is dropped with the old swath
            outputs[index + LATENCY - 1] = None
            swath = Swath(cycles[index + 1]["config"])
            flush = FLUSH_CYCLES
            continue
        if flush:
            flush -= 1
            continue
        if cycle["sample"] is not None:
            row, word, test, resampled = cycle["sample"]
            outputs[index + LATENCY] = (row, word) + swath.flags(row, word, test, resampled)
    return outputs[:len(cycles)]


def pack_stimulus(cycle, configs):
    bits = 0
    if cycle["sample"] is not None:
        row, word, test, resampled = cycle["sample"]
        for lane in range(LANES):
            bits |= test[lane] << (12 * lane)
            bits |= resampled[lane] << (48 + 12 * lane)
        bits |= row << 96
        bits |= word << 110
        bits |= 1 << 118
    bits |= cycle["swath_open"] << 119
    bits |= configs.index(cycle["config"]) << 120
    return bits


def pack_expected(output):
    if output is None:
        return 0
    row, word, defect, polarity, magnitude = output
    return 1 | (row << 1) | (word << 15) | (defect << 23) | (polarity << 27) | (magnitude << 31)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()

    cycles = build(arguments.seed)
    outputs = simulate(cycles)

    configs = []
    for cycle in cycles:
        if cycle["config"] not in configs:
            configs.append(cycle["config"])

    arguments.output.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "stimulus.hex", "w") as handle:
        for cycle in cycles:
            handle.write(f"{pack_stimulus(cycle, configs):031x}\n")
    with open(arguments.output / "config.hex", "w") as handle:
        for config in configs:
            handle.write(f"{config.pack():050x}\n")
    with open(arguments.output / "expected.hex", "w") as handle:
        for output in outputs:
            handle.write(f"{pack_expected(output):016x}\n")
    with open(arguments.output / "meta.hex", "w") as handle:
        handle.write(f"{len(cycles):08x}\n")
    (arguments.output / "README.txt").write_text(
        "Generated by tests/units/thresholder_vectors.py; do not edit.\n"
        "stimulus.hex holds one thresholder input vector per cycle and the index of its\n"
        "configuration in config.hex.\n"
        "expected.hex holds the flag outputs of each cycle.\n"
        "meta.hex holds the cycle count.\n")
    flagged = sum(1 for output in outputs if output is not None and output[2])
    print(f"{len(cycles)} cycles, {flagged} flagged words")


if __name__ == "__main__":
    main()
