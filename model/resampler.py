# ============================================================================
# resampler.py  Separable Keys bicubic resampling of the reference
# ============================================================================

import numpy as np

import keys
from correlator import LINE_PIXELS, SEGMENT_PIXELS, SEGMENTS, clamp

COEFFICIENTS         = keys.table()
ACCUMULATOR_FRACTION = 20
PIXEL_MAX            = 4095


def split_offset(offset):
    return offset >> 5, offset & 31


def round_and_saturate(accumulator):
    return min(PIXEL_MAX, max(0, (accumulator + (1 << (ACCUMULATOR_FRACTION - 1))) >> ACCUMULATOR_FRACTION))


# Plain-integer form, kept as a cross-check of the row form
def resample_pixel(ref, row, x, ox, oy, last_row):
    ix, px = split_offset(ox)
    iy, py = split_offset(oy)
    vertical = COEFFICIENTS[py]
    horizontal = COEFFICIENTS[px]

    accumulator = 0
    for tap_x in range(4):
        column = clamp(x + ix - 1 + tap_x, 0, LINE_PIXELS - 1)
        column_sum = 0
        for tap_y in range(4):
            source_row = clamp(row + iy - 1 + tap_y, 0, last_row)
            column_sum += vertical[tap_y] * int(ref[source_row][column])
        accumulator += horizontal[tap_x] * column_sum
    return round_and_saturate(accumulator)


def resample_row(ref, row, offsets, last_row, segments=range(SEGMENTS), saturate=True):
    result = np.zeros(LINE_PIXELS, dtype=np.int64)
    for segment in segments:
        ox, oy = offsets[segment]
        ix, px = split_offset(ox)
        iy, py = split_offset(oy)

        # Vertical pass over every column
        columns = np.zeros(LINE_PIXELS, dtype=np.int64)
        for tap, weight in enumerate(COEFFICIENTS[py]):
            source_row = clamp(row + iy - 1 + tap, 0, last_row)
            columns += weight * ref[source_row].astype(np.int64)

        # Horizontal pass over the segment
        x = np.arange(segment * SEGMENT_PIXELS, (segment + 1) * SEGMENT_PIXELS)
        accumulator = np.zeros(SEGMENT_PIXELS, dtype=np.int64)
        for tap, weight in enumerate(COEFFICIENTS[px]):
            accumulator += weight * columns[np.clip(x + ix - 1 + tap, 0, LINE_PIXELS - 1)]

        rounded = (accumulator + (1 << (ACCUMULATOR_FRACTION - 1))) >> ACCUMULATOR_FRACTION
        result[x] = np.clip(rounded, 0, PIXEL_MAX) if saturate else rounded
    return result
