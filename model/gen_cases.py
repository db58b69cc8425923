#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Top-level test cases from the reference model
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

from correlator import LINE_PIXELS, LINE_WORDS, SEGMENT_PIXELS, band_sums
from d2d_model import FLAG_EXACT, FLAG_LATENCY, FLAG_SUBSEQUENCE, FLAG_THROUGHPUT, admissible, run
from fitter import fit
from packer import MERGED, deliver, unpack
from protocol import (CARE_MASK, CONFIG_IN_SWATH, DRAIN_STEPS, EARLY_START, LINE_FORMAT, RECORD_CAP,
                      REF_LINE_START, REF_SWATH_END, REF_SWATH_START, REF_VALID, SEGMENT_LIMITS,
                      STREAM_MISMATCH, SWATH_END_FORMAT, TEST_CONFIG, TEST_LINE_START, TEST_SWATH_END,
                      TEST_SWATH_START, TEST_VALID)
from resampler import resample_row
from scenes import ColumnAlternation, Flat, RowPattern, Scene, Texture
from stimulus import SWATH_GAP, Stimulus, SwathCycles
from thresholder import care_pixels, classify

REPOSITORY  = Path(__file__).resolve().parent.parent
CASE_ROOT   = REPOSITORY / "tests" / "cases"
TAIL_MARGIN = 200
HALF_RATE   = (1, 0)

# The RTL's correlator hands a finished bank to the peak fitter six edges
# after the step that completes it. The swath starts of start_at_capture are
# timed on this depth, so a deeper or shallower pipeline moves them off the
# capture cycle without failing the case.
BANK_EDGES = 6


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


@dataclass
class Case:
    stimulus: Stimulus
    flags: int
    checks: list = field(default_factory=list)
    drops_fixed: bool = False


CASES = {}


def case(function):
    CASES[function.__name__.removeprefix("case_")] = function
    return function


# ============================================================================
# Common pieces
# ============================================================================

def limits_value(bright_gain=0x40, dark_gain=0x40, bright_floor=256, dark_floor=256):
    return bright_gain | dark_gain << 8 | bright_floor << 16 | dark_floor << 28


def start(config=()):
    stimulus = Stimulus()
    stimulus.reset(8)

    # Valids stay low up to and including edge 3 after release
    stimulus.idle(6)
    for address, value in config:
        stimulus.config(address, value)
    stimulus.idle(4)
    return stimulus


def drifting_shifts(bands, base, drift):
    """Per band and segment (sx, sy) in pixels, moving steadily from band to band."""
    return [[(base[s][0] + drift[s][0] * band, base[s][1] + drift[s][1] * band) for s in range(4)]
            for band in range(bands)]


def textured_scene(rows, seed, shifts, defects, noise=3.0, texture=None):
    scene = Scene(rows, seed)
    scene.paint_regions(Texture(seed) if texture is None else texture, shifts, noise)
    if defects:
        scene.scatter(defects, range(rows), range(LINE_PIXELS))
    return scene


def fits_of(result, swath):
    return result.stream.swaths[swath].trace["fits"]


def end_records(records):
    return [unpack(record) for record in records if record >> 63]


def defect_count(records):
    return sum(1 for record in records if not record >> 63)


# ============================================================================
# Cases
# ============================================================================

@case
def case_workload():
    config = [(SEGMENT_LIMITS + 1, limits_value(0x30, 0x30, 200, 200)),
              (SEGMENT_LIMITS + 2, limits_value(0x50, 0x48, 300, 180))]
    stimulus = start(config)
    bands = 4
    shifts = drifting_shifts(bands, base=[(0.05, 0.0), (0.1, 0.04), (-0.08, 0.02), (0.0, -0.05)],
                             drift=[(0.16, -0.07), (-0.14, 0.09), (0.19, 0.06), (-0.17, -0.1)])
    scene = textured_scene(16 * bands, 101, shifts, defects=320)
    stimulus.swath(SwathCycles(scene.test, scene.ref))
    stimulus.idle(64)

    # Offsets must change from band to band (R1)
    def check(result):
        fits = fits_of(result, 0)
        for segment in range(4):
            measured = [(fits[(segment, band)].ox, fits[(segment, band)].oy) for band in range(bands)]
            require(all(fit.update for fit in (fits[(segment, band)] for band in range(bands))),
                    f"segment {segment}: a band without a fit")
            require(len(set(measured)) == bands, f"segment {segment}: repeated offsets {measured}")
    return Case(stimulus, FLAG_EXACT | FLAG_LATENCY | FLAG_THROUGHPUT, [check])


@case
def case_idle():
    config = [(SEGMENT_LIMITS + 0, limits_value(0x20, 0x20, 100, 100)),
              (CARE_MASK, 0x00FF00FF),
              (RECORD_CAP, 64)]
    stimulus = start(config)
    stimulus.idle(4000)

    def check(result):
        require(not result.exact, "idle case produced records")
    return Case(stimulus, FLAG_EXACT, [check])


