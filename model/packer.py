# ============================================================================
# packer.py  Record formats, band cap and record FIFO
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

FIFO_ENTRIES       = 16
DEFECT_ENTRY_LIMIT = FIFO_ENTRIES - 2
END_ENTRY_LIMIT    = FIFO_ENTRIES - 1
ROWS_MAX           = (1 << 14) - 1
DROPPED_MAX        = (1 << 16) - 1
ACCEPTED_MAX       = (1 << 24) - 1
MERGED             = 0x80

# Nominal delays, so drops under back-pressure are estimates
RECORD_LATENCY = 14
END_DELAY      = 24
RESET_GUARD    = 32


def defect_record(sequence, row, word, flags, polarity, magnitudes):
    magnitude_bits = 0
    for lane, magnitude in enumerate(magnitudes):
        magnitude_bits |= (magnitude & 0xFF) << (8 * lane)
    return ((sequence & 1) << 62 | (row & 0x3FFF) << 48 | (word & 0xFF) << 40
            | (flags & 0xF) << 36 | (polarity & 0xF) << 32 | magnitude_bits)


def end_record(sequence, rows, dropped, flags, accepted):
    return (1 << 63 | (sequence & 1) << 62 | min(rows, ROWS_MAX) << 48
            | min(dropped, DROPPED_MAX) << 32 | (flags & 0xFF) << 24 | min(accepted, ACCEPTED_MAX))


def unpack(record):
    if record >> 63:
        return {"type": "end", "sequence": record >> 62 & 1, "rows": record >> 48 & 0x3FFF,
                "dropped": record >> 32 & 0xFFFF, "flags": record >> 24 & 0xFF,
                "accepted": record & 0xFFFFFF}
    return {"type": "defect", "sequence": record >> 62 & 1, "row": record >> 48 & 0x3FFF,
            "word": record >> 40 & 0xFF, "flags": record >> 36 & 0xF, "polarity": record >> 32 & 0xF,
            "magnitudes": tuple(record >> (8 * lane) & 0xFF for lane in range(4))}


@dataclass
class EndStatus:
    swaths: list
    sequence: int
    rows: int
    dropped: int
    flags: int
    accepted: int

    def record(self):
        return end_record(self.sequence, self.rows, self.dropped, self.flags, self.accepted)

    def absorb(self, newer):
        self.swaths += newer.swaths
        self.sequence = newer.sequence
        self.rows = newer.rows
        self.dropped = min(self.dropped + newer.dropped, DROPPED_MAX)
        self.accepted = min(self.accepted + newer.accepted, ACCEPTED_MAX)
        self.flags |= newer.flags | MERGED


@dataclass
class SwathCount:
    cap: int
    accepted: int = 0
    dropped: int = 0
    fifo_dropped: int = 0
    band_accepted: dict = field(default_factory=dict)


@dataclass
class Delivery:
    records: list
    ends: list
    counts: dict


def deliver(swaths, ready, resets, total_edges, record_latency=RECORD_LATENCY, end_delay=END_DELAY):
    arrivals = {}
    end_requests = {}
    counts = {}
    for swath in swaths:
        counts[swath.index] = SwathCount(cap=swath.config.record_cap)
        for candidate in swath.candidates:
            arrivals.setdefault(candidate.edge + record_latency, []).append((swath, candidate))
        if swath.end_edge is not None and swath.end_kind != "reset":
            end_requests.setdefault(swath.end_edge + end_delay, []).append(swath)

    # A record or status that meets a reset has no defined outcome
    scheduled = set(arrivals) | set(end_requests)
    for edge in range(1, total_edges + 1):
        if resets[edge] and not resets[edge - 1]:
            near = [other for other in scheduled if edge - RESET_GUARD < other < edge + RESET_GUARD]
            if near:
                raise RuntimeError(f"records reach the FIFO at edge {min(near)}, near a reset at {edge}")

    fifo = deque()
    output = None
    pending = None
    records = []
    ends = []
    for edge in range(1, total_edges + 1):
        if resets[edge]:
            if fifo or output is not None or pending is not None:
                raise RuntimeError(f"records still queued at the reset at edge {edge}")
            fifo.clear()
            output = None
            pending = None
            continue

        # Handshake, then refill the output register
        if output is not None and ready[edge]:
            records.append((edge, output))
            output = None
        if output is None and fifo:
            output = fifo.popleft()
        if pending is not None and len(fifo) <= END_ENTRY_LIMIT:
            fifo.append(pending)
            pending = None

        # Defect records
        for swath, candidate in arrivals.get(edge, ()):
            count = counts[swath.index]
            if swath.cut and swath.end_edge is not None and edge > swath.end_edge:
                continue
            band = candidate.row >> 4
            if count.band_accepted.get(band, 0) >= count.cap:
                count.dropped += 1
            elif len(fifo) <= DEFECT_ENTRY_LIMIT and pending is None:
                fifo.append(("defect", swath.index, candidate.record))
                count.accepted += 1
                count.band_accepted[band] = count.band_accepted.get(band, 0) + 1
            else:
                count.dropped += 1
                count.fifo_dropped += 1

        # End-of-swath records
        for swath in end_requests.get(edge, ()):
            count = counts[swath.index]
            status = EndStatus([swath.index], swath.sequence, swath.rows, count.dropped, swath.flags,
                               count.accepted)
            if pending is not None:
                pending[1].absorb(status)
            elif len(fifo) <= END_ENTRY_LIMIT:
                fifo.append(("end", status))
                ends.append(status)
            else:
                pending = ("end", status)
                ends.append(status)

    # Entries left over mean the run was too short
    leftover = len(fifo) + (output is not None) + (pending is not None)
    if leftover:
        raise RuntimeError(f"{leftover} records still queued after {total_edges} edges")

    flat = []
    for edge, entry in records:
        if entry[0] == "defect":
            flat.append((edge, entry[2], "defect", entry[1]))
        else:
            flat.append((edge, entry[1].record(), "end", entry[1].swaths))
    return Delivery(flat, ends, counts)
