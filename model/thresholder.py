# ============================================================================
# thresholder.py  Adaptive limits and defect flags per word
# ============================================================================

from dataclasses import dataclass

import numpy as np

from correlator import LANES, LINE_PIXELS, LINE_WORDS, SEGMENT_PIXELS

LIMIT_MAX         = 4095
MAD_SHIFT         = 12
GAIN_FRACTION     = 4
CARE_BLOCK_PIXELS = 32


@dataclass
class WordFlags:
    word: int
    flags: int
    polarity: int
    magnitudes: tuple


# Band 0 has no previous sum and takes the floor
def limit(previous_sad, gain, floor):
    if previous_sad is None:
        return floor
    mad = previous_sad >> MAD_SHIFT
    return min(LIMIT_MAX, max(floor, (mad * gain) >> GAIN_FRACTION))


def care_pixels(care_mask):
    blocks = np.array([(care_mask >> block) & 1 for block in range(LINE_PIXELS // CARE_BLOCK_PIXELS)],
                      dtype=bool)
    return np.repeat(blocks, CARE_BLOCK_PIXELS)


def segment_sad(difference, segment):
    part = difference[segment * SEGMENT_PIXELS:(segment + 1) * SEGMENT_PIXELS]
    return int(np.abs(part).sum())


def classify(difference, bright_limits, dark_limits, care):
    bright_limit = np.repeat(np.asarray(bright_limits, dtype=np.int64), SEGMENT_PIXELS)
    dark_limit = np.repeat(np.asarray(dark_limits, dtype=np.int64), SEGMENT_PIXELS)
    bright = (difference > bright_limit) & care
    dark = (-difference > dark_limit) & care
    flagged = bright | dark
    magnitude = np.where(flagged, np.abs(difference) >> 4, 0)

    lane_weight = 1 << np.arange(LANES)
    flags = (flagged.reshape(LINE_WORDS, LANES) * lane_weight).sum(axis=1)
    polarity = (bright.reshape(LINE_WORDS, LANES) * lane_weight).sum(axis=1)
    magnitude = magnitude.reshape(LINE_WORDS, LANES)

    words = []
    for word in np.nonzero(flags)[0]:
        words.append(WordFlags(int(word), int(flags[word]), int(polarity[word]),
                               tuple(int(m) for m in magnitude[word])))
    return words
