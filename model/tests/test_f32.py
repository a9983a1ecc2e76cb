# F32 operations against exact arithmetic

import random
from fractions import Fraction

from dpd_model import f32
from dpd_model.f32 import fadd, fmul, frecip, from_fraction, i2f, f2i, to_fraction, uexp


def word(sign, exponent, fraction=0):
    return (sign << 31) | (exponent << 23) | fraction


def ulp(result):
    return Fraction(2) ** (((result >> 23) & 0xFF) - 150)


def magnitude(value):
    return abs(to_fraction(value))


# checkers return a list of failures
def check_fmul(operation, pairs):
    failures = []
    for a, b in pairs:
        expected = from_fraction(to_fraction(a) * to_fraction(b))
        if operation(a, b) != expected:
            failures.append((a, b))
    return failures


def check_fadd(operation, pairs):
    """Equal signs truncate the exact sum. Opposite signs truncate B before the
    subtraction, so the result is the truncated difference or one unit above it."""
    failures = []
    for a, b in pairs:
        exact = to_fraction(a) + to_fraction(b)
        truncated = from_fraction(exact)
        result = operation(a, b)
        same_sign = (a >> 31) == (b >> 31) or f32.is_zero(a) or f32.is_zero(b)
        if same_sign or result == truncated:
            if result != truncated:
                failures.append((a, b))
            continue
        above = magnitude(result) - magnitude(truncated)
        if (result >> 31) != (truncated >> 31) and not f32.is_zero(truncated):
            failures.append((a, b))
        elif not 0 < above <= ulp(result):
            failures.append((a, b))
    return failures


def check_i2f(pairs):
    return [(v, s) for v, s in pairs if i2f(v, s) != from_fraction(Fraction(v) * Fraction(2) ** s)]


def check_f2i(cases):
    failures = []
    for a, scale, width in cases:
        exact = to_fraction(a) / Fraction(2) ** scale
        limit = (1 << (width - 1)) - 1
        expected = max(-limit, min(limit, int(exact)))
        if f2i(a, scale, width) != expected:
            failures.append((a, scale, width))
    return failures


def check_frecip(operation, values):
    return [a for a in values if operation(a) != from_fraction(1 / to_fraction(a))]


def random_word(generator, low=1, high=254):
    return word(generator.getrandbits(1), generator.randint(low, high), generator.getrandbits(23))


def random_pairs(count, spread):
    generator = random.Random(11)
    pairs = []
    for _ in range(count):
        a = random_word(generator, 100, 160)
        exponent = max(1, min(254, ((a >> 23) & 0xFF) + generator.randint(-spread, spread)))
        pairs.append((a, word(generator.getrandbits(1), exponent, generator.getrandbits(23))))
    return pairs


ONE = word(0, 127)
TWO = word(0, 128)
LARGEST = 0x7FFFFFFF
EDGE_PAIRS = [
    (0, 0), (0, ONE), (ONE, 0), (ONE, ONE), (ONE, f32.negate(ONE)),
    (word(0, 127, 0x7FFFFF), word(0, 127, 0x7FFFFF)),
    (word(1, 127, 0x400000), word(0, 127, 0x400000)),
    (LARGEST, ONE), (LARGEST, LARGEST), (LARGEST, f32.negate(LARGEST)),
    (word(0, 1), word(0, 1)), (word(0, 1), word(1, 1, 1)),
    (ONE, word(0, 100)), (ONE, word(1, 100)), (ONE, word(1, 101, 0x7FFFFF)),
    (ONE, word(1, 126, 0x7FFFFF)), (word(0, 127, 1), word(1, 127)),
    (word(0, 200), word(0, 200)), (word(0, 60), word(0, 60)),
]


def test_fmul():
    pairs = EDGE_PAIRS + random_pairs(4000, 127)
    failures = check_fmul(fmul, pairs)
    print(f"fmul: {len(pairs)} cases, {len(failures)} wrong")
    assert not failures

    # saturation and underflow
    assert fmul(word(0, 200), word(1, 200)) == word(1, 255, 0x7FFFFF)
    assert fmul(word(0, 60), word(0, 60)) == 0


