#!/usr/bin/env python3
# ============================================================================
# stream_input_vectors.py  Stimulus and expected outputs for stream_input
# ============================================================================

import argparse
import copy
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUTPUT = ROOT / "tests" / "cases" / "units" / "stream_input"

WORDS = 256
DRAIN_WORDS = 3 * WORDS
ROWS_MAX = 16383

MISMATCH = 0x01
LINE_FORMAT = 0x02
END_FORMAT = 0x04
CONFIG_IN_SWATH = 0x08
EARLY_START = 0x10
ROW_OVERFLOW = 0x20


# ----------------------------------------------------------------------------
# Stimulus words
# ----------------------------------------------------------------------------

def idle_word(rst_n=1):
    return dict(tv=0, tls=0, tss=0, tse=0, tcfg=0, rv=0, rls=0, rss=0, rse=0,
                test=0, ref=0, rst_n=rst_n)


def pixel_word(rng, line_start=0, swath_start=0, swath_end=0):
    word = idle_word()
    word.update(tv=1, rv=1, tls=line_start, rls=line_start, tss=swath_start, rss=swath_start,
                tse=swath_end, rse=swath_end,
                test=rng.getrandbits(48), ref=rng.getrandbits(48))
    return word


def config_word(rng, address, value, ref_valid=None, markers=0):
    word = idle_word()
    word.update(tv=1, tcfg=1, test=(address << 40) | value, tls=markers, tss=markers)
    word["rv"] = rng.getrandbits(1) if ref_valid is None else ref_valid
    word["ref"] = rng.getrandbits(48)
    if word["rv"]:
        word.update(rls=markers, rss=markers)
    return word


def pack_stimulus(word):
    bits = word["ref"]
    bits |= word["test"] << 48
    bits |= word["tv"] << 96
    bits |= word["tls"] << 97
    bits |= word["tss"] << 98
    bits |= word["tse"] << 99
    bits |= word["tcfg"] << 100
    bits |= word["rv"] << 101
    bits |= word["rls"] << 102
    bits |= word["rss"] << 103
    bits |= word["rse"] << 104
    bits |= word["rst_n"] << 105
    return bits


# ----------------------------------------------------------------------------
# Reference behaviour
# ----------------------------------------------------------------------------

