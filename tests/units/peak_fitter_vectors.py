#!/usr/bin/env python3
# ============================================================================
# peak_fitter_vectors.py  Bank and offset vectors for the fitter test
# ============================================================================

import collections
import math
import os
import random
import sys

import numpy as np

SEED = 7
WIDTH = 1024
SEGMENTS = 4
BAND_ROWS = 16
PIXELS = 4096
MAX_PIXEL = 4095

OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                      "..", "cases", "units", "peak_fitter")

# Event kinds in vectors.hex
KIND_BANK = 0
KIND_OPEN = 1
KIND_CHECK = 2
KIND_END = 3

SEGMENT_GAP = 64
BAND_GAP = 520

SCAN_ORDER = [(0, 0), (0, -1), (0, 1), (-1, 0), (1, 0), (-1, -1), (1, -1),
              (-1, 1), (1, 1), (-2, 0), (2, 0), (-2, -1), (2, -1), (-2, 1),
              (2, 1)]


def offset_index(dx, dy):
    return (dy + 1) * 5 + (dx + 2)


# ============================================================================
# Correlator sums
# ============================================================================

def bank_sums(test, ref, segment, band):
    rows = ref.shape[0]
    ys = np.arange(band * BAND_ROWS, band * BAND_ROWS + BAND_ROWS)
    xs = np.arange(segment * 256, segment * 256 + 256)
    t = test[np.ix_(ys, xs)].astype(np.int64)
    st = int(t.sum())
    stt = int((t * t).sum())
    sr, srr, s_tr = [], [], []
    for dy in (-1, 0, 1):
        for dx in (-2, -1, 0, 1, 2):
            ry = np.clip(ys + dy, 0, rows - 1)
            rx = np.clip(xs + dx, 0, WIDTH - 1)
            r = ref[np.ix_(ry, rx)].astype(np.int64)
            sr.append(int(r.sum()))
            srr.append(int((r * r).sum()))
            s_tr.append(int((t * r).sum()))
    return st, stt, sr, srr, s_tr


# ============================================================================
# Fitter reference
# ============================================================================

def sign(value):
    return (value > 0) - (value < 0)


def fraction(points, e, a, v, valid, notes):
    m, z, p = points
    if not (valid[m] and valid[z] and valid[p]):
        notes["fit point invalid"] += 1
        return 0
    am = a[m] * v[z] * v[p]
    az = a[z] * v[m] * v[p]
    ap = a[p] * v[m] * v[z]
    den = am - 2 * az + ap
    if den >= 0:
        notes["fit not concave"] += 1
        return 0
    d = -den
    q = (32 * (ap - am) + d) // (2 * d)
    if (32 * (ap - am) + d) % (2 * d) == 0:
        notes["fit exactly half way"] += 1
        if q - 32 * e == 16:
            notes["fit exactly at +16"] += 1
    if e:
        notes["fit from edge winner"] += 1
    if abs(q - 32 * e) > 16:
        notes["fit clamped"] += 1
    return max(-16, min(16, q - 32 * e))


