#!/usr/bin/env python3
# ============================================================================
# defect_packer_vectors.py  Stimulus and expected records for the packer
# ============================================================================

import argparse
import collections
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]
OUTPUT = ROOT / "tests" / "cases" / "units" / "defect_packer"

WORDS = 256
FIFO_ENTRIES = 16
EOS_DELAY = 24
MERGED = 0x80
DROPPED_MAX = 0xFFFF
ACCEPTED_MAX = 0xFFFFFF
NO_CAP = 4096


# ----------------------------------------------------------------------------
# Reference behaviour
# ----------------------------------------------------------------------------

class Packer:
    """Cycle behaviour: record register, admission, FIFO, output register."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.record = None
        self.closing = None
        self.timer = 0
        self.dropped = 0
        self.accepted = 0
        self.band = 0
        self.band_count = 0
        self.pending = None
        self.fifo = collections.deque()
        self.out_valid = 0
        self.out_data = 0

    def step(self, inputs):
        """Advance one clock edge; returns the record transferred at it, if any."""
        transferred = self.out_data if (self.out_valid and inputs["ready"]) else None
        occupied = len(self.fifo)

        # Admission of the registered record
        admit = drop = False
        if self.record is not None:
            discard = self.closing is not None and self.closing["cut"]
            if not discard:
                band = (self.record >> 52) & 0x3FF
                in_band = self.band_count if band == self.band else 0
                if in_band >= inputs["record_cap"]:
                    drop = True
                elif occupied > FIFO_ENTRIES - 2 or self.pending is not None:
                    drop = True
                else:
                    admit = True
                self.band = band
                self.band_count = in_band + int(admit)
        dropped = min(DROPPED_MAX, self.dropped + int(drop))
        accepted = min(ACCEPTED_MAX, self.accepted + int(admit))

        # End-of-swath record formed after the wait, or early on a second request
        close = self.closing is not None and (self.timer == 0 or inputs["eos_request"])
        leave = self.pending is not None and occupied < FIFO_ENTRIES
        new_pending = self.pending
        if leave:
            new_pending = None
        if close:
            c = self.closing
            formed = dict(sequence=c["sequence"], rows=c["rows"], dropped=dropped,
                          flags=c["flags"], accepted=accepted)
            if self.pending is not None and not leave:
                p = self.pending
                formed["dropped"] = min(DROPPED_MAX, p["dropped"] + dropped)
                formed["accepted"] = min(ACCEPTED_MAX, p["accepted"] + accepted)
                formed["flags"] = p["flags"] | c["flags"] | MERGED
            new_pending = formed

        # FIFO and output register
        read = occupied > 0 and (not self.out_valid or inputs["ready"])
        if read:
            self.out_data = self.fifo.popleft()
            self.out_valid = 1
        elif inputs["ready"]:
            self.out_valid = 0
        if admit:
            self.fifo.append(self.record)
        if leave:
            p = self.pending
            self.fifo.append((1 << 63) | (p["sequence"] << 62) | (p["rows"] << 48)
                             | (p["dropped"] << 32) | (p["flags"] << 24) | p["accepted"])
        self.pending = new_pending

        # Counters restart with each end-of-swath record
        clear = close or (inputs["swath_open"] and self.closing is None and not inputs["eos_request"])
        if clear:
            self.dropped = self.accepted = self.band = self.band_count = 0
        elif self.record is not None:
            self.dropped = dropped
            self.accepted = accepted

        if inputs["eos_request"]:
            self.closing = dict(cut=inputs["eos_cut"], flags=inputs["eos_flags"],
                                rows=inputs["eos_rows"], sequence=inputs["eos_sequence"])
            self.timer = EOS_DELAY - 1
        elif close:
            self.closing = None
        elif self.closing is not None:
            self.timer -= 1

        self.record = None
        if inputs["flag_valid"] and inputs["flags"]:
            self.record = ((inputs["sequence_bit"] << 62) | (inputs["row"] << 48) | (inputs["word"] << 40)
                           | (inputs["flags"] << 36) | (inputs["polarity"] << 32) | inputs["magnitude"])
        return transferred


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Builder:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.cycles = []
        self.sequence = 0
        self.record_cap = NO_CAP
        self.ready = 1.0

    def cycle(self, **fields):
        inputs = dict(flag_valid=0, row=0, word=0, flags=0, polarity=0, magnitude=0,
                      record_cap=self.record_cap, swath_open=0, sequence_bit=self.sequence,
                      eos_request=0, eos_cut=0, eos_flags=0, eos_rows=0, eos_sequence=0,
                      ready=int(self.rng.random() < self.ready), reset_n=1)
        inputs.update(fields)
        self.cycles.append(inputs)

    def idle(self, count, **fields):
        for _ in range(count):
            self.cycle(**fields)

    def open(self, record_cap=NO_CAP):
        self.cycle(swath_open=1)
        self.sequence ^= 1
        self.record_cap = record_cap

    def flags(self, row, word, density):
        if self.rng.random() >= density:
            return dict(flag_valid=1, row=row, word=word)
        flags = self.rng.randrange(1, 16)
        polarity = self.rng.randrange(16) & flags
        magnitude = 0
        for lane in range(4):
            if flags >> lane & 1:
                magnitude |= self.rng.randrange(256) << (8 * lane)
        return dict(flag_valid=1, row=row, word=word, flags=flags, polarity=polarity, magnitude=magnitude)

    def rows(self, first, count, density, gap=0.0, eos=None, eos_before=0):
        """Flag words of rows first..; eos is issued eos_before words before the end."""
        total = count * WORDS
        issued = 0
        for row in range(first, first + count):
            for word in range(WORDS):
                while gap and self.rng.random() < gap:
                    self.cycle()
                fields = self.flags(row, word, density)
                if eos is not None and issued == total - 1 - eos_before:
                    fields.update(eos)
                self.cycle(**fields)
                issued += 1

    def eos(self, cut, flags, rows):
        return dict(eos_request=1, eos_cut=cut, eos_flags=flags, eos_rows=rows, eos_sequence=self.sequence)


def build(seed):
    b = Builder(seed)
    b.cycle(reset_n=0)
    b.cycle(reset_n=0)
    b.idle(5)

    # Cap per band with light back-pressure, end requested before the last flags
    b.ready = 0.8
    b.open(record_cap=40)
    b.idle(50)
    b.rows(0, 48, density=0.05, gap=0.1, eos=b.eos(0, 0x00, 45), eos_before=12)
    b.idle(60)

    # Heavy back-pressure fills the FIFO, records after a cut are discarded
    b.ready = 0.15
    b.open()
    b.idle(20)
    b.rows(0, 20, density=0.3, eos=b.eos(1, 0x02, 17), eos_before=10)
    b.ready = 1.0
    b.idle(200)

    # A second request inside the wait closes the first at once
    b.open()
    b.rows(0, 2, density=0.2, eos=b.eos(0, 0x00, 32), eos_before=8)
    b.idle(5)
    b.open()
    b.cycle(**b.eos(1, 0x01, 0))
    b.idle(60)

    # Ready held low: end record takes the last entry, then pending, then merged
    b.ready = 0.0
    b.open()
    b.rows(0, 1, density=0.5)
    b.idle(20)
    b.cycle(**b.eos(0, 0x00, 32))
    b.idle(40)
    b.open()
    b.rows(0, 2, density=0.4)
    b.cycle(**b.eos(1, 0x04, 2))
    b.idle(40)
    b.open()
    b.rows(0, 1, density=0.6)
    b.cycle(**b.eos(1, 0x01, 1))
    b.idle(40)
    b.open()
    b.rows(0, 1, density=0.3)
    b.cycle(**b.eos(0, 0x00, 48))
    b.idle(40)
    b.ready = 0.5
    b.idle(100)

    # Early start: end request and swath start together, flags still in flight
    b.ready = 0.9
    b.open()
    b.rows(0, 3, density=0.1)
    old_sequence = b.sequence
    b.cycle(swath_open=1, eos_request=1, eos_cut=1, eos_flags=0x10, eos_rows=35, eos_sequence=old_sequence)
    b.sequence ^= 1
    b.rows(2, 1, density=0.5, gap=0.0)
    b.idle(30)
    b.rows(0, 17, density=0.05, eos=b.eos(0, 0x00, 16), eos_before=0)
    b.idle(60)

    # Zero cap drops every record, the dropped count saturates
    b.ready = 1.0
    b.open(record_cap=0)
    b.rows(0, 260, density=1.0, eos=b.eos(0, 0x00, 260), eos_before=5)
    b.idle(60)

    # Records that arrive after an end-of-swath record has formed are counted
    # until the next swath start, which clears them
    b.open()
    b.rows(0, 1, density=0.1, eos=b.eos(0, 0x00, 1), eos_before=0)
    b.idle(40)
    b.rows(1, 1, density=0.1)
    b.idle(10)
    b.open()
    b.rows(0, 1, density=0.1, eos=b.eos(0, 0x00, 1), eos_before=0)
    b.idle(60)

    # Reset with records in the FIFO and on the output
    b.ready = 0.0
    b.open()
    b.rows(0, 1, density=0.5)
    b.cycle(reset_n=0)
    b.ready = 1.0
    b.idle(20)
    return b.cycles


def simulate(cycles):
    packer = Packer()
    records = []
    for inputs in cycles:
        if not inputs["reset_n"]:
            packer.reset()
            continue
        transferred = packer.step(inputs)
        if transferred is not None:
            records.append(transferred)
    return records


def pack_stimulus(inputs):
    fields = [("flag_valid", 1), ("row", 14), ("word", 8), ("flags", 4), ("polarity", 4),
              ("magnitude", 32), ("record_cap", 13), ("swath_open", 1), ("sequence_bit", 1),
              ("eos_request", 1), ("eos_cut", 1), ("eos_flags", 8), ("eos_rows", 14),
              ("eos_sequence", 1), ("ready", 1), ("reset_n", 1)]
    bits = 0
    position = 0
    for name, width in fields:
        bits |= (inputs[name] & ((1 << width) - 1)) << position
        position += width
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--output", type=pathlib.Path, default=OUTPUT)
    arguments = parser.parse_args()

    cycles = build(arguments.seed)
    records = simulate(cycles)

    arguments.output.mkdir(parents=True, exist_ok=True)
    with open(arguments.output / "stimulus.hex", "w") as handle:
        for inputs in cycles:
            handle.write(f"{pack_stimulus(inputs):028x}\n")
    with open(arguments.output / "expected.hex", "w") as handle:
        for record in records:
            handle.write(f"{record:016x}\n")
    with open(arguments.output / "meta.hex", "w") as handle:
        handle.write(f"{len(cycles):08x}\n{len(records):08x}\n")
    (arguments.output / "README.txt").write_text(
        "Generated by tests/units/defect_packer_vectors.py; do not edit.\n"
        "stimulus.hex holds one packer input vector per cycle.\n"
        "expected.hex holds the records transferred on the defect port, in order.\n"
        "meta.hex holds the cycle count and the record count.\n")
    ends = [record for record in records if record >> 63]
    print(f"{len(cycles)} cycles, {len(records)} records, {len(ends)} end-of-swath records")
    for record in ends:
        print(f"  {record:016x} flags {(record >> 24) & 0xFF:02x} dropped {(record >> 32) & 0xFFFF}"
              f" accepted {record & 0xFFFFFF}")


if __name__ == "__main__":
    main()
