# ============================================================================
# keys.py  Keys bicubic coefficient table, signed Q1.10
# ============================================================================

from fractions import Fraction

PHASES = 32
ONE = 1024
KEYS_A = Fraction(-1, 2)


def kernel(distance):
    d = abs(distance)
    a = KEYS_A
    if d <= 1:
        return (a + 2) * d ** 3 - (a + 3) * d ** 2 + 1
    if d < 2:
        return a * d ** 3 - 5 * a * d ** 2 + 8 * a * d - 4 * a
    return Fraction(0)


def round_half_up(value):
    return (value * ONE + Fraction(1, 2)).__floor__()


def phase_taps(phase):
    u = Fraction(phase, PHASES)
    taps = [round_half_up(kernel(distance)) for distance in (1 + u, u, 1 - u, 2 - u)]

    # Rounding can leave the sum off by one; the larger centre tap takes it
    error = ONE - sum(taps)
    taps[1 if phase < PHASES // 2 else 2] += error
    return taps


def table():
    return [phase_taps(phase) for phase in range(PHASES)]


if __name__ == "__main__":
    for phase, taps in enumerate(table()):
        print(phase, taps, sum(taps))