def fit(bank, notes=None):
    """Measured offset (ox, oy) for one bank, or None for no update."""
    if notes is None:
        notes = collections.Counter()
    st, stt, sr, srr, s_tr = bank
    cov = [PIXELS * s_tr[o] - st * sr[o] for o in range(15)]
    var = [PIXELS * srr[o] - sr[o] * sr[o] for o in range(15)]
    vt = PIXELS * stt - st * st
    valid = [x > 0 for x in var]
    if vt == 0 or not any(valid):
        notes["no update, flat test" if vt == 0 else "no update, no valid offset"] += 1
        return None
    if not all(valid):
        notes["some offsets invalid"] += 1

    # Block floating point
    ec = max(0, max(abs(x) for x in cov).bit_length() - 15)
    ev = max(0, max(var).bit_length() - 15)
    c = [sign(x) * (abs(x) >> ec) for x in cov]
    v = [(x + (1 << ev) - 1) >> ev for x in var]
    a = [x * abs(x) for x in c]

    # Winner in scan order, strict replacement
    winner = None
    for dx, dy in SCAN_ORDER:
        o = offset_index(dx, dy)
        if not valid[o]:
            continue
        if winner is None:
            winner = o
            continue
        if sign(a[o]) == sign(a[winner]) != 0:
            notes["score products compared"] += 1
        if a[o] * v[winner] == a[winner] * v[o]:
            notes["score tie"] += 1
        if a[o] * v[winner] > a[winner] * v[o]:
            winner = o
    dxw = winner % 5 - 2
    dyw = winner // 5 - 1
    if c[winner] < 0:
        notes["negative winner"] += 1
    notes["winner (%d,%d)" % (dxw, dyw)] += 1

    xc = max(-1, min(1, dxw))
    x_points = [offset_index(xc + k, dyw) for k in (-1, 0, 1)]
    y_points = [offset_index(dxw, k) for k in (-1, 0, 1)]
    fx = fraction(x_points, dxw - xc, a, v, valid, notes)
    fy = fraction(y_points, dyw, a, v, valid, notes)
    return 32 * dxw + fx, 32 * dyw + fy


# ============================================================================
# Images
# ============================================================================

class Texture:
    """Smooth random surface that can be sampled at sub-pixel positions."""

    def __init__(self, rng, components=10, low=300, high=3800):
        self.waves = []
        for _ in range(components):
            period = rng.uniform(7.0, 48.0)
            angle = rng.uniform(0.0, math.pi)
            self.waves.append((math.cos(angle) / period, math.sin(angle) / period,
                               rng.uniform(0.0, 2.0 * math.pi), rng.uniform(0.3, 1.0)))
        self.low = low
        self.high = high

    def sample(self, xs, ys):
        total = np.zeros(np.broadcast(xs, ys).shape)
        weight = 0.0
        for fx, fy, phase, amplitude in self.waves:
            total += amplitude * np.cos(2.0 * math.pi * (fx * xs + fy * ys) + phase)
            weight += amplitude
        unit = 0.5 + 0.5 * total / weight
        return self.low + (self.high - self.low) * unit


def clip_pixels(values):
    return np.clip(np.rint(values), 0, MAX_PIXEL).astype(np.int64)


def shifted_pair(rng, bands, shifts, noise=0.0, invert=False):
    """Reference and test swath; segment s of band b is shifted by shifts[b][s]."""
    rows = bands * BAND_ROWS
    texture = Texture(rng)
    ys, xs = np.mgrid[0:rows, 0:WIDTH].astype(float)
    ref = clip_pixels(texture.sample(xs, ys))
    test = np.zeros((rows, WIDTH), dtype=np.int64)
    for band in range(bands):
        for segment in range(SEGMENTS):
            sx, sy = shifts[band][segment]
            y0 = band * BAND_ROWS
            x0 = segment * 256
            by, bx = np.mgrid[y0:y0 + BAND_ROWS, x0:x0 + 256].astype(float)
            values = texture.sample(bx + sx, by + sy)
            if noise:
                values = values + np.array([rng.gauss(0.0, noise) for _ in range(values.size)]).reshape(values.shape)
            if invert:
                values = MAX_PIXEL - values
            test[y0:y0 + BAND_ROWS, x0:x0 + 256] = clip_pixels(values)
    return ref, test


def random_shift(rng, reach_x=2.45, reach_y=1.45):
    return rng.uniform(-reach_x, reach_x), rng.uniform(-reach_y, reach_y)


# ============================================================================
# Crafted banks
# ============================================================================

# With St = 4096 * K and 33 <= Sr[o] <= 63, cov[o] = 4096 * (Str[o] - K * Sr[o])
# and var[o] = 4096 * Srr[o] - Sr[o]^2. One large entry pins both common
# exponents at 12, so c[o] = Str[o] - K * Sr[o] and v[o] = Srr[o] exactly,
# where v[o] would be one less without the ceiling.
CRAFT_K = 1000
PIN = 1 << 14


