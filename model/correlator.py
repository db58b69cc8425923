# ============================================================================
# correlator.py  Cross-correlation sums per segment and band
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

LANES          = 4
LINE_WORDS     = 256
LINE_PIXELS    = LANES * LINE_WORDS
SEGMENTS       = 4
SEGMENT_PIXELS = LINE_PIXELS // SEGMENTS
BAND_ROWS      = 16
BAND_PIXELS    = BAND_ROWS * SEGMENT_PIXELS

# Offset o = (dy + 1) * 5 + (dx + 2)
OFFSETS = [(dx, dy) for dy in (-1, 0, 1) for dx in (-2, -1, 0, 1, 2)]


def offset_index(dx, dy):
    return (dy + 1) * 5 + (dx + 2)


def clamp(value, low, high):
    return min(max(value, low), high)


def clamp_columns(columns):
    return np.clip(columns, 0, LINE_PIXELS - 1)


@dataclass
class BandSums:
    segment: int
    band: int
    st: int = 0
    stt: int = 0
    sr: list = field(default_factory=lambda: [0] * 15)
    srr: list = field(default_factory=lambda: [0] * 15)
    str: list = field(default_factory=lambda: [0] * 15)


def band_sums(test, ref, segment, band, last_row):
    first = band * BAND_ROWS
    rows = np.arange(first, first + BAND_ROWS)
    columns = np.arange(segment * SEGMENT_PIXELS, (segment + 1) * SEGMENT_PIXELS)
    t = test[rows][:, columns].astype(np.int64)

    sums = BandSums(segment, band)
    sums.st = int(t.sum())
    sums.stt = int((t * t).sum())
    for o, (dx, dy) in enumerate(OFFSETS):
        reference_rows = np.clip(rows + dy, 0, last_row)
        reference_columns = clamp_columns(columns + dx)
        r = ref[reference_rows][:, reference_columns].astype(np.int64)
        sums.sr[o] = int(r.sum())
        sums.srr[o] = int((r * r).sum())
        sums.str[o] = int((t * r).sum())
    return sums