@case
def case_partial():
    care = 0x00003CFF
    config = [(CARE_MASK, care)]
    stimulus = start(config)
    shifts = drifting_shifts(2, base=[(0.2, -0.1), (-0.3, 0.15), (0.4, 0.3), (-0.2, -0.2)],
                             drift=[(0.1, 0.05), (0.12, -0.06), (0.0, 0.0), (0.0, 0.0)])
    scene = textured_scene(32, 202, shifts, defects=0)

    # Defects inside and outside the care area
    scene.scatter(120, range(32), range(0, 512))
    scene.scatter(60, range(32), range(512, LINE_PIXELS))
    stimulus.swath(SwathCycles(scene.test, scene.ref, HALF_RATE))
    stimulus.idle(64)

    def check(result):
        records = [unpack(record) for record in result.exact if not record >> 63]
        require(records, "no records")
        for record in records:
            for lane in range(4):
                if record["flags"] >> lane & 1:
                    x = 4 * record["word"] + lane
                    require(care >> (x // 32) & 1, f"record outside the care area at pixel {x}")
        blocks = {(4 * record["word"]) // 32 for record in records}
        require(blocks & set(range(10, 14)), "no record in the partial care byte")
    return Case(stimulus, FLAG_EXACT | FLAG_LATENCY, [check])


@case
def case_zero_limits():
    config = [(SEGMENT_LIMITS + segment, limits_value(0, 0, 0, 0)) for segment in range(4)]
    stimulus = start(config)

    # Six rows abandoned at row 6, so that the rows of the next swath sit
    # six places further round the line buffers' rotation
    lead = Scene(7, 304)
    lead.paint(Texture(305), noise=3.0)
    lead.ref[:] = lead.test
    cycles = SwathCycles(lead.test, lead.ref)
    cycles.clear_bits(6, 0, TEST_LINE_START | REF_LINE_START)
    cycles.truncate(6, 0, extra=1)
    stimulus.swath(cycles)
    stimulus.idle(SWATH_GAP)

    shifts = [[(-2.3, -1.2), (1.7, 0.4), (-0.6, 1.3), (2.2, -0.8)],
              [(-2.1, -1.4), (1.9, 0.2), (-0.9, 1.1), (2.45, -0.6)],
              [(-1.8, -1.5), (2.1, 0.5), (-1.2, 0.9), (2.3, -0.3)]]
    scene = textured_scene(48, 303, shifts, defects=80)

    # Segment 2 is resampled 1.5 rows down in band 2, so its drain rows read
    # the repeated last row with the largest bottom tap. The test there is
    # the resampled reference itself, so that a change of one count in any
    # of those pixels gives a record.
    offsets = [fit(band_sums(scene.test, scene.ref, segment, 1, 47)) for segment in range(4)]
    offsets = [(result.ox, result.oy) for result in offsets]
    for row in range(45, 48):
        scene.test[row, 512:768] = resample_row(scene.ref, row, offsets, 47)[512:768]
    stimulus.swath(SwathCycles(scene.test, scene.ref))
    stimulus.idle(64)

    def check(result):
        ends = end_records(result.exact)
        require([(end["flags"], end["rows"]) for end in ends] == [(LINE_FORMAT, 6), (0, 48)],
                f"end-of-swath records {ends}")
        records = [unpack(record) for record in result.exact if not record >> 63 and record >> 62 & 1 == 0]
        words = 48 * LINE_WORDS
        require(len(records) > 0.9 * words, f"only {len(records)} records of {words} words")
        swath = result.stream.swaths[1]
        offsets = swath.trace["offsets"]
        integers_x = {ox >> 5 for band in (1, 2) for ox, _ in offsets[band]}
        integers_y = {oy >> 5 for band in (1, 2) for _, oy in offsets[band]}
        require({-3, 2} <= integers_x, f"integer offsets across {integers_x}")
        require({-2, 1} <= integers_y, f"integer offsets down {integers_y}")
        require(offsets[2][2][1] == 48, f"segment 2 band 2 offset {offsets[2][2]}")
        exact = [record for record in records if record["row"] >= 45 and 128 <= record["word"] < 192]
        require(not exact, f"{len(exact)} records in the resampled rows of segment 2")
    return Case(stimulus, FLAG_EXACT | FLAG_LATENCY, [check])


@case
def case_fit_cases():
    # Constant limits, so a wrong offset anywhere changes records
    config = [(SEGMENT_LIMITS + segment, limits_value(0, 0, 40, 40)) for segment in range(4)]
    stimulus = start(config)
    scene = Scene(64, 404)
    texture = Texture(41)
    band = [np.arange(16 * b, 16 * b + 16) for b in range(4)]
    segment = [np.arange(256 * s, 256 * s + 256) for s in range(4)]

    # Segment 0: edge winner with fraction, then the zero-variance case of band 2 (R7)
    smooth = Texture(47, shortest=10.0, longest=30.0, contrast=120.0)
    scene.paint(smooth, (2.1, -1.3), np.arange(0, 32), segment[0], noise=2.0)
    line = Texture(42)
    scene.paint(line, (0.0, 1.0), band[3], segment[0], noise=2.0)
    scene.paint(Flat(1500), rows=band[2], columns=segment[0], ref=False)
    scene.paint(line, rows=[47], columns=segment[0], ref=False)

    # Segment 1: fraction clamped beyond the range edge, a non-concave fit, then a flat test band
    scene.paint(smooth, (-2.6, 1.6), band[0], segment[1], noise=2.0)
    alternation = ColumnAlternation(Texture(43))
    scene.paint(alternation, (2.0, 0.0), band[1], segment[1], noise=2.0)
    scene.paint(Texture(44, contrast=4.0), (2.0, 0.0), band[2], segment[1])
    scene.paint(Flat(2048), rows=band[2], columns=segment[1], ref=False)
    scene.paint(alternation, (2.0, 0.0), band[3], segment[1], noise=2.0)

    # Segment 2: no valid offset, then rows only (every shift across ties), then whole pixels
    scene.paint(Texture(45, contrast=6.0), rows=band[0], columns=segment[2], ref=False)
    rows_only = RowPattern(46, contrast=200.0)
    scene.paint(rows_only, (0.0, 0.5), band[1], segment[2])
    scene.paint(texture, (1.0, 0.0), np.arange(32, 64), segment[2], noise=2.0)

    # Segment 3: ordinary drift
    for b, shift in enumerate([(0.3, -0.2), (0.5, 0.1), (0.8, 0.3), (1.0, 0.4)]):
        scene.paint(texture, shift, band[b], segment[3], noise=2.0)

    # Reference columns that the windows reach across segment edges, painted last
    scene.paint(Flat(1500), rows=np.arange(31, 48), columns=np.arange(0, 260), test=False)
    scene.paint(Flat(2500), rows=np.arange(0, 17), columns=np.arange(510, 770), test=False)
    scene.paint(rows_only, (0.0, 0.5), np.arange(17, 33), np.arange(510, 770), test=False)

    scene.scatter(40, range(64), range(LINE_PIXELS), low=200, high=900)
    stimulus.swath(SwathCycles(scene.test, scene.ref))
    stimulus.idle(64)

    def check(result):
        fits = fits_of(result, 0)

        # Zero-variance offsets take no part (R7)
        r7 = fits[(0, 2)]
        valid = [o for o in range(15) if r7.valid[o]]
        require(valid == [10, 11, 12, 13, 14], f"R7 valid offsets {valid}")
        require(r7.winner == (0, 1) and r7.oy == 32, f"R7 winner {r7.winner} {r7.oy}")

        # Edge winners, one inside the half-pixel clamp and one at it
        edge, clamped = fits[(0, 0)], fits[(1, 0)]
        require(edge.winner == (2, -1) and 64 < edge.ox < 80 and edge.oy == -48, f"edge {edge.ox} {edge.oy}")
        require(clamped.winner == (-2, 1) and clamped.ox == -80, f"clamp {clamped.ox} {clamped.oy}")

        # Non-concave fit across
        require(fits[(1, 1)].winner[0] == 2 and fits[(1, 1)].x_axis["reason"] == "not concave",
                f"non-concave {fits[(1, 1)].winner} {fits[(1, 1)].x_axis}")

        # Flat test band keeps the previous offset
        require(fits[(1, 2)].reason == "flat test", f"flat {fits[(1, 2)].reason}")
        offsets = result.stream.swaths[0].trace["offsets"]
        require(offsets[3][1] == (fits[(1, 1)].ox, fits[(1, 1)].oy), "segment 1 band 3 offset")

        # No valid offset, exact ties across, whole-pixel shift
        require(fits[(2, 0)].reason == "no valid offset", f"no valid {fits[(2, 0)].reason}")
        require(offsets[1][2] == (0, 0), "segment 2 band 1 offset")
        require(fits[(2, 1)].winner[0] == 0 and fits[(2, 1)].x_axis.get("den") == 0,
                f"ties {fits[(2, 1)].winner} {fits[(2, 1)].x_axis}")
        require(fits[(2, 2)].winner == (1, 0), f"whole pixel {fits[(2, 2)].winner}")
    return Case(stimulus, FLAG_EXACT, [check])


@case
def case_fit_slots():
    # Gains 0, so the limits stay at the floors whatever the previous band gave
    config = [(SEGMENT_LIMITS + segment, limits_value(0, 0, 150, 150)) for segment in range(4)]
    stimulus = start(config)
    scene = Scene(80, 1101)
    texture = Texture(1102, shortest=10.0, longest=30.0, contrast=120.0)
    faint = Texture(1103, contrast=4.0)
    band = [np.arange(16 * b, 16 * b + 16) for b in range(5)]
    segment = [np.arange(256 * s, 256 * s + 256) for s in range(4)]
    shifts = [(1.3, 0.6), (-1.4, -0.5), (0.7, -0.8), (-0.6, 0.45)]

    # Offsets well away from zero, the same in every band
    for s in range(4):
        scene.paint(texture, shifts[s], columns=segment[s], noise=2.0)

    # Band 1: flat test in segments 0-2, banks 4-6 of the swath. The fitter
    # takes banks round three slots, so each slot sees one flat test band.
    for s in range(3):
        scene.paint(faint, shifts[s], band[1], segment[s], test=False)
        scene.paint(Flat(2048), rows=band[1], columns=segment[s], ref=False)

    # Segment 3: bands 0 and 2 of low contrast, where a small error in any
    # sum moves the fit, each followed by a band that shows the offset
    weak = Texture(1105, shortest=10.0, longest=30.0, contrast=5.0)
    for b in (0, 2):
        scene.paint(weak, shifts[3], band[b], segment[3], noise=0.5)

    # Band 3: flat reference over every window of segments 0-2 (banks 12-14)
    scene.paint(Texture(1104, contrast=6.0), rows=band[3], columns=np.arange(0, 768), ref=False)
    scene.paint(Flat(2048), rows=np.arange(47, 65), columns=np.arange(0, 772), test=False)

    scene.scatter(40, [*band[0], *band[2], *band[4]], range(LINE_PIXELS), low=300, high=900)
    stimulus.swath(SwathCycles(scene.test, scene.ref))
    stimulus.idle(64)

    def check(result):
        fits = fits_of(result, 0)
        offsets = result.stream.swaths[0].trace["offsets"]
        for s in range(3):
            require(fits[(s, 1)].reason == "flat test", f"segment {s} band 1 {fits[(s, 1)].reason}")
            require(fits[(s, 3)].reason == "no valid offset", f"segment {s} band 3 {fits[(s, 3)].reason}")
            for kept, measured in ((2, 0), (4, 2)):
                fitted = fits[(s, measured)]
                require(fitted.update and offsets[kept][s] == (fitted.ox, fitted.oy),
                        f"segment {s} band {kept} offset {offsets[kept][s]}")
                require(min(abs(fitted.ox), abs(fitted.oy)) >= 8, f"segment {s} band {measured} offset near zero")
        require(all(fits[(3, b)].update for b in range(4)), "segment 3 without a fit")

        # Clearing the offset in place of keeping it must change records in bands 2 and 4
        stream = result.stream
        for kept in (2, 4):
            for s in range(3):
                good = resample_row(stream.swaths[0].trace["ref"], 16 * kept + 5, offsets[kept], 79)
                cleared = list(offsets[kept])
                cleared[s] = (0, 0)
                bad = resample_row(stream.swaths[0].trace["ref"], 16 * kept + 5, cleared, 79)
                columns = segment[s]
                require(np.abs(good[columns] - bad[columns]).max() > 200,
                        f"segment {s} band {kept}: a cleared offset hardly changes the resampled row")
    return Case(stimulus, FLAG_EXACT, [check])


SATURATING_MAD = 280


@case
def case_edges():
    config = [(SEGMENT_LIMITS + segment, limits_value(0, 0, 200, 200)) for segment in (0, 2, 3)]
    config.append((SEGMENT_LIMITS + 1, limits_value(0xFF, 0, 200, 4095)))
    stimulus = start(config)
    shifts = [[(-1.7, -0.8), (0.4, 0.3), (-0.3, 0.5), (1.8, 0.7)]]
    smooth = Texture(505, shortest=10.0, longest=30.0, contrast=120.0)
    scene = textured_scene(32, 505, shifts, defects=0, texture=smooth)

    # Segment 1's bright limit saturates in band 1. Its band 0 is darker by
    # SATURATING_MAD, which scales to just above 4095, so a limit that
    # wrapped to 12 bits instead would flag the bright steps of band 1.
    darker = scene.test[0:16, SEGMENT_PIXELS:2 * SEGMENT_PIXELS] - SATURATING_MAD
    scene.test[0:16, SEGMENT_PIXELS:2 * SEGMENT_PIXELS] = np.maximum(darker, 0)
    for step, row in enumerate(range(16, 32, 3)):
        scene.plant(row, SEGMENT_PIXELS + 17 + 37 * step, 1500)

    # Hard steps between the rails make the interpolation overshoot
    for row in range(18, 26):
        for block in range(8):
            value = 4095 if (row // 2 + block) % 2 else 0
            scene.test[row, 640 + 4 * block:644 + 4 * block] = value
            scene.ref[row, 640 + 4 * block:644 + 4 * block] = value

    # Words 0 and 255 of consecutive lines, and the first and last rows (R4)
    for row in range(32):
        if row < 3 or row > 8:
            amount = 1500 if row % 2 else -1500
            scene.plant(row, 0, amount)
            scene.plant(row, 3, -amount)
            scene.plant(row, LINE_PIXELS - 1, amount)
            scene.plant(row, LINE_PIXELS - 4, amount)
    scene.scatter(60, range(32), range(LINE_PIXELS))
    stimulus.swath(SwathCycles(scene.test, scene.ref))
    stimulus.idle(64)

    def check(result):
        records = [unpack(record) for record in result.exact if not record >> 63]
        for word in (0, LINE_WORDS - 1):
            rows = {record["row"] for record in records if record["word"] == word}
            require(set(range(9, 32)) <= rows, f"word {word} rows {sorted(rows)}")
        swath = result.stream.swaths[0]
        offsets = swath.trace["offsets"][1]
        raw = resample_row(swath.trace["ref"], 20, offsets, 31, saturate=False)
        require(raw.min() < 0 and raw.max() > 4095, "no saturation in the resampler")

        scaled = ((swath.trace["sad"][(1, 0)] >> 12) * 0xFF) >> 4
        require(4095 < scaled < 4096 + 1300, f"segment 1 scaled MAD {scaled}")
        require(swath.trace["limits"][1][0][1] == 4095, "segment 1 bright limit not saturated")
    return Case(stimulus, FLAG_EXACT | FLAG_LATENCY, [check])


@case
def case_backpressure():
    stimulus = start()
    shifts = [[(0.1, 0.0), (0.0, 0.1), (-0.1, 0.0), (0.0, -0.1)]]
    first = textured_scene(32, 606, shifts, defects=500)
    line = stimulus.swath(SwathCycles(first.test, first.ref))

    # Ready stutters in the first rows, then stays low across two swath ends
    rng = np.random.default_rng(607)
    for row in range(4, 20):
        base = line + row * LINE_WORDS
        for offset in range(0, LINE_WORDS, 8):
            if rng.random() < 0.4:
                stimulus.set_ready(base + offset, base + offset + 8, 0)
    stall = line + 24 * LINE_WORDS
    stimulus.ready = 0
    stimulus.set_ready(stall, len(stimulus), 0)
    stimulus.idle(SWATH_GAP)

    second = textured_scene(32, 608, shifts, defects=200)
    stimulus.swath(SwathCycles(second.test, second.ref))
    stimulus.idle(SWATH_GAP)

    # A short swath abandoned while the second status still waits
    third = textured_scene(5, 609, shifts, defects=0)
    cycles = SwathCycles(third.test, third.ref)
    cycles.set_bits(3, 10, TEST_CONFIG)
    cycles.truncate(4, 0)
    stimulus.swath(cycles)
    stimulus.idle(300)
    stimulus.ready = 1
    stimulus.idle(200)

    def check(result):
        ends = end_records(result.logical)
        require(len(ends) == 2, f"{len(ends)} end-of-swath records")
        require(ends[0]["flags"] == 0 and ends[1]["flags"] == CONFIG_IN_SWATH | MERGED,
                f"flags {[end['flags'] for end in ends]}")
        require(result.delivery.counts[0].fifo_dropped > 0, "no record dropped at the FIFO")

        # The outcome must not hang on the nominal pipeline delays
        stream = result.stream
        nominal = [header(status.record()) for status in result.delivery.ends]
        for latency, delay in ((6, 12), (30, 60)):
            other = deliver(stream.swaths, stream.ready, stream.resets, stream.total_edges, latency, delay)
            require([header(status.record()) for status in other.ends] == nominal,
                    f"end-of-swath records change with record latency {latency}")
    return Case(stimulus, FLAG_SUBSEQUENCE, [check])


def header(record):
    return record >> 48, record >> 24 & 0xFF


@case
def case_drain_start():
    stimulus = start()
    shifts = [[(0.2, -0.15), (-0.2, 0.2), (0.25, 0.15), (-0.2, -0.2)],
              [(0.35, -0.3), (-0.35, 0.3), (0.4, 0.3), (-0.35, -0.3)]]
    first = textured_scene(32, 707, shifts, defects=60)
    for row in range(29, 32):
        for x in (40, 300, 520, 777, 1000):
            first.plant(row, x, 1400)

    # Steps of the drain made a few cycles before each start, still in flight
    first.plant(30, 4 * 138 + 2, 1400)
    stimulus.swath(SwathCycles(first.test, first.ref))
    end_word = stimulus.last_swath_word

    # Flat first band: no valid offset, so band 1 must be resampled with zero
    second = Scene(32, 708)
    second.paint(Flat(1800), rows=np.arange(0, 17))
    second.paint(Texture(709), rows=np.arange(17, 32), noise=3.0)
    second.scatter(30, range(0, 16), range(LINE_PIXELS))
    second.scatter(60, range(16, 32), range(LINE_PIXELS))

    # Tight limits for the new swath, so that any leftover offset floods its band 1
    stimulus.idle(40)
    for segment in range(4):
        stimulus.config(SEGMENT_LIMITS + segment, limits_value(0, 0, 60, 60))
    stimulus.idle_until(end_word + 400)
    stimulus.swath(SwathCycles(second.test, second.ref), early=True)
    stimulus.idle(64)

    def check(result):
        ends = end_records(result.logical)
        require([end["flags"] for end in ends] == [EARLY_START, 0], f"flags {ends}")
        require(in_flight(result.stream.swaths[0]), "no record in flight at the early start")
        old = result.stream.swaths[0].trace
        require(all(old["offsets"][1][segment] != (0, 0) for segment in range(4)), "zero offsets in swath 1")
        fits = fits_of(result, 1)
        require(all(fits[(segment, 0)].reason == "no valid offset" for segment in range(4)), "band 0 fits")
        require(result.stream.swaths[1].trace["offsets"][1] == [(0, 0)] * 4, "band 1 offsets")
        drain_rows = {unpack(record)["row"] for record in result.logical
                      if not record >> 63 and record >> 62 & 1}
        require({29, 30} <= drain_rows, f"drain rows {sorted(drain_rows)}")
    return Case(stimulus, FLAG_SUBSEQUENCE, [check])


@case
def case_protocol():
    stimulus = start()
    shifts = [[(0.0, 0.0)] * 4]
    both_line_start = TEST_LINE_START | REF_LINE_START
    both_swath_end = TEST_SWATH_END | REF_SWATH_END

    # (name, erroneous word, bits to set, bits to clear, flags, complete rows)
    errors = [
        ("valid mismatch", (3, 200), 0, REF_VALID, STREAM_MISMATCH, 3),
        ("marker mismatch", (4, 0), 0, REF_LINE_START, STREAM_MISMATCH, 4),
        ("missing line start", (4, 0), 0, both_line_start, LINE_FORMAT, 4),
        ("extra line start", (3, 77), both_line_start, 0, LINE_FORMAT, 3),
        ("swath start inside", (4, 0), TEST_SWATH_START | REF_SWATH_START, 0, LINE_FORMAT, 4),
        ("end before word 255", (3, 100), both_swath_end, 0, SWATH_END_FORMAT, 3),
        ("end on row 3", (3, 255), both_swath_end, 0, SWATH_END_FORMAT, 3),
        ("end on row 15", (15, 255), both_swath_end, 0, SWATH_END_FORMAT, 15),
        ("config in swath", (3, 10), TEST_CONFIG, 0, CONFIG_IN_SWATH, 3),
        ("start mismatch", (0, 0), 0, REF_SWATH_START, STREAM_MISMATCH, 0),
    ]
    for number, (name, (row, word), set_bits, clear_bits, _, _) in enumerate(errors):
        scene = textured_scene(row + 2, 800 + number, shifts, defects=0)
        scene.scatter(12, range(0, 2), range(LINE_PIXELS), low=600)
        if row >= 3:
            plant_in_flight(scene, row, word)
        cycles = SwathCycles(scene.test, scene.ref)
        cycles.set_bits(row, word, set_bits)
        cycles.clear_bits(row, word, clear_bits)

        # A few ignored words after the error
        cycles.truncate(row, word, extra=24)
        stimulus.swath(cycles)
        stimulus.idle(SWATH_GAP)

    # A swath start without its reference marker in a drain ends the old
    # swath early and is itself abandoned in the same cycle
    complete = textured_scene(32, 820, shifts, defects=0)
    complete.scatter(20, range(0, 32), range(LINE_PIXELS), low=600)
    complete.plant(30, 4 * 240 + 1, 1500)
    stimulus.swath(SwathCycles(complete.test, complete.ref))
    stimulus.idle_until(stimulus.last_swath_word + 500)
    failed = textured_scene(2, 821, shifts, defects=0)
    cycles = SwathCycles(failed.test, failed.ref)
    cycles.clear_bits(0, 0, REF_SWATH_START)
    cycles.truncate(0, 0, extra=24)
    stimulus.swath(cycles, early=True)
    stimulus.idle(64)

    def check(result):
        ends = end_records(result.logical)
        require(len(ends) == len(errors) + 2, f"{len(ends)} end-of-swath records")
        for end, (name, _, _, _, flags, rows) in zip(ends, errors):
            require(end["flags"] == flags and end["rows"] == rows, f"{name}: {end}")
        early, failed = ends[-2:]
        require(early["flags"] == EARLY_START and early["rows"] == 32, f"early start {early}")
        require(failed["flags"] == STREAM_MISMATCH and failed["rows"] == 0
                and failed["sequence"] != early["sequence"], f"failed start {failed}")
        require(defect_count(result.logical) > 0, "no defect record ahead of the errors")
        for swath in result.stream.swaths:
            if swath.rows >= 3:
                require(in_flight(swath), f"swath {swath.index}: no record in flight at the error")
    return Case(stimulus, FLAG_SUBSEQUENCE, [check])


def plant_in_flight(scene, row, word):
    """A defect whose step comes three words before the word at (row, word)."""
    position = row * LINE_WORDS + word - 3
    live_row, live_word = divmod(position, LINE_WORDS)
    scene.plant(live_row - 3, 4 * (live_word - 1) + 1, 1500)


def in_flight(swath):
    """Records made before a cut that the packer must discard in its wait."""
    kept = {id(candidate) for candidate in admissible(swath)}
    return [candidate for candidate in swath.candidates if id(candidate) not in kept]


@case
def case_reset():
    config = [(SEGMENT_LIMITS + segment, limits_value(0x20, 0x20, 120, 120)) for segment in range(4)]
    config.append((RECORD_CAP, 50))
    stimulus = start(config)
    shifts = [[(0.1, -0.05), (-0.1, 0.05), (0.05, 0.1), (-0.05, -0.1)]]

    # Reset in row 20 of a swath whose defects all lie in its first rows
    first = textured_scene(32, 901, shifts, defects=0)
    first.scatter(60, range(0, 12), range(LINE_PIXELS))
    cycles = SwathCycles(first.test, first.ref)
    cycles.truncate(20, 100)
    stimulus.swath(cycles)
    stimulus.reset(5)

    # Swath start at edge 4 after release
    stimulus.idle(3)
    second = textured_scene(32, 902, shifts, defects=150)
    stimulus.swath(SwathCycles(second.test, second.ref))
    stimulus.idle(SWATH_GAP + 100)

    # Swath start at edge 2 after release, ignored with the rest of its words
    stimulus.reset(5)
    stimulus.idle(1)
    third = textured_scene(2, 903, shifts, defects=20)
    cycles = SwathCycles(third.test, third.ref)
    cycles.clear_bits(1, 0, TEST_LINE_START | REF_LINE_START)
    cycles.truncate(1, 40)
    stimulus.swath(cycles)
    stimulus.idle(64)

    def check(result):
        swaths = result.stream.swaths
        require(len(swaths) == 2, f"{len(swaths)} swaths opened")
        require(swaths[0].end_kind == "reset" and swaths[0].candidates, "first swath")
        require(swaths[1].sequence == 1 and swaths[1].config.record_cap == 4096, "second swath state")
        ends = end_records(result.exact)
        require(len(ends) == 1 and ends[0]["rows"] == 32 and ends[0]["sequence"] == 1, f"ends {ends}")
    return Case(stimulus, FLAG_EXACT, [check])


@case
def case_config():
    first_config = [(SEGMENT_LIMITS + 0, limits_value(0x20, 0x30, 150, 200)),
                    (SEGMENT_LIMITS + 2, limits_value(0x18, 0x28, 150, 90)),
                    (CARE_MASK, 0xAB_F0F0_00FF),
                    (RECORD_CAP, 0x7FFF_E000 | 40),
                    (0x04, limits_value(0, 0, 4095, 4095)),
                    (0x12, 0),
                    (0x90, 0),
                    (0xFF, 0)]
    stimulus = start(first_config)
    shifts = [[(0.1, 0.05), (-0.1, 0.1), (0.15, -0.05), (0.0, 0.1)]]

    # Band 0 over the cap, band 1 under it
    first = textured_scene(32, 1001, shifts, defects=0)
    first.scatter(120, range(0, 16), range(LINE_PIXELS))
    first.scatter(15, range(16, 29), range(LINE_PIXELS))
    for row in range(29, 32):
        for x in (20, 130, 555, 700, 900, 1010):
            first.plant(row, x, -1300)
    stimulus.swath(SwathCycles(first.test, first.ref))

    # Written during the drain, so they must reach only the next swath
    stimulus.idle(10)
    stimulus.config(SEGMENT_LIMITS + 0, limits_value(0, 0, 4095, 4095))
    stimulus.config(CARE_MASK, 0)
    stimulus.config(RECORD_CAP, 0)
    stimulus.idle(200)
    stimulus.config(SEGMENT_LIMITS + 1, limits_value(0x10, 0x10, 60, 60))
    stimulus.config(SEGMENT_LIMITS + 2, limits_value(0x08, 0x30, 100, 40))
    stimulus.config(CARE_MASK, 0xFFFF_3C00)
    stimulus.config(RECORD_CAP, 0x1_E003)
    stimulus.idle(SWATH_GAP - 200)

    second = textured_scene(32, 1002, shifts, defects=200)
    stimulus.swath(SwathCycles(second.test, second.ref))
    stimulus.idle(64)

    def check(result):
        swaths = result.stream.swaths
        require(swaths[0].config.record_cap == 40 and swaths[1].config.record_cap == 3, "caps")
        require(swaths[0].config.care_mask == 0xF0F000FF, "care mask field")
        ends = end_records(result.exact)
        require(all(end["dropped"] > 0 for end in ends), f"cap drops {ends}")
        records = [unpack(record) for record in result.exact if not record >> 63]
        drain = [record for record in records if record["sequence"] == 1 and record["row"] >= 29]
        require(len(drain) >= 12, f"{len(drain)} drain records in the first swath")
    return Case(stimulus, FLAG_EXACT, [check])


BAND_OFFSETS = [24, 32, 40, 48]
LIMIT_MARGIN = 24


@case
def case_band_limits():
    config = [(SEGMENT_LIMITS + segment, limits_value(0x90, 0xB0, 100, 120)) for segment in range(4)]
    stimulus = start(config)
    scene = textured_scene(32, 1101, [[(0.0, 0.0)] * 4], defects=0)

    # Band 0 of each segment is brighter by its own offset, which its band
    # sum scales into limits well above the floors for band 1. Band 1 holds
    # steps between the floor and that limit, which only the floor flags,
    # and steps over the limit.
    for segment, offset in enumerate(BAND_OFFSETS):
        columns = slice(segment * SEGMENT_PIXELS, (segment + 1) * SEGMENT_PIXELS)
        scene.test[0:16, columns] = np.minimum(scene.test[0:16, columns] + offset, 4095)
    for segment, offset in enumerate(BAND_OFFSETS):
        bright_limit = offset * 0x90 >> 4
        dark_limit = offset * 0xB0 >> 4
        base = segment * SEGMENT_PIXELS
        for step, row in enumerate(range(17, 31, 3)):
            scene.plant(row, base + 11 + 47 * step, (100 + bright_limit) // 2)
            scene.plant(row, base + 30 + 47 * step, -((120 + dark_limit) // 2))
        scene.plant(20, base + 200, bright_limit + 150)
        scene.plant(26, base + 220, -(dark_limit + 150))
    stimulus.swath(SwathCycles(scene.test, scene.ref))
    stimulus.idle(64)

    def check(result):
        swath = result.stream.swaths[0]
        bright_limits, dark_limits = swath.trace["limits"][1]
        for segment in range(4):
            require(bright_limits[segment] > 100 + 2 * LIMIT_MARGIN
                    and dark_limits[segment] > 120 + 2 * LIMIT_MARGIN,
                    f"segment {segment}: band 1 limits {bright_limits[segment]}, "
                    f"{dark_limits[segment]} too close to the floors")
        for row, x, amount in scene.defects:
            segment = x // SEGMENT_PIXELS
            limit = bright_limits[segment] if amount > 0 else dark_limits[segment]
            floor = 100 if amount > 0 else 120
            step = abs(int(scene.test[row, x]) - int(scene.ref[row, x]))
            require(step > limit + LIMIT_MARGIN or floor + LIMIT_MARGIN < step < limit - LIMIT_MARGIN,
                    f"step {step} at row {row} pixel {x} near the limit {limit} or the floor")
        records = [unpack(record) for record in result.exact if not record >> 63]
        require(len(records) == 8 and {record["row"] for record in records} == {20, 26},
                f"records {records}")
    return Case(stimulus, FLAG_EXACT | FLAG_LATENCY, [check])


# ============================================================================
# Swath starts
# ============================================================================

SEGMENT_WORDS  = LINE_WORDS // 4
RESTART_LIMITS = [(SEGMENT_LIMITS + segment, limits_value(0, 0, 60, 60)) for segment in range(4)]


def drain_capture_line(end_line, segment):
    """Line of a swath start sampled as the drain hands the last band's bank of segment over."""
    last_step = SEGMENT_WORDS * (segment + 1) - 1
    return end_line + 2 + last_step + BANK_EDGES


def restart_scene(seed, shifts, flat=(), rows=32):
    """Faint texture with shifts, and in the segments of flat a flat band 0 above a strong band 1."""
    scene = Scene(rows, seed)
    faint = Texture(seed + 1, shortest=8.0, longest=24.0, contrast=6.0)
    strong = Texture(seed + 2)
    for segment in range(4):
        columns = np.arange(SEGMENT_PIXELS * segment, SEGMENT_PIXELS * (segment + 1))
        if segment in flat:
            scene.paint(strong, rows=np.arange(17, rows), columns=columns, noise=2.0)
        else:
            scene.paint(faint, shifts[segment], columns=columns, noise=0.5)

    # Flat band 0, with every reference pixel that its windows reach
    for segment in flat:
        columns = np.arange(SEGMENT_PIXELS * segment, SEGMENT_PIXELS * (segment + 1))
        reach = np.arange(max(0, columns[0] - 2), min(LINE_PIXELS, columns[-1] + 3))
        scene.paint(Flat(2048), rows=np.arange(0, 17), columns=columns, ref=False)
        scene.paint(Flat(2048), rows=np.arange(0, 17), columns=reach, test=False)
    scene.scatter(40, range(0, 28), range(LINE_PIXELS), low=600)
    return scene


def band_offsets(scene, band):
    fits = [fit(band_sums(scene.test, scene.ref, segment, band, scene.rows - 1)) for segment in range(4)]
    return [(result.ox, result.oy) if result.update else None for result in fits]


def check_restart(result, new, flat, left_behind):
    """Flat segments keep offset zero, and the offsets left behind would flood band 1."""
    swath = result.stream.swaths[new]
    fits = swath.trace["fits"]
    offsets = swath.trace["offsets"]
    left = list(offsets[1])
    for segment in flat:
        require(not fits[(segment, 0)].update, f"swath {new} segment {segment}: band 0 fits")
        require(offsets[1][segment] == (0, 0), f"swath {new} segment {segment}: band 1 offset")
        require(left_behind[segment] is not None, f"swath {new} segment {segment}: no offset left behind")
        left[segment] = left_behind[segment]

    # Band 1 rows that every swath of the case resamples before its end
    rows = range(16, 29)
    trace = swath.trace
    bright, dark = trace["limits"][1]
    care = care_pixels(swath.config.care_mask)
    flagged = 0
    for row in rows:
        resampled = resample_row(trace["ref"], row, left, len(trace["ref"]) - 1)
        words = classify(trace["test"][row] - resampled, bright, dark, care)
        flagged += sum(1 for word in words if word.word // SEGMENT_WORDS in flat)
    made = sum(1 for candidate in swath.candidates if candidate.row in rows and candidate.word // SEGMENT_WORDS in flat)
    require(flagged > made + 100, f"swath {new}: offsets left behind flag {flagged} words, {made} expected")


def swath_groups(records):
    """Defect records ahead of each end-of-swath record, in output order."""
    groups = [[]]
    for record in records:
        if record >> 63:
            groups.append([])
        else:
            groups[-1].append(unpack(record))
    return groups[:-1]


def drain_rows(group):
    return [record for record in group if record["row"] >= 29]


def waiting_at(result, swath, edge):
    """Records of swath that were still in the FIFO at edge."""
    return [record for delivered, record, kind, owner in result.delivery.records
            if delivered > edge and (owner == swath or kind == "end" and swath in owner)]


@case
def case_start_at_capture():
    stimulus = start(RESTART_LIMITS)

    # Swath 0, cut as the drain hands over its last bank of segment 0
    first = restart_scene(1201, [(1.2, 0.5), (-1.1, -0.6), (0.9, 0.7), (-1.3, 0.4)])
    for x in (20, 70, 120):
        first.plant(29, x, 1400)
    stimulus.swath(SwathCycles(first.test, first.ref))
    stimulus.idle_until(drain_capture_line(stimulus.last_swath_word, 0))

    # Swath 1, cut as the drain hands over its last bank of segment 3
    second = restart_scene(1211, [(0.0, 0.0), (0.0, 0.0), (-0.9, 0.6), (1.0, -0.5)], flat=(0, 1))
    for x in (100, 400, 700, 900):
        second.plant(29, x, -1400)
    stimulus.swath(SwathCycles(second.test, second.ref), early=True)
    stimulus.idle_until(drain_capture_line(stimulus.last_swath_word, 3))

    # Swath 2, abandoned by an extra line start just after its band 1 bank
    # of segment 1 is complete, and swath 3 started as that bank is handed over
    third = restart_scene(1221, [(1.1, -0.6), (-1.2, 0.5), (0.0, 0.0), (0.0, 0.0)], flat=(2, 3), rows=33)
    cycles = SwathCycles(third.test, third.ref)
    cycles.set_bits(32, 129, TEST_LINE_START | REF_LINE_START)
    cycles.truncate(32, 129, extra=1)
    first_line = stimulus.swath(cycles, early=True)
    stimulus.idle_until(first_line + cycles.index(32, 128) + BANK_EDGES)

    # Swaths that follow an abandoned one need no gap
    fourth = restart_scene(1231, [(0.0, 0.0), (0.0, 0.0), (0.8, 0.6), (-0.9, -0.4)], flat=(0, 1))
    stimulus.swath(SwathCycles(fourth.test, fourth.ref), early=True)
    stimulus.idle(64)

    def check(result):
        ends = end_records(result.exact)
        require([(end["flags"], end["rows"]) for end in ends]
                == [(EARLY_START, 32), (EARLY_START, 32), (LINE_FORMAT, 32), (0, 32)], f"ends {ends}")
        for new, flat, scene in ((1, (0, 1), first), (2, (2, 3), second), (3, (0, 1), third)):
            check_restart(result, new, flat, band_offsets(scene, 1))
        groups = swath_groups(result.exact)
        for group, words in zip(groups, ({5, 17, 30}, {25, 100, 175, 225})):
            made = {record["word"] for record in drain_rows(group)}
            require(words <= made, f"drain records before the cut in words {sorted(made)}")
    return Case(stimulus, FLAG_EXACT, [check])


@case
def case_start_in_drain():
    stimulus = start(RESTART_LIMITS)
    first = restart_scene(1301, [(0.7, -0.4), (-0.8, 0.5), (0.6, 0.6), (-0.7, -0.3)])

    # Drain rows 29 and 30 up to word 115 are made well before the start, the rest never
    for x in (30, 250, 500, 760, 1000):
        first.plant(29, x, 1300)
    for x in (40, 200, 400, 420, 440, 460):
        first.plant(30, x, -1300)
    for row, x in ((30, 700), (30, 900), (31, 20), (31, 500)):
        first.plant(row, x, 1300)
    stimulus.swath(SwathCycles(first.test, first.ref))
    end_line = stimulus.last_swath_word

    # Records wait in the FIFO across the start
    stimulus.idle_until(end_line + 400)
    second = restart_scene(1311, [(0.0, 0.0), (0.0, 0.0), (0.9, -0.5), (-0.8, 0.6)], flat=(0, 1))
    stimulus.swath(SwathCycles(second.test, second.ref), early=True)
    stimulus.set_ready(end_line + 320, end_line + 470, 0)
    stimulus.idle(64)

    def check(result):
        ends = end_records(result.exact)
        require([(end["flags"], end["rows"]) for end in ends] == [(EARLY_START, 32), (0, 32)],
                f"ends {ends}")
        groups = swath_groups(result.exact)
        drain = drain_rows(groups[0])
        require(len(drain) == 11, f"{len(drain)} drain records before the start")
        require(ends[0]["accepted"] == len(groups[0]), f"accepted count {ends[0]}")
        opened = result.stream.swaths[1].start_edge
        waiting = [record for record in waiting_at(result, 0, opened) if not record >> 63]
        require(len(waiting) >= 4, f"{len(waiting)} records waiting at the start")
        check_restart(result, 1, (0, 1), band_offsets(first, 1))
    return Case(stimulus, FLAG_EXACT, [check])


@case
def case_start_while_stalled():
    stimulus = start(RESTART_LIMITS)
    still = [[(0.0, 0.0)] * 4]

    # Ready falls in row 12 and rises only after the second swath's status waits
    first = textured_scene(32, 1401, still, defects=0)
    first.scatter(20, range(0, 8), range(LINE_PIXELS), low=600)
    first.scatter(40, range(14, 32), range(LINE_PIXELS), low=600)
    line = stimulus.swath(SwathCycles(first.test, first.ref))
    stimulus.ready = 0
    stimulus.set_ready(line + 12 * LINE_WORDS, len(stimulus), 0)
    stimulus.idle(SWATH_GAP)

    second = textured_scene(32, 1402, still, defects=0)
    second.scatter(30, range(0, 32), range(LINE_PIXELS), low=600)
    stimulus.swath(SwathCycles(second.test, second.ref))
    stimulus.idle(DRAIN_STEPS + 200)
    stimulus.ready = 1
    stimulus.idle(64)

    def check(result):
        ends = end_records(result.exact)
        require([(end["flags"], end["rows"]) for end in ends] == [(0, 32), (0, 32)], f"ends {ends}")
        require(ends[0]["dropped"] > 0, "no record of the first swath dropped")
        second_swath = result.stream.swaths[1]
        require(ends[1]["accepted"] == 0 and ends[1]["dropped"] == len(second_swath.candidates),
                f"second swath {ends[1]}")
        waiting = waiting_at(result, 0, second_swath.start_edge)
        require(len(waiting) == 17 and waiting[-1] >> 63, f"{len(waiting)} records waiting at the start")
    return Case(stimulus, FLAG_EXACT, [check], drops_fixed=True)


# Drain lengths, in edges from the last word, at which a stray swath start
# cuts a swath, and the words of its drain rows that hold defects
STRAY_GAPS         = (1, 350, 700)
DRAIN_DEFECT_WORDS = (12, 30, 60, 120, 150, 230)
IGNORED_CARE       = 0x00FF00FF
IGNORED_CAP        = 2


def bare_start(seed):
    """Word 0 of row 0 on both streams, with both line starts low."""
    scene = textured_scene(1, seed, [[(0.0, 0.0)] * 4], defects=0)
    cycles = SwathCycles(scene.test, scene.ref)
    cycles.clear_bits(0, 0, TEST_LINE_START | REF_LINE_START)
    cycles.truncate(0, 0, extra=1)
    return cycles


@case
def case_start_rules():
    stimulus = Stimulus()
    stimulus.reset(8)
    shifts = [[(0.1, -0.05), (-0.1, 0.05), (0.05, 0.1), (-0.05, -0.1)]]

    # Swath start without line starts at edge 4 after release
    stimulus.idle(3)
    stimulus.swath(bare_start(1501))
    stimulus.idle(200)

    # The same word early, halfway and late in the drain of a complete swath
    drained = []
    for number, gap in enumerate(STRAY_GAPS):
        scene = textured_scene(32, 1510 + number, shifts, defects=0)
        scene.scatter(30, range(0, 28), range(LINE_PIXELS), low=600)
        for row in (29, 30, 31):
            for word in DRAIN_DEFECT_WORDS:
                scene.plant(row, 4 * word + 1, 1400)
        stimulus.swath(SwathCycles(scene.test, scene.ref), early=True)
        stimulus.idle_until(stimulus.last_swath_word + gap)
        drained.append(len(stimulus))
        stimulus.swath(bare_start(1520 + number), early=True)
        stimulus.idle(100)

    # Swath abandoned by a word on the test stream alone, then configuration
    # words with start markers, which must neither open a swath nor write
    abandoned = textured_scene(4, 1530, shifts, defects=0)
    cycles = SwathCycles(abandoned.test, abandoned.ref)
    cycles.clear_bits(2, 2, REF_VALID)
    cycles.truncate(2, 2, extra=1)
    stimulus.swath(cycles, early=True)
    test_markers = TEST_SWATH_START | TEST_LINE_START
    both_markers = test_markers | REF_VALID | REF_SWATH_START | REF_LINE_START
    ignored = []
    for address, value, markers in ((CARE_MASK, IGNORED_CARE, test_markers),
                                    (CARE_MASK, IGNORED_CARE, both_markers),
                                    (RECORD_CAP, IGNORED_CAP, both_markers)):
        stimulus.idle(34)
        ignored.append(len(stimulus))
        stimulus.config(address, value, markers)
    stimulus.idle(100)

    # A real swath start, whose records show the configuration in force
    final = textured_scene(32, 1540, shifts, defects=0)
    final.scatter(60, range(0, 32), range(LINE_PIXELS), low=600)
    stimulus.swath(SwathCycles(final.test, final.ref), early=True)
    stimulus.idle(SWATH_GAP + 200)

    # Swath start without line starts in an idle block, and the rest of its rows
    idle_start = textured_scene(3, 1550, shifts, defects=20)
    cycles = SwathCycles(idle_start.test, idle_start.ref)
    cycles.clear_bits(0, 0, TEST_LINE_START | REF_LINE_START)
    cycles.truncate(2, 100)
    idle_line = len(stimulus)
    stimulus.swath(cycles)
    stimulus.idle(64)

    def check(result):
        stream = result.stream
        swaths = stream.swaths
        kinds = [(swath.end_kind, swath.flags, swath.rows) for swath in swaths]
        wanted = ([("error", LINE_FORMAT, 0)] + [("early", EARLY_START, 32), ("error", LINE_FORMAT, 0)] * 3
                  + [("error", STREAM_MISMATCH, 2), ("normal", 0, 32), ("error", LINE_FORMAT, 0)])
        require(kinds == wanted, f"swaths {kinds}")
        ends = end_records(result.exact)
        require(len(ends) == len(swaths), f"{len(ends)} end-of-swath records for {len(swaths)} swaths")
        for end, swath in zip(ends, swaths):
            require(end["sequence"] == swath.sequence and end["flags"] == swath.flags,
                    f"swath {swath.index}: end-of-swath record {end}")
        require(all(one["sequence"] != other["sequence"] for one, other in zip(ends, ends[1:])),
                f"sequence bits {[end['sequence'] for end in ends]}")

        # Every stray start is a valid word on both streams without line starts
        bare = [swaths[0], swaths[2], swaths[4], swaths[6], swaths[9]]
        for swath in bare:
            bits = stimulus.control[swath.start_edge - 1]
            require(bits & TEST_VALID and bits & REF_VALID and bits & TEST_SWATH_START
                    and bits & REF_SWATH_START and not bits & (TEST_LINE_START | REF_LINE_START),
                    f"swath {swath.index}: start word {bits:x}")
        released = stream.reset_lines[-1][1] + 1
        require(swaths[0].start_edge - released == 4, "first start is not at edge 4 after release")

        # Early, halfway and late in the drain, with the drain made so far
        groups = swath_groups(result.exact)
        for number, gap in enumerate(STRAY_GAPS):
            old, new = swaths[1 + 2 * number], swaths[2 + 2 * number]
            require(new.start_edge == drained[number] + 1 and new.start_edge - old.end_word_edge == gap
                    and old.cut_edge == new.start_edge, f"stray start {number} at gap {gap}")
            made = {(record["row"], record["word"]) for record in drain_rows(groups[1 + 2 * number])}
            planted = {(row, word) for row in (29, 30, 31) for word in DRAIN_DEFECT_WORDS}
            require(made <= planted, f"gap {gap}: drain records {sorted(made - planted)} not planted")
            require(planted - made, f"gap {gap}: every drain record made")
            require(bool(made) == (gap > 1), f"gap {gap}: drain records {sorted(made)}")

        # Configuration words after the abandon change nothing
        lost, following = swaths[7], swaths[8]
        written = {edge for edge, _, _ in stream.config_writes}
        for line in ignored:
            bits = stimulus.control[line]
            require(bits & TEST_CONFIG and bits & TEST_SWATH_START and bits & TEST_LINE_START,
                    f"line {line}: configuration word without start markers")
            require(lost.cut_edge < line + 1 < following.start_edge, f"line {line} is not after the abandon")
            require(line + 1 not in written, f"line {line} was written")
        require(sorted(bool(stimulus.control[line] & REF_VALID) for line in ignored) == [False, True, True],
                "configuration words need ref_valid low and high")
        require(following.config.care_mask != IGNORED_CARE and following.config.record_cap != IGNORED_CAP,
                "configuration of the swath after the abandon")

        # The ignored values would remove records of the following swath
        records = groups[8]
        segments = {record["word"] // SEGMENT_WORDS for record in records}
        require({1, 3} <= segments, f"records of the last full swath in segments {sorted(segments)}")
        bands = [sum(1 for record in records if record["row"] // 16 == band) for band in (0, 1)]
        require(min(bands) > IGNORED_CAP, f"records per band {bands}")

        # The last stray start meets an idle block, and the words after it are ignored
        last = swaths[9]
        require(last.start_edge == idle_line + 1
                and last.start_edge > following.end_word_edge + DRAIN_STEPS + 100, "start in idle")
        later = [bits for bits in stimulus.control[idle_line + 1:] if bits & TEST_LINE_START]
        require(len(later) == 2, f"{len(later)} line starts after the start in idle")
    return Case(stimulus, FLAG_EXACT, [check])


def fixed_under_delays(result):
    """The same records, counts included, with the record latency and end delay moved."""
    stream = result.stream
    for latency, delay in ((6, 12), (30, 60)):
        other = deliver(stream.swaths, stream.ready, stream.resets, stream.total_edges, latency, delay)
        if [record for _, record, _, _ in other.records] != result.exact:
            return False
    return True


# ============================================================================
# Files
# ============================================================================

def generate(name, root, verbose=True):
    built = CASES[name]()
    stimulus = built.stimulus
    result = run(stimulus.control, stimulus.test, stimulus.ref, 4000)

    # Cycles after the stimulus: up to the last record, with a margin
    last_edge = max([edge for edge, _, _, _ in result.delivery.records], default=0)
    tail = max(0, last_edge - len(stimulus)) + TAIL_MARGIN
    result = run(stimulus.control, stimulus.test, stimulus.ref, tail)

    if built.flags & FLAG_EXACT and built.drops_fixed:
        require(fixed_under_delays(result), f"{name}: FIFO drops depend on the pipeline delays")
        expected = result.exact
    elif built.flags & FLAG_EXACT:
        require(result.exact == result.capped, f"{name}: output order depends on the FIFO")
        expected = result.exact
    else:
        expected = result.logical
    for check in built.checks:
        check(result)

    folder = Path(root) / name
    folder.mkdir(parents=True, exist_ok=True)
    stimulus.write(folder / "stimulus.hex")
    (folder / "expected.hex").write_text("".join(f"{record:016x}\n" for record in expected))
    meta = [len(stimulus), len(expected), built.flags, tail, 0, 0, 0, 0]
    (folder / "meta.hex").write_text("".join(f"{value:08x}\n" for value in meta))

    summary = {"name": name, "cycles": len(stimulus), "tail": tail, "records": len(expected),
               "defects": defect_count(expected), "ends": len(expected) - defect_count(expected),
               "flags": built.flags}
    if verbose:
        print(f"{name:12s} cycles {len(stimulus):6d} + {tail:4d}  records {len(expected):6d} "
              f"({summary['defects']} defect, {summary['ends']} end)  flags {built.flags:x}")
    return summary


def main():
    parser = argparse.ArgumentParser(description="Write the top-level test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--root", default=str(CASE_ROOT))
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown cases {unknown}, known {list(CASES)}")
    total = 0
    for name in names:
        total += generate(name, arguments.root)["cycles"]
    print(f"total stimulus cycles {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
