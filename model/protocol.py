# ============================================================================
# protocol.py  Stream decode, configuration and swath sequencing
# ============================================================================

import copy
from dataclasses import dataclass, field

from correlator import BAND_ROWS, LANES, LINE_WORDS, SEGMENTS

# Stimulus line bits
REF_DATA_SHIFT  = 0
TEST_DATA_SHIFT = 48
CONTROL_SHIFT   = 96
DATA_MASK       = (1 << 48) - 1

# Control bits, counted from bit 96
TEST_VALID       = 1 << 0
TEST_LINE_START  = 1 << 1
TEST_SWATH_START = 1 << 2
TEST_SWATH_END   = 1 << 3
TEST_CONFIG      = 1 << 4
REF_VALID        = 1 << 5
REF_LINE_START   = 1 << 6
REF_SWATH_START  = 1 << 7
REF_SWATH_END    = 1 << 8
RESET_N          = 1 << 9
DEFECT_READY     = 1 << 10

TEST_MARKERS     = TEST_LINE_START | TEST_SWATH_START | TEST_SWATH_END
REF_MARKER_SHIFT = 5

# Error flags of the end-of-swath record
STREAM_MISMATCH  = 1 << 0
LINE_FORMAT      = 1 << 1
SWATH_END_FORMAT = 1 << 2
CONFIG_IN_SWATH  = 1 << 3
EARLY_START      = 1 << 4
ROW_OVERFLOW     = 1 << 5

# Configuration addresses
SEGMENT_LIMITS = 0x00
CARE_MASK      = 0x10
RECORD_CAP     = 0x11

ROW_LIMIT             = 1 << 14
RELEASE_IGNORED_EDGES = 2
DRAIN_ROWS            = 3
DRAIN_STEPS           = DRAIN_ROWS * LINE_WORDS
MINIMUM_BANDS         = 2


@dataclass
class SegmentLimits:
    bright_gain: int = 0x40
    dark_gain: int = 0x40
    bright_floor: int = 256
    dark_floor: int = 256


@dataclass
class Config:
    limits: list = field(default_factory=lambda: [SegmentLimits() for _ in range(SEGMENTS)])
    care_mask: int = 0xFFFFFFFF
    record_cap: int = 4096

    def write(self, address, value):
        if address < SEGMENTS:
            self.limits[address] = SegmentLimits(value & 0xFF, value >> 8 & 0xFF,
                                                 value >> 16 & 0xFFF, value >> 28 & 0xFFF)
        elif address == CARE_MASK:
            self.care_mask = value & 0xFFFFFFFF
        elif address == RECORD_CAP:
            self.record_cap = value & 0x1FFF

    def care_byte(self, segment):
        return self.care_mask >> (8 * segment) & 0xFF

    def segment_active(self, segment):
        return self.care_byte(segment) != 0


@dataclass
class Swath:
    index: int
    sequence: int
    config: Config
    start_edge: int
    test_words: list = field(default_factory=list)
    ref_words: list = field(default_factory=list)
    word_edges: list = field(default_factory=list)
    rows: int = 0
    last_row: int = None
    end_kind: str = "open"
    end_word_edge: int = None
    end_edge: int = None
    cut_edge: int = None
    flags: int = 0
    candidates: list = field(default_factory=list)
    trace: dict = field(default_factory=dict)

    @property
    def cut(self):
        return self.end_kind in ("error", "early", "reset")

    def add_word(self, test_word, ref_word, edge):
        if not self.test_words or len(self.test_words[-1]) == LINE_WORDS:
            self.test_words.append([])
            self.ref_words.append([])
            self.word_edges.append([])
        self.test_words[-1].append(test_word)
        self.ref_words[-1].append(ref_word)
        self.word_edges[-1].append(edge)
        if len(self.test_words[-1]) == LINE_WORDS:
            self.rows += 1

    def position(self):
        if not self.test_words or len(self.test_words[-1]) == LINE_WORDS:
            return len(self.test_words), 0
        return len(self.test_words) - 1, len(self.test_words[-1])


@dataclass
class Stream:
    swaths: list
    config_writes: list
    reset_lines: list
    resets: list
    ready: list
    total_edges: int


def split_line(line):
    control = line >> CONTROL_SHIFT
    test = line >> TEST_DATA_SHIFT & DATA_MASK
    ref = line >> REF_DATA_SHIFT & DATA_MASK
    return control, test, ref