def test_fadd():
    pairs = EDGE_PAIRS + random_pairs(4000, 30) + random_pairs(1000, 2)
    failures = check_fadd(fadd, pairs)
    above = sum(1 for a, b in pairs if fadd(a, b) != from_fraction(to_fraction(a) + to_fraction(b)))
    print(f"fadd: {len(pairs)} cases, {above} one unit above truncation, {len(failures)} wrong")
    assert not failures

    # equal magnitudes of opposite sign cancel to the zero word
    assert fadd(word(1, 140, 77), word(0, 140, 77)) == 0
    assert f32.fsub(word(0, 140, 77), word(0, 140, 77)) == 0

    # cancellation normalizes exactly
    assert fadd(word(0, 127, 1), word(1, 127)) == word(0, 104)

    # a shift of 27 or more drops B, so 1 - 2^-30 gives 1 rather than its truncation
    assert fadd(ONE, word(1, 97)) == ONE
    assert from_fraction(1 - Fraction(1, 2 ** 30)) == word(0, 126, 0x7FFFFF)
    assert fadd(ONE, word(0, 100)) == ONE

    # the carry out moves the exponent and saturates at the top
    assert fadd(word(0, 127, 0x7FFFFF), word(0, 127, 0x7FFFFF)) == word(0, 128, 0x7FFFFF)
    assert fadd(LARGEST, LARGEST) == LARGEST


def test_conversions():
    generator = random.Random(5)
    pairs = [(0, 0), (1, 0), (-1, 0), (2 ** 31 - 1, -20), (-2 ** 31, -20), (2 ** 56 - 1, -50), (-(2 ** 23) - 1, 3)]
    pairs += [(generator.randint(-2 ** 57, 2 ** 57), generator.randint(-60, 20)) for _ in range(2000)]
    failures = check_i2f(pairs)
    print(f"i2f: {len(pairs)} cases, {len(failures)} wrong")
    assert not failures

    cases = [(ONE, -24, 32), (word(1, 127, 0x400000), -24, 32), (word(0, 140), -24, 32), (word(1, 140), -24, 32),
             (word(0, 100), -24, 32), (word(0, 127, 0x7FFFFF), 0, 18), (word(1, 127, 0x7FFFFF), 0, 18), (0, -24, 32)]
    cases += [(random_word(generator, 90, 170), generator.randint(-30, 10), generator.choice((18, 32)))
              for _ in range(2000)]
    failures = check_f2i(cases)
    print(f"f2i: {len(cases)} cases, {len(failures)} wrong")
    assert not failures

    # integers convert exactly and round trip
    for value in (1, -1, 5, 1 << 20, -(1 << 23) + 1):
        assert f2i(i2f(value, 0), 0, 32) == value


def test_frecip():
    generator = random.Random(9)
    powers = [word(sign, exponent) for sign in (0, 1) for exponent in range(1, 255)]
    for value in powers:
        assert to_fraction(frecip(value)) == 1 / to_fraction(value) or frecip(value) == 0 and uexp(value) >= 127
    values = powers + [word(0, 127, 0x7FFFFF), word(1, 127, 1), word(0, 254, 0x7FFFFF), word(0, 1, 0x7FFFFF)]
    values += [random_word(generator) for _ in range(3000)]
    failures = check_frecip(frecip, values)
    print(f"frecip: {len(values)} cases, {len(failures)} wrong, powers of two exact")
    assert not failures


def test_uexp_and_sums():
    assert uexp(0) == -1000
    assert uexp(ONE) == 0
    assert uexp(word(1, 100, 5)) == -27

    # partial sums follow j mod 4 and combine as (s0 + s1) + (s2 + s3)
    terms = [i2f(value, 0) for value in range(64)]
    assert to_fraction(f32.sum4(terms)) == sum(range(64))
    big, small = i2f(1, 24), i2f(1, 0)
    assert to_fraction(f32.sum4([big, small, small, small] + [0] * 60)) == 2 ** 24 + 2
    assert to_fraction(f32.sum4([big] + [small] * 63)) == 2 ** 24 + 48
    print("uexp and four-way sums: ok")


# negative checks
def nearest_fmul(a, b):
    exact = to_fraction(a) * to_fraction(b)
    low = from_fraction(exact)
    high = low + 1
    return high if abs(to_fraction(high) - exact) < abs(exact - to_fraction(low)) else low


def test_checks_fail_on_wrong_operations():
    pairs = random_pairs(300, 10)
    fmul_failures = check_fmul(nearest_fmul, pairs)
    fadd_failures = check_fadd(lambda a, b: fadd(a, b) + 1 if fadd(a, b) else 0, pairs)
    frecip_failures = check_frecip(lambda a: frecip(a) ^ 1, [word(0, 127, 5), word(0, 130, 9)])
    print(f"rounding fmul: {len(fmul_failures)} of {len(pairs)} flagged, "
          f"offset fadd: {len(fadd_failures)} flagged, frecip: {len(frecip_failures)} flagged")
    assert fmul_failures and fadd_failures and len(frecip_failures) == 2