def crafted_bank(rng, scores, variances, reference_sums=None):
    st = CRAFT_K * PIXELS
    stt = CRAFT_K * CRAFT_K * PIXELS + 1
    sr, srr, s_tr = [], [], []
    for o, (c, v) in enumerate(zip(scores, variances)):
        if v == 0:
            sr.append(0)
            srr.append(0)
            s_tr.append(rng.randrange(1 << 20))
            continue
        r = rng.randrange(33, 64)
        if reference_sums and o in reference_sums:
            r = reference_sums[o]
        sr.append(r)
        srr.append(v)
        s_tr.append(c + CRAFT_K * r)
    return st, stt, sr, srr, s_tr


def pinned(scores, variances, spare):
    scores = list(scores)
    variances = list(variances)
    scores[spare] = -(PIN + 77)
    variances[spare] = PIN + 91
    return scores, variances


def random_crafted(rng):
    scores = []
    variances = []
    for _ in range(15):
        scores.append(rng.choice((0, 0, rng.randrange(-6, 7), rng.randrange(-60, 61), rng.randrange(-3000, 3001))))
        variances.append(rng.choice((0, 1, 2, rng.randrange(1, 9), rng.randrange(1, 200), rng.randrange(1, 20000))))
    spare = rng.randrange(15)
    return pinned(scores, variances, spare)


def sticky_tie(rng):
    """Winner (0,0) ties exactly with (1,0) only when the sticky bit counts.

    (1,0) has var = 4096 * y - Sr^2 with its own exponent at 10 and bits 10-11
    clear, so the bits below its stored mantissa decide the ceiling.
    """
    x = rng.randrange(200, 4000)
    y = rng.randrange(1 << 12, 1 << 13)
    scores = [-rng.randrange(1, 50) for _ in range(15)]
    variances = [rng.randrange(1, 400) for _ in range(15)]
    winner = offset_index(0, 0)
    later = offset_index(1, 0)
    scores[winner], variances[winner] = 2 * x, 4 * y
    scores[later], variances[later] = x, y
    scores, variances = pinned(scores, variances, offset_index(2, 1))
    return scores, variances, {winner: 0, later: rng.randrange(56, 64)}


def half_way_fits(rng, wanted):
    """Point triples (c, v) whose vertex lands exactly half way between steps."""
    found = []
    while len(found) < 3 * wanted:
        e = (-1, 0, 1)[len(found) % 3]
        c = [rng.randrange(-40, 41) for _ in range(3)]
        v = [rng.randrange(1, 25) for _ in range(3)]
        a = [x * abs(x) for x in c]
        winner = 1 + e
        if any(a[k] * v[winner] > a[winner] * v[k] for k in range(3)):
            continue
        am = a[0] * v[1] * v[2]
        az = a[1] * v[0] * v[2]
        ap = a[2] * v[0] * v[1]
        d = 2 * az - am - ap
        if d > 0 and (32 * (ap - am) + d) % (2 * d) == 0:
            found.append((e, (c, v)))
    return found


def signed_root(value):
    root = math.isqrt(abs(value))
    if root * root != abs(value):
        return None
    return root if value >= 0 else -root