def word_errors(control, row, word):
    test_valid = bool(control & TEST_VALID)
    ref_valid = bool(control & REF_VALID)
    flags = 0
    if test_valid != ref_valid:
        return STREAM_MISMATCH
    if not test_valid:
        return 0

    test_markers = control & TEST_MARKERS
    ref_markers = control >> REF_MARKER_SHIFT & TEST_MARKERS
    if test_markers != ref_markers:
        flags |= STREAM_MISMATCH

    line_start = bool(control & TEST_LINE_START)
    if line_start != (word == 0):
        flags |= LINE_FORMAT
    if control & TEST_SWATH_START and (row, word) != (0, 0):
        flags |= LINE_FORMAT
    if control & TEST_SWATH_END:
        last_of_band = row % BAND_ROWS == BAND_ROWS - 1
        if word != LINE_WORDS - 1 or not last_of_band or row < MINIMUM_BANDS * BAND_ROWS - 1:
            flags |= SWATH_END_FORMAT
    if control & TEST_CONFIG:
        flags |= CONFIG_IN_SWATH
    if line_start and word == 0 and row >= ROW_LIMIT:
        flags |= ROW_OVERFLOW
    return flags


def decode(control, test, ref, tail_edges=0):
    count = len(control)
    total_edges = count + tail_edges
    resets = [False] * (total_edges + 1)
    ready = [False] * (total_edges + 1)
    swaths = []
    config_writes = []
    reset_lines = []

    shadow = Config()
    sequence = 0
    mode = "idle"
    swath = None
    released = 0

    def close_drain(edge):
        nonlocal mode
        if mode == "drain" and edge > swath.end_word_edge + DRAIN_STEPS:
            mode = "idle"

    for line in range(total_edges):
        edge = line + 1
        if line < count:
            bits, test_word, ref_word = control[line], test[line], ref[line]
        else:
            bits = control[count - 1] & (RESET_N | DEFECT_READY)
            test_word = ref_word = 0
        ready[edge] = bool(bits & DEFECT_READY)

        # Line n is sampled at edge n + 1, and a reset asserted after edge n acts on it
        if not bits & RESET_N:
            resets[edge] = True
            if swath is not None and mode in ("swath", "drain"):
                swath.end_kind = "reset"
                swath.cut_edge = line
            if not reset_lines or reset_lines[-1][1] != line - 1:
                reset_lines.append([line, line])
            else:
                reset_lines[-1][1] = line
            shadow = Config()
            sequence = 0
            mode = "idle"
            swath = None
            released = 0
            continue
        released += 1
        if released <= RELEASE_IGNORED_EDGES:
            continue

        close_drain(edge)
        test_valid = bool(bits & TEST_VALID)
        start = test_valid and bits & TEST_SWATH_START

        # Outside a swath. A configuration word is never a swath start, and
        # after an error its write is ignored until the next swath start.
        if mode in ("idle", "drain", "abandoned"):
            if test_valid and bits & TEST_CONFIG:
                if mode != "abandoned":
                    address = test_word >> 40 & 0xFF
                    value = test_word & ((1 << 40) - 1)
                    shadow.write(address, value)
                    config_writes.append((edge, address, value))
                continue
            if not start:
                continue
            if mode == "drain":
                swath.end_kind = "early"
                swath.flags |= EARLY_START
                swath.cut_edge = edge
                swath.end_edge = edge
            sequence ^= 1
            swath = Swath(len(swaths), sequence, copy.deepcopy(shadow), edge)
            swaths.append(swath)
            mode = "swath"

        # Inside a swath
        row, word = swath.position()
        flags = word_errors(bits, row, word)
        if flags:
            swath.end_kind = "error"
            swath.flags |= flags
            swath.cut_edge = edge
            swath.end_edge = edge
            mode = "abandoned"
            continue
        if not test_valid:
            continue
        swath.add_word(test_word, ref_word, edge)
        if bits & TEST_SWATH_END:
            swath.end_kind = "normal"
            swath.last_row = row
            swath.end_word_edge = edge
            swath.end_edge = edge + DRAIN_STEPS + 1
            mode = "drain"

    return Stream(swaths, config_writes, reset_lines, resets, ready, total_edges)


def unpack_words(words):
    pixels = []
    for word in words:
        pixels.extend(word >> (12 * lane) & 0xFFF for lane in range(LANES))
    return pixels
