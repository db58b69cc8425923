#!/usr/bin/env python3
# ============================================================================
# d2d_model.py  Bit-exact reference model of the d2d channel
# ============================================================================

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from correlator import BAND_ROWS, LINE_PIXELS, LINE_WORDS, SEGMENTS, band_sums
from fitter import fit
from packer import RECORD_LATENCY, defect_record, deliver, unpack
from protocol import DRAIN_ROWS, decode, split_line, unpack_words
from resampler import resample_row
from thresholder import care_pixels, classify, limit, segment_sad

# A step this close before a reset may or may not reach the output
RESET_MARGIN = 40

# A drain step up to this many edges after an early start may still be recorded
EARLY_SLACK = 4

# Records of a cut swath that reach the packer later than this after the cut
# are discarded in its wait, whatever the exact pipeline depth
DISCARD_MARGIN = 4

FLAG_EXACT       = 1 << 0
FLAG_SUBSEQUENCE = 1 << 1
FLAG_LATENCY     = 1 << 2
FLAG_THROUGHPUT  = 1 << 3


class AmbiguousTiming(Exception):
    pass


@dataclass
class Candidate:
    edge: int
    row: int
    word: int
    record: int


@dataclass
class Result:
    stream: object
    delivery: object
    exact: list
    logical: list
    capped: list


# Edge of each consumer step of a live row, None for a step never made
def step_edges(swath, live_row):
    if live_row < len(swath.word_edges):
        edges = swath.word_edges[live_row]
        count = len(edges)
        steps = [edges[j + 1] if j + 1 < count else None for j in range(LINE_WORDS - 1)]
        steps.append(edges[-1] + 1 if count == LINE_WORDS else None)
        return steps

    # Drain rows run one word per cycle after the swath end word
    base = swath.end_word_edge + 1 + LINE_WORDS * (live_row - swath.last_row - 1)
    return [base + j + 1 for j in range(LINE_WORDS)]


def edge_limit(swath):
    if swath.end_kind == "error":
        return swath.cut_edge
    if swath.end_kind == "early":
        return swath.cut_edge + EARLY_SLACK
    if swath.end_kind == "reset":
        return swath.cut_edge - RESET_MARGIN
    return None


def pixel_rows(word_rows):
    rows = np.zeros((len(word_rows), LINE_PIXELS), dtype=np.int64)
    for index, words in enumerate(word_rows):
        pixels = unpack_words(words)
        rows[index, :len(pixels)] = pixels
    return rows


def process_swath(swath):
    if not swath.test_words:
        return
    test = pixel_rows(swath.test_words)
    ref = pixel_rows(swath.ref_words)
    ended = swath.last_row is not None
    last_row = swath.last_row if ended else len(swath.test_words) - 1
    live_rows = len(swath.test_words) + (DRAIN_ROWS if ended else 0)
    limit_edge = edge_limit(swath)

    config = swath.config
    active = [segment for segment in range(SEGMENTS) if config.segment_active(segment)]
    care = care_pixels(config.care_mask)
    measured = [(0, 0)] * SEGMENTS
    applied = [(0, 0)] * SEGMENTS
    sad = {}
    bright_limits = [0] * SEGMENTS
    dark_limits = [0] * SEGMENTS
    fits = {}
    offsets = {}
    limits = {}

    for live_row in range(live_rows):
        edges = step_edges(swath, live_row)
        made = [edge is not None and (limit_edge is None or edge <= limit_edge) for edge in edges]

        # Correlator band end and fit
        row = live_row - 1
        if 0 <= row <= last_row and row % BAND_ROWS == BAND_ROWS - 1 and all(made):
            band = row // BAND_ROWS
            for segment in active:
                result = fit(band_sums(test, ref, segment, band, last_row))
                fits[(segment, band)] = result
                if result.update:
                    measured[segment] = (result.ox, result.oy)

        # Resampler and thresholder
        row = live_row - 3
        if not 0 <= row <= last_row or not any(made):
            continue
        band = row // BAND_ROWS
        if row % BAND_ROWS == 0:
            if row > 0:
                applied = list(measured)
            offsets[band] = list(applied)
            for segment in range(SEGMENTS):
                segment_limits = config.limits[segment]
                previous = sad.get((segment, band - 1)) if band > 0 else None
                bright_limits[segment] = limit(previous, segment_limits.bright_gain,
                                               segment_limits.bright_floor)
                dark_limits[segment] = limit(previous, segment_limits.dark_gain,
                                             segment_limits.dark_floor)
            limits[band] = (list(bright_limits), list(dark_limits))

        resampled_row = resample_row(ref, row, applied, last_row, active)
        difference = test[row] - resampled_row
        for segment in active:
            sad[(segment, band)] = sad.get((segment, band), 0) + segment_sad(difference, segment)

        for word in classify(difference, bright_limits, dark_limits, care):
            edge = edges[word.word]
            if swath.end_kind == "reset" and edge is not None and limit_edge < edge <= swath.cut_edge:
                raise AmbiguousTiming(f"swath {swath.index} row {row} word {word.word} "
                                      f"made at edge {edge}, reset at {swath.cut_edge}")
            if not made[word.word]:
                continue
            record = defect_record(swath.sequence, row, word.word, word.flags, word.polarity,
                                   word.magnitudes)
            swath.candidates.append(Candidate(edge, row, word.word, record))

    swath.trace = {"fits": fits, "offsets": offsets, "limits": limits, "sad": sad, "test": test,
                   "ref": ref}


