# ============================================================================
# stimulus.py  Cycle-by-cycle stimulus builder for the case files
# ============================================================================

from pathlib import Path

import numpy as np

from correlator import LANES, LINE_WORDS
from protocol import (CONTROL_SHIFT, DEFECT_READY, REF_DATA_SHIFT, REF_LINE_START,
                      REF_SWATH_END, REF_SWATH_START, REF_VALID, RESET_N, TEST_CONFIG,
                      TEST_DATA_SHIFT, TEST_LINE_START, TEST_SWATH_END, TEST_SWATH_START,
                      TEST_VALID)

SWATH_GAP = 800


def pack_row(pixels):
    lanes = np.asarray(pixels, dtype=np.int64).reshape(LINE_WORDS, LANES)
    words = np.zeros(LINE_WORDS, dtype=np.int64)
    for lane in range(LANES):
        words |= lanes[:, lane] << (12 * lane)
    return [int(word) for word in words]


class SwathCycles:
    def __init__(self, test_image, ref_image, cadence=(1,)):
        self.control = []
        self.test = []
        self.ref = []
        self.position = {}
        rows = len(test_image)
        held_test = held_ref = 0
        pattern = 0
        for row in range(rows):
            test_words = pack_row(test_image[row])
            ref_words = pack_row(ref_image[row])
            for word in range(LINE_WORDS):
                # Idle cycles of the cadence hold the bus
                while not cadence[pattern % len(cadence)]:
                    pattern += 1
                    self.control.append(0)
                    self.test.append(held_test)
                    self.ref.append(held_ref)
                pattern += 1

                control = TEST_VALID | REF_VALID
                if word == 0:
                    control |= TEST_LINE_START | REF_LINE_START
                if word == 0 and row == 0:
                    control |= TEST_SWATH_START | REF_SWATH_START
                if word == LINE_WORDS - 1 and row == rows - 1:
                    control |= TEST_SWATH_END | REF_SWATH_END
                self.position[(row, word)] = len(self.control)
                self.control.append(control)
                held_test = test_words[word]
                held_ref = ref_words[word]
                self.test.append(held_test)
                self.ref.append(held_ref)

    def index(self, row, word):
        return self.position[(row, word)]

    def set_bits(self, row, word, bits):
        self.control[self.index(row, word)] |= bits

    def clear_bits(self, row, word, bits):
        self.control[self.index(row, word)] &= ~bits

    def truncate(self, row, word, extra=0):
        end = self.index(row, word) + extra
        del self.control[end:]
        del self.test[end:]
        del self.ref[end:]


class Stimulus:
    def __init__(self):
        self.control = []
        self.test = []
        self.ref = []
        self.ready = 1
        self.last_swath_word = None

    def __len__(self):
        return len(self.control)

    def append(self, control, test=0, ref=0):
        control |= RESET_N
        if self.ready:
            control |= DEFECT_READY
        self.control.append(control)
        self.test.append(test)
        self.ref.append(ref)

    def reset(self, cycles):
        self.last_swath_word = None
        for _ in range(cycles):
            self.control.append(DEFECT_READY if self.ready else 0)
            self.test.append(0)
            self.ref.append(0)

    def idle(self, cycles, test=0, ref=0):
        for _ in range(cycles):
            self.append(0, test, ref)

    def idle_until(self, cycle):
        self.idle(max(0, cycle - len(self)))

    def config(self, address, value, markers=0):
        self.append(TEST_VALID | TEST_CONFIG | markers, (address & 0xFF) << 40 | (value & ((1 << 40) - 1)))

    def swath(self, cycles, early=False):
        first = len(self)
        if self.last_swath_word is not None and not early:
            gap = first - self.last_swath_word
            if gap < SWATH_GAP:
                raise ValueError(f"swath start {gap} cycles after the last swath word")
        for control, test, ref in zip(cycles.control, cycles.test, cycles.ref):
            self.append(control, test, ref)
        self.last_swath_word = self.last_valid(first)
        return first

    def last_valid(self, first):
        for line in range(len(self) - 1, first - 1, -1):
            if self.control[line] & (TEST_VALID | REF_VALID):
                return line
        return first

    def set_ready(self, first, last, value):
        for line in range(first, min(last, len(self))):
            if value:
                self.control[line] |= DEFECT_READY
            else:
                self.control[line] &= ~DEFECT_READY

    def lines(self):
        for control, test, ref in zip(self.control, self.test, self.ref):
            yield control << CONTROL_SHIFT | test << TEST_DATA_SHIFT | ref << REF_DATA_SHIFT

    def write(self, path):
        text = "".join(f"{line:028x}\n" for line in self.lines())
        Path(path).write_text(text)