class StreamInput:
    """Cycle behaviour of the stream input behind the reset synchronizer."""

    def __init__(self):
        self.first = 0
        self.second = 0
        self.reset()

    def reset(self):
        self.word = None
        self.mode = "idle"
        self.row = 0
        self.index = 0
        self.drain = 0
        self.sequence = 0
        self.last_row = 0
        self.last_known = 0
        self.normal_end = None
        self.held = []

    def async_reset(self):
        self.first = 0
        self.second = 0
        self.reset()

    def rows_received(self):
        return min(self.row, ROWS_MAX)

    @staticmethod
    def errors(word, row, index, opening):
        if word["tv"] != word["rv"]:
            return MISMATCH
        flags = 0
        if word["tv"] and (word["tls"] != word["rls"] or word["tss"] != word["rss"]
                           or word["tse"] != word["rse"]):
            flags |= MISMATCH
        if word["tv"]:
            if word["tls"] != (index == 0) or (word["tss"] and not opening):
                flags |= LINE_FORMAT
            if word["tse"] and not (index == WORDS - 1 and row % 16 == 15 and row >= 31):
                flags |= END_FORMAT
            if word["tcfg"]:
                flags |= CONFIG_IN_SWATH
            if word["tls"] and index == 0 and row == ROWS_MAX + 1:
                flags |= ROW_OVERFLOW
        return flags

    def evaluate(self):
        """Outputs of the current cycle and the state after the next edge."""
        out = dict(config_write=0, config_address=0, config_value=0, swath_open=0,
                   sequence_bit=self.sequence, word_valid=0, word_live=0, word_row=0,
                   word_index=0, word_test=0, word_ref=0, last_row=self.last_row,
                   last_row_known=self.last_known, eos_request=0, eos_cut=0, eos_flags=0,
                   eos_rows=0, eos_sequence=0)
        nxt = copy.deepcopy(self)
        primary = []
        started = []
        word = self.word
        mode = self.mode

        if self.normal_end is not None:
            primary.append(self.normal_end)
            nxt.normal_end = None

        opened = False
        if word is not None:
            # Outside a swath a configuration word is never a swath start, and
            # after an error its write is ignored
            is_start = word["tv"] and word["tss"]
            is_config = word["tv"] and word["tcfg"] and mode != "swath"
            if is_config:
                if mode != "abandoned":
                    out["config_write"] = 1
                    out["config_address"] = word["test"] >> 40
                    out["config_value"] = word["test"] & ((1 << 40) - 1)
            elif mode != "swath" and is_start:
                opened = True
                if mode == "drain":
                    primary.append((1, EARLY_START, self.rows_received(), self.sequence))
                nxt.sequence ^= 1
                out["swath_open"] = 1
                nxt.mode = "swath"
                nxt.row = 0
                nxt.index = 0
                nxt.last_known = 0
                flags = self.errors(word, 0, 0, True)
                if flags:
                    started.append((1, flags, 0, nxt.sequence))
                    nxt.mode = "abandoned"
                else:
                    nxt.accept(word, out)
            elif mode == "swath" and (word["tv"] or word["rv"]):
                flags = self.errors(word, self.row, self.index, False)
                if flags:
                    primary.append((1, flags, self.rows_received(), self.sequence))
                    nxt.mode = "abandoned"
                else:
                    if word["tse"]:
                        nxt.mode = "drain"
                        nxt.drain = 0
                        nxt.last_row = self.row
                        nxt.last_known = 1
                    nxt.accept(word, out)

        if mode == "drain" and not opened:
            out["word_valid"] = 1
            out["word_row"] = (self.last_row + 1 + self.drain // WORDS) & 0x3FFF
            out["word_index"] = self.drain % WORDS
            nxt.drain = self.drain + 1
            if nxt.drain == DRAIN_WORDS:
                nxt.mode = "idle"
                nxt.normal_end = (0, 0, self.rows_received(), self.sequence)

        # One request per cycle, a failed swath start waits for the next
        requests = primary + self.held + started
        assert len(primary) <= 1
        nxt.held = requests[1:]
        if requests:
            cut, flags, rows, sequence = requests[0]
            out.update(eos_request=1, eos_cut=cut, eos_flags=flags, eos_rows=rows, eos_sequence=sequence)
        return out, nxt

    def accept(self, word, out):
        out.update(word_valid=1, word_live=1, word_row=self.row & 0x3FFF, word_index=self.index,
                   word_test=word["test"], word_ref=word["ref"])
        self.index += 1
        if self.index == WORDS:
            self.index = 0
            self.row += 1


def simulate(words):
    model = StreamInput()
    expected = []
    nxt = None
    for cycle, word in enumerate(words):
        if cycle > 0:
            previous = words[cycle - 1]
            if model.second:
                held_word = copy.deepcopy(previous) if (previous["tv"] or previous["rv"]) else None
                model.__dict__.update({key: value for key, value in nxt.__dict__.items()
                                       if key not in ("first", "second")})
                model.word = held_word
            model.second = model.first
            model.first = previous["rst_n"]
        if not word["rst_n"]:
            model.async_reset()
        out, nxt = model.evaluate()
        expected.append(out)
    return expected


def pack_expected(out):
    fields = [("config_write", 1), ("config_address", 8), ("config_value", 40), ("swath_open", 1),
              ("sequence_bit", 1), ("word_valid", 1), ("word_live", 1), ("word_row", 14),
              ("word_index", 8), ("last_row", 14),
              ("last_row_known", 1), ("eos_request", 1), ("eos_cut", 1), ("eos_flags", 8),
              ("eos_rows", 14), ("eos_sequence", 1)]
    bits = 0
    position = 0
    for name, width in fields:
        bits |= (out[name] & ((1 << width) - 1)) << position
        position += width
    return bits


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------

class Scenario:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.words = []

    def idle(self, cycles, rst_n=1):
        self.words.extend(idle_word(rst_n) for _ in range(cycles))

    def config(self, address, value, ref_valid=None, markers=0):
        self.words.append(config_word(self.rng, address, value, ref_valid, markers))

    def swath(self, rows, gap=0.0, faults=None, stop=None):
        """A swath with idle gaps; faults maps (row, word) to an edit of that word."""
        faults = faults or {}
        for row in range(rows):
            for index in range(WORDS):
                if stop == (row, index):
                    return
                while gap and self.rng.random() < gap:
                    self.idle(1)
                word = pixel_word(self.rng, line_start=int(index == 0),
                                  swath_start=int(row == 0 and index == 0),
                                  swath_end=int(row == rows - 1 and index == WORDS - 1))
                if (row, index) in faults:
                    faults[(row, index)](word)
                self.words.append(word)


def build(seed):
    s = Scenario(seed)
    rng = s.rng

    # Reset, then words at edges 1 to 3 after release
    s.idle(3, rst_n=0)
    s.config(0x00, 0x111_1111_1111)
    s.config(0x01, 0x222_2222_2222)
    s.config(0x02, 0x333_3333_3333)
    s.config(0x10, 0x00F0_FF00)
    s.config(0x11, 0x7F)
    s.config(0x55, 0xAB_CDEF_0123)
    s.idle(4)

    # Normal swath with gaps, configuration during the drain
    s.swath(32, gap=0.2)
    s.idle(100)
    s.config(0x03, 0x444_4444_4444)
    s.words.append(pixel_word(rng))
    s.idle(780)

    # Configuration word inside a swath
    s.swath(32, faults={(3, 17): lambda w: w.update(tcfg=1)}, stop=(6, 0))
    s.config(0x10, 0xFFFF_FFFF)
    s.idle(5)

    # Stream mismatch: valid, then each marker
    s.swath(32, faults={(2, 40): lambda w: w.update(rv=0)}, stop=(3, 0))
    s.idle(3)
    s.swath(32, faults={(1, 0): lambda w: w.update(rls=0)}, stop=(1, 10))
    s.idle(3)
    s.swath(32, faults={(31, 255): lambda w: w.update(rse=0)})
    s.idle(3)
    s.swath(32, faults={(0, 0): lambda w: w.update(rss=0)}, stop=(0, 20))
    s.idle(3)
    s.swath(32, faults={(4, 9): lambda w: w.update(tv=0)}, stop=(4, 30))
    s.idle(3)

    # Line format
    s.swath(32, faults={(5, 0): lambda w: w.update(tls=0, rls=0)}, stop=(6, 0))
    s.idle(3)
    s.swath(32, faults={(2, 77): lambda w: w.update(tls=1, rls=1)}, stop=(3, 0))
    s.idle(3)
    s.swath(32, faults={(9, 0): lambda w: w.update(tss=1, rss=1)}, stop=(9, 5))
    s.idle(3)

    # Swath end format: word, row 15, row not 16n-1
    s.swath(32, faults={(20, 100): lambda w: w.update(tse=1, rse=1)}, stop=(21, 0))
    s.idle(3)
    s.swath(32, faults={(15, 255): lambda w: w.update(tse=1, rse=1)}, stop=(17, 0))
    s.idle(3)
    s.swath(40, faults={(20, 255): lambda w: w.update(tse=1, rse=1)}, stop=(22, 0))
    s.idle(3)

    # After an abandon a start word with test_config set is an ignored
    # configuration word, and a swath start with an error opens and abandons
    # at once
    s.swath(32, faults={(0, 0): lambda w: w.update(tcfg=1)}, stop=(0, 3))
    s.idle(3)
    s.swath(32, faults={(0, 0): lambda w: w.update(tse=1, rse=1)}, stop=(0, 3))
    s.idle(3)

    # Early start during the drain, then a normal three-band swath
    s.swath(32)
    s.idle(300)
    s.swath(48, gap=0.05)

    # Swath start in the cycle of the normal end request
    s.idle(768)
    s.swath(32)

    # Swath start with the last drain word
    s.idle(767)
    s.swath(32, stop=(2, 0))

    # Swath start inside a swath
    s.swath(32, stop=(0, 10))
    s.idle(3)

    # Early start whose own start word is faulty
    s.swath(32)
    s.idle(50)
    s.swath(32, faults={(0, 0): lambda w: w.update(rv=0)}, stop=(0, 1))
    s.swath(32, faults={(0, 0): lambda w: w.update(tse=1, rse=1)}, stop=(0, 4))
    s.idle(5)

    # One-stream word that also breaks the line format reports the mismatch only
    s.swath(32, faults={(3, 7): lambda w: w.update(rv=0, tls=1, tcfg=1)}, stop=(3, 20))
    s.idle(3)

    # Configuration word with start markers during the drain and after an abandon
    s.swath(32)
    s.idle(40)
    s.swath(32, faults={(0, 0): lambda w: w.update(tcfg=1)}, stop=(0, 1))
    s.idle(800)
    s.swath(32, faults={(3, 3): lambda w: w.update(tls=1, rls=1)}, stop=(3, 6))
    s.swath(32, faults={(0, 0): lambda w: w.update(tcfg=1)}, stop=(0, 3))
    s.idle(3)

    # Configuration word with start markers after a complete drain
    s.swath(32)
    s.idle(800)
    s.swath(32, faults={(0, 0): lambda w: w.update(tcfg=1)}, stop=(0, 3))
    s.idle(3)

    # Swath start without line_start in idle, with the rest of its rows, on
    # the test stream alone, and with ref_valid low
    s.swath(32, faults={(0, 0): lambda w: w.update(tls=0, rls=0)}, stop=(2, 0))
    s.idle(3)
    s.swath(32, faults={(0, 0): lambda w: w.update(tls=0)}, stop=(0, 5))
    s.idle(3)
    s.swath(32, faults={(0, 0): lambda w: w.update(tls=0, rls=0, rv=0)}, stop=(0, 5))
    s.idle(3)

    # The same word right after the last swath word, halfway through the
    # drain and with the last drain word
    for gap in (0, 383, 767):
        s.swath(32)
        s.idle(gap)
        s.swath(32, faults={(0, 0): lambda w: w.update(tls=0, rls=0)}, stop=(1, 10))
        s.idle(3)

    # Configuration words after an abandon are ignored up to the next swath
    # start, with start markers on the test stream alone, on both streams
    # and without markers
    s.swath(32, faults={(2, 2): lambda w: w.update(rv=0)}, stop=(2, 3))
    s.idle(34)
    s.config(0x10, 0x00FF_00FF, ref_valid=0, markers=1)
    s.idle(5)
    s.config(0x10, 0x00FF_00FF, ref_valid=1, markers=1)
    s.idle(5)
    s.config(0x11, 0x05)
    s.idle(5)

    # A failed swath start leaves them ignored. After a complete swath they
    # are written again, in its drain and in idle.
    s.swath(32, faults={(0, 0): lambda w: w.update(tls=0, rls=0)}, stop=(0, 1))
    s.config(0x10, 0x0F0F_0F0F, ref_valid=1, markers=1)
    s.idle(3)
    s.config(0x11, 0x06, ref_valid=0, markers=1)
    s.swath(32)
    s.idle(20)
    s.config(0x10, 0x00FF_00FF, ref_valid=1, markers=1)
    s.idle(800)
    s.config(0x11, 0x07, ref_valid=0, markers=1)
    s.idle(3)

    # Configuration word with markers right after the abandoning word, then a
    # swath start in the next cycle
    s.swath(32, faults={(1, 0): lambda w: w.update(tcfg=1)}, stop=(1, 1))
    s.config(0x02, 0x555_5555_5555, ref_valid=1, markers=1)
    s.swath(32, faults={(0, 3): lambda w: w.update(rv=0)}, stop=(0, 4))
    s.idle(3)

    # Reset in mid-swath, words ignored, access at edge 3
    s.swath(32, stop=(4, 100))
    s.idle(2, rst_n=0)
    s.swath(32, stop=(0, 2))
    s.swath(32, stop=(2, 0))
    s.idle(10)

    # Swath start without line_start at the first edge after reset that takes it
    s.idle(2, rst_n=0)
    s.idle(2)
    s.swath(32, faults={(0, 0): lambda w: w.update(tls=0, rls=0)}, stop=(1, 4))
    s.idle(10)
    return s.words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()

    words = build(arguments.seed)
    expected = simulate(words)

    arguments.output.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "stimulus.hex", "w") as handle:
        for word in words:
            handle.write(f"{pack_stimulus(word):028x}\n")
    with open(arguments.output / "expected.hex", "w") as handle:
        for out in expected:
            handle.write(f"{pack_expected(out):029x}\n")
    with open(arguments.output / "meta.hex", "w") as handle:
        handle.write(f"{len(words):08x}\n")
    (arguments.output / "README.txt").write_text(
        "Generated by tests/units/stream_input_vectors.py; do not edit.\n"
        "stimulus.hex holds one input vector per cycle in the top-level stimulus layout.\n"
        "expected.hex holds the stream_input outputs of each cycle, without the word data.\n"
        "meta.hex holds the cycle count.\n")
    print(f"{len(words)} cycles")


if __name__ == "__main__":
    main()