def capped_records(swath):
    accepted = {}
    records = []
    dropped = 0
    for candidate in swath.candidates:
        band = candidate.row // BAND_ROWS
        if accepted.get(band, 0) >= swath.config.record_cap:
            dropped += 1
            continue
        accepted[band] = accepted.get(band, 0) + 1
        records.append(candidate.record)
    return records, dropped


def admissible(swath):
    if swath.end_kind not in ("error", "early"):
        return swath.candidates
    return [candidate for candidate in swath.candidates
            if candidate.edge + RECORD_LATENCY <= swath.end_edge + DISCARD_MARGIN]


def run(control, test, ref, tail_edges):
    stream = decode(control, test, ref, tail_edges)
    for swath in stream.swaths:
        process_swath(swath)
    delivery = deliver(stream.swaths, stream.ready, stream.resets, stream.total_edges)

    # Output order, and the same with every candidate kept or only the capped ones
    exact = [record for _, record, _, _ in delivery.records]
    end_of = {status.swaths[-1]: status for status in delivery.ends}
    logical = []
    capped = []
    for swath in stream.swaths:
        logical += [candidate.record for candidate in admissible(swath)]
        capped += capped_records(swath)[0]
        if swath.index in end_of:
            logical.append(end_of[swath.index].record())
            capped.append(end_of[swath.index].record())
    return Result(stream, delivery, exact, logical, capped)


# ============================================================================
# Case files
# ============================================================================

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def read_stimulus(path):
    control, test, ref = [], [], []
    for line in read_hex(path):
        bits, test_word, ref_word = split_line(line)
        control.append(bits)
        test.append(test_word)
        ref.append(ref_word)
    return control, test, ref


def is_subsequence(received, expected):
    position = 0
    for record in received:
        while position < len(expected) and expected[position] != record:
            position += 1
        if position == len(expected):
            return False
        position += 1
    return True


def check_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    control, test, ref = read_stimulus(folder / "stimulus.hex")
    expected = read_hex(folder / "expected.hex")
    result = run(control, test, ref, meta[3])

    problems = []
    if meta[0] != len(control):
        problems.append(f"meta gives {meta[0]} cycles, stimulus has {len(control)}")
    if meta[1] != len(expected):
        problems.append(f"meta gives {meta[1]} records, expected.hex has {len(expected)}")
    wanted = result.exact if meta[2] & FLAG_EXACT else result.logical
    if wanted != expected:
        problems.append("expected.hex differs from the model")
    if meta[2] & FLAG_SUBSEQUENCE and not is_subsequence(result.exact, expected):
        problems.append("nominal output is not a subsequence of expected.hex")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check case folders against the model")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--dump", action="store_true", help="print the records")
    arguments = parser.parse_args()

    failed = 0
    for folder in arguments.folders:
        problems = check_case(folder)
        if arguments.dump:
            for record in read_hex(Path(folder) / "expected.hex"):
                print(f"{record:016x} {unpack(record)}")
        status = "MATCH" if not problems else "DIFFER: " + "; ".join(problems)
        print(f"{Path(folder).name}: {status}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
