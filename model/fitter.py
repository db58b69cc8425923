# ============================================================================
# fitter.py  Peak fitter with block floating-point scores
# ============================================================================

from dataclasses import dataclass, field

from correlator import BAND_PIXELS, OFFSETS, offset_index

MANTISSA_BITS  = 15
FRACTION_ONE   = 32
FRACTION_LIMIT = 16

# Nearest to zero first, so that ties go to the offset nearer zero
SCAN_ORDER = [
    (0, 0), (0, -1), (0, 1), (-1, 0), (1, 0), (-1, -1), (1, -1), (-1, 1),
    (1, 1), (-2, 0), (2, 0), (-2, -1), (2, -1), (-2, 1), (2, 1),
]


@dataclass
class Fit:
    update: bool
    ox: int = 0
    oy: int = 0
    reason: str = ""
    winner: tuple = None
    valid: list = field(default_factory=list)
    cov: list = field(default_factory=list)
    var: list = field(default_factory=list)
    vt: int = 0
    a: list = field(default_factory=list)
    v: list = field(default_factory=list)
    x_axis: dict = field(default_factory=dict)
    y_axis: dict = field(default_factory=dict)


def bit_length(value):
    return int(value).bit_length()


def covariances(sums):
    n = BAND_PIXELS
    cov = [n * sums.str[o] - sums.st * sums.sr[o] for o in range(15)]
    var = [n * sums.srr[o] - sums.sr[o] * sums.sr[o] for o in range(15)]
    vt = n * sums.stt - sums.st * sums.st
    return cov, var, vt


def block_float(cov, var):
    largest_cov = max(abs(c) for c in cov)
    exponent_cov = max(0, bit_length(largest_cov) - MANTISSA_BITS)
    c = [(abs(x) >> exponent_cov) * (1 if x >= 0 else -1) for x in cov]

    largest_var = max(var)
    exponent_var = max(0, bit_length(largest_var) - MANTISSA_BITS)
    v = [(x + (1 << exponent_var) - 1) >> exponent_var for x in var]

    a = [x * abs(x) for x in c]
    return a, v


def better(a, v, challenger, holder):
    return a[challenger] * v[holder] > a[holder] * v[challenger]


def pick_winner(a, v, valid):
    winner = None
    for dx, dy in SCAN_ORDER:
        o = offset_index(dx, dy)
        if not valid[o]:
            continue
        if winner is None or better(a, v, o, winner):
            winner = o
    return winner


def axis_fraction(a, v, valid, points, e):
    m, z, p = points
    if not (valid[m] and valid[z] and valid[p]):
        return 0, {"reason": "invalid point", "points": points}
    am = a[m] * v[z] * v[p]
    az = a[z] * v[m] * v[p]
    ap = a[p] * v[m] * v[z]
    den = am - 2 * az + ap
    if den >= 0:
        return 0, {"reason": "not concave", "points": points, "den": den}
    d = -den
    nn = ap - am
    vertex = (FRACTION_ONE * nn + d) // (2 * d)
    fraction = min(max(vertex - FRACTION_ONE * e, -FRACTION_LIMIT), FRACTION_LIMIT)
    return fraction, {"reason": "fitted", "points": points, "den": den, "vertex": vertex,
                      "fraction": fraction}


def fit_scores(a, v, valid):
    winner = pick_winner(a, v, valid)
    dxw, dyw = OFFSETS[winner]

    # Across, centred in range
    xc = min(max(dxw, -1), 1)
    x_points = tuple(offset_index(xc + step, dyw) for step in (-1, 0, 1))
    fx, x_axis = axis_fraction(a, v, valid, x_points, dxw - xc)

    # Down, always centred on zero
    y_points = tuple(offset_index(dxw, step) for step in (-1, 0, 1))
    fy, y_axis = axis_fraction(a, v, valid, y_points, dyw)
    return dxw, dyw, fx, fy, x_axis, y_axis


def fit(sums):
    cov, var, vt = covariances(sums)
    valid = [x > 0 for x in var]
    result = Fit(update=False, cov=cov, var=var, vt=vt, valid=valid)
    if vt == 0:
        result.reason = "flat test"
        return result
    if not any(valid):
        result.reason = "no valid offset"
        return result

    a, v = block_float(cov, var)
    dxw, dyw, fx, fy, x_axis, y_axis = fit_scores(a, v, valid)
    result.update = True
    result.reason = "fitted"
    result.a = a
    result.v = v
    result.winner = (dxw, dyw)
    result.ox = FRACTION_ONE * dxw + fx
    result.oy = FRACTION_ONE * dyw + fy
    result.x_axis = x_axis
    result.y_axis = y_axis
    return result