def clamp_edge_fits(rng, wanted):
    """Point triples whose fraction is exactly 15.5, which rounds up to 16."""
    found = []
    for e in (-1, 0, 1):
        k = 31 + 64 * e
        hits = []
        for vm in range(1, 5):
            for vz in range(1, 5):
                for vp in range(1, 5):
                    for cz in range(-24, 25):
                        for cp in range(-24, 25):
                            az = cz * abs(cz) * vm * vp
                            ap = cp * abs(cp) * vm * vz
                            # 32 * (Ap - Am) = k * (2 * Az - Am - Ap), solved for Am
                            numerator = 2 * k * az - (k + 32) * ap
                            if numerator % (k - 32) or (numerator // (k - 32)) % (vz * vp):
                                continue
                            cm = signed_root(numerator // (k - 32) // (vz * vp))
                            if cm is None or abs(cm) > 60:
                                continue
                            c = [cm, cz, cp]
                            v = [vm, vz, vp]
                            a = [x * abs(x) for x in c]
                            if any(a[j] * v[1 + e] > a[1 + e] * v[j] for j in range(3)):
                                continue
                            if 2 * az - numerator // (k - 32) - ap > 0:
                                hits.append((e, (c, v)))
        found.extend(rng.sample(hits, wanted))
    return found


def embed_fit(rng, e, triple, across):
    """Bank whose winner and fit points on one axis follow the triple."""
    c3, v3 = triple
    scores = [-rng.randrange(1, 50) for _ in range(15)]
    variances = [rng.randrange(1, 400) for _ in range(15)]
    if across:
        dxw, dyw = 2 * e, 0
        points = [offset_index(dxw - e + k, 0) for k in (-1, 0, 1)]
    else:
        dxw, dyw = 0, e
        points = [offset_index(0, k) for k in (-1, 0, 1)]
    for k in range(3):
        scores[points[k]] = c3[k]
        variances[points[k]] = v3[k]
    winner = points[1 + e]
    spare = next(o for o in (14, 10, 0, 4) if o not in points)
    if c3[1 + e] <= 0:
        # A negative winner needs every other offset lower still
        for o in range(15):
            if o not in points and o != spare:
                scores[o] = min(scores[o], c3[1 + e] * 4 - 1)
                variances[o] = 1
    return pinned(scores, variances, spare)


# ============================================================================
# Scenarios
# ============================================================================

class Writer:
    def __init__(self):
        self.events = []
        self.measured = [(0, 0)] * SEGMENTS
        self.banks = 0
        self.updates = 0
        self.checks = 0
        self.notes = collections.Counter()

    def open(self, gap):
        self.measured = [(0, 0)] * SEGMENTS
        self.events.append((KIND_OPEN, 0, gap, None))

    def bank(self, segment, sums, gap):
        result = fit(sums, self.notes)
        if result is not None:
            self.measured[segment] = result
            self.updates += 1
        self.banks += 1
        self.events.append((KIND_BANK, segment, gap, sums))

    def check(self, gap=0):
        self.checks += 1
        self.events.append((KIND_CHECK, 0, gap, None))

    def band(self, test, ref, band, active=range(SEGMENTS), first_gap=BAND_GAP,
             segment_gap=SEGMENT_GAP):
        gap = first_gap
        for segment in active:
            self.bank(segment, bank_sums(test, ref, segment, band), gap)
            gap = segment_gap
        self.check()

    def swath(self, test, ref, active=range(SEGMENTS), segment_gap=SEGMENT_GAP):
        self.open(BAND_GAP)
        for band in range(ref.shape[0] // BAND_ROWS):
            self.band(test, ref, band, active, segment_gap=segment_gap)

    def line(self, event):
        kind, segment, gap, sums = event
        value = kind | (segment << 2) | (gap << 4)
        if sums is not None:
            st, stt, sr, srr, s_tr = sums
            value |= st << 20
            value |= stt << 44
            for o in range(15):
                # The correlator delivers the sum of (T + R)^2, not Str
                square = 2 * s_tr[o] + srr[o] + stt
                assert 0 <= square < 1 << 38
                value |= sr[o] << (80 + 24 * o)
                value |= srr[o] << (440 + 36 * o)
                value |= square << (980 + 38 * o)
        if kind == KIND_CHECK:
            for segment_index, (ox, oy) in enumerate(self.expected_at_check):
                value |= (ox & 0xFF) << (1550 + 8 * segment_index)
                value |= (oy & 0x7F) << (1582 + 7 * segment_index)
        return "%0404x" % value

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        lines = []
        measured = [(0, 0)] * SEGMENTS
        for event in self.events + [(KIND_END, 0, 0, None)]:
            kind, segment, gap, sums = event
            if kind == KIND_OPEN:
                measured = [(0, 0)] * SEGMENTS
            elif kind == KIND_BANK:
                result = fit(sums)
                if result is not None:
                    measured[segment] = result
            self.expected_at_check = list(measured)
            lines.append(self.line(event))
        with open(os.path.join(folder, "vectors.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def flat_band_ref(rows, value):
    return np.full((rows, WIDTH), value, dtype=np.int64)


def build(rng):
    writer = Writer()

    # Sub-pixel shifts, new offset every band, full rate
    bands = 4
    shifts = [[random_shift(rng) for _ in range(SEGMENTS)] for _ in range(bands)]
    ref, test = shifted_pair(rng, bands, shifts)
    writer.swath(test, ref)

    # Same with pixel noise
    shifts = [[random_shift(rng) for _ in range(SEGMENTS)] for _ in range(3)]
    ref, test = shifted_pair(rng, 3, shifts, noise=40.0)
    writer.swath(test, ref)

    # Winners on the edge of the search range
    edge = [(2.3, 0.2), (-2.4, -0.3), (0.4, 1.35), (-0.3, -1.3)]
    corner = [(2.2, 1.2), (-2.6, 1.4), (2.45, -1.25), (-2.2, -1.6)]
    ref, test = shifted_pair(rng, 2, [edge, corner])
    writer.swath(test, ref)

    # Negative covariance everywhere: the test is the inverted reference
    shifts = [[random_shift(rng) for _ in range(SEGMENTS)] for _ in range(2)]
    ref, test = shifted_pair(rng, 2, shifts, invert=True)
    writer.swath(test, ref)

    # Flat reference above a line, line one row higher in the test
    rows = 3 * BAND_ROWS
    ref = flat_band_ref(rows, 1000)
    test = flat_band_ref(rows, 1000)
    ref[32, :] = 3000
    test[31, :] = 3000
    # Textured line in segments 2 and 3 gives the across fit some work
    ripple = (400 * np.sin(np.arange(512, WIDTH) / 5.0)).astype(np.int64)
    ref[32, 512:] += ripple
    test[31, 512:] = ref[32, 512:]
    writer.swath(test, ref)

    # Flat test band keeps the previous offset, all-flat reference likewise
    shifts = [[random_shift(rng) for _ in range(SEGMENTS)] for _ in range(4)]
    ref, test = shifted_pair(rng, 4, shifts)
    test[16:32, 0:256] = 2000
    test[32:48, :] = 1500
    ref[47:64, 760:1024] = 900
    writer.swath(test, ref)

    # Ties: stripes constant across and constant down
    rows = 2 * BAND_ROWS
    ys, xs = np.mgrid[0:rows, 0:WIDTH]
    ref = 1000 + 2000 * ((ys // 3) % 2)
    test = 1000 + 2000 * (((ys + 1) // 3) % 2)
    ref[:, 512:] = (1000 + 2000 * ((xs // 5) % 2))[:, 512:]
    test[:, 512:] = (1000 + 2000 * (((xs + 1) // 5) % 2))[:, 512:]
    writer.swath(test.astype(np.int64), ref.astype(np.int64))

    # Extreme sums: binary noise at full scale, checkerboard
    rows = 2 * BAND_ROWS
    ref = np.array([[rng.choice((0, MAX_PIXEL)) for _ in range(WIDTH)] for _ in range(rows)],
                   dtype=np.int64)
    test = ref.copy()
    test[:, :512] = np.roll(ref, (1, 2), axis=(0, 1))[:, :512]
    ys, xs = np.mgrid[0:rows, 0:WIDTH]
    checker = MAX_PIXEL * ((xs + ys) % 2)
    ref[:, 768:] = checker[:, 768:]
    test[:, 768:] = checker[:, 768:]
    writer.swath(test, ref)

    # Random images, half rate, partial segment sets
    for active in ([0, 1, 2, 3], [1, 3], [0], [2, 3]):
        rows = 2 * BAND_ROWS
        ref = np.array([[rng.randrange(MAX_PIXEL + 1) for _ in range(WIDTH)] for _ in range(rows)],
                       dtype=np.int64)
        test = np.array([[rng.randrange(MAX_PIXEL + 1) for _ in range(WIDTH)] for _ in range(rows)],
                        dtype=np.int64)
        writer.swath(test, ref, active=active, segment_gap=128)

    # Noisy textures with large shifts, many bands, full rate
    for _ in range(3):
        bands = 3
        shifts = [[random_shift(rng, 3.0, 2.0) for _ in range(SEGMENTS)] for _ in range(bands)]
        ref, test = shifted_pair(rng, bands, shifts, noise=rng.uniform(50.0, 400.0))
        writer.swath(test, ref)

    # Crafted banks: small exact scores, zero scores, ceiling and ties
    writer.open(BAND_GAP)
    for band in range(24):
        for segment in range(SEGMENTS):
            scores, variances = random_crafted(rng)
            gap = BAND_GAP if segment == 0 else SEGMENT_GAP
            writer.bank(segment, crafted_bank(rng, scores, variances), gap)
        writer.check()

    # Neighbours in the scan order tie for the best score
    writer.open(BAND_GAP)
    for first in range(0, 14, SEGMENTS):
        for segment, position in enumerate(range(first, min(first + SEGMENTS, 14))):
            scores = [rng.randrange(-300, 300) for _ in range(15)]
            variances = [rng.randrange(200, 400) for _ in range(15)]
            for o in (offset_index(*SCAN_ORDER[position]), offset_index(*SCAN_ORDER[position + 1])):
                scores[o], variances[o] = 400, 100
            spare = next(offset_index(*SCAN_ORDER[k]) for k in (14, 0) if k not in (position, position + 1))
            scores, variances = pinned(scores, variances, spare)
            gap = BAND_GAP if segment == 0 else SEGMENT_GAP
            writer.bank(segment, crafted_bank(rng, scores, variances), gap)
        writer.check()

    # Exact ties that only the sticky bit keeps
    writer.open(BAND_GAP)
    for band in range(2):
        for segment in range(SEGMENTS):
            scores, variances, reference_sums = sticky_tie(rng)
            gap = BAND_GAP if segment == 0 else SEGMENT_GAP
            writer.bank(segment, crafted_bank(rng, scores, variances, reference_sums), gap)
        writer.check()

    # Crafted fits whose vertex lies exactly on a rounding step
    cases = half_way_fits(rng, 3) + clamp_edge_fits(rng, 2)
    writer.open(BAND_GAP)
    for start in range(0, len(cases), SEGMENTS):
        for segment, (e, triple) in enumerate(cases[start:start + SEGMENTS]):
            scores, variances = embed_fit(rng, e, triple, across=(start // SEGMENTS) % 2 == 0)
            gap = BAND_GAP if segment == 0 else SEGMENT_GAP
            writer.bank(segment, crafted_bank(rng, scores, variances), gap)
        writer.check()

    # Arbitrary sums within the field widths, not from any image
    writer.open(BAND_GAP)
    for band in range(8):
        for segment in range(SEGMENTS):
            sums = (rng.randrange(1 << 24), rng.randrange(1 << 36),
                    [rng.randrange(1 << 24) for _ in range(15)],
                    [rng.randrange(1 << 36) for _ in range(15)],
                    [rng.randrange(1 << 36) for _ in range(15)])
            writer.bank(segment, sums, BAND_GAP if segment == 0 else SEGMENT_GAP)
        writer.check()

    # Swath start in the middle of a band's fits cancels them
    shifts = [[random_shift(rng) for _ in range(SEGMENTS)] for _ in range(2)]
    ref, test = shifted_pair(rng, 2, shifts)
    writer.open(BAND_GAP)
    writer.band(test, ref, 0)
    for segment in range(SEGMENTS):
        writer.bank(segment, bank_sums(test, ref, segment, 1), BAND_GAP if segment == 0 else SEGMENT_GAP)
    writer.open(100)
    writer.check()
    writer.band(test, ref, 1)

    return writer


def main():
    rng = random.Random(SEED)
    writer = build(rng)
    writer.write(OUTPUT)
    print("events %d banks %d updates %d checks %d" %
          (len(writer.events), writer.banks, writer.updates, writer.checks))
    for name, count in sorted(writer.notes.items()):
        print("  %-28s %d" % (name, count))


if __name__ == "__main__":
    sys.exit(main())
