# F32 arithmetic of the scalar unit

from fractions import Fraction

HIDDEN = 1 << 23
MAGNITUDE = 0x7FFFFFFF
ZERO = 0
ONE = 127 << 23
ZERO_EXPONENT = -1000


def fields(word):
    return word >> 31, (word >> 23) & 0xFF, (word & 0x7FFFFF) | HIDDEN


def is_zero(word):
    return (word >> 23) & 0xFF == 0


def pack(sign, mantissa, exponent):
    if exponent <= 0:
        return ZERO
    if exponent >= 256:
        return (sign << 31) | MAGNITUDE
    assert HIDDEN <= mantissa < 2 * HIDDEN
    return (sign << 31) | (exponent << 23) | (mantissa - HIDDEN)


def negate(word):
    if is_zero(word):
        return ZERO
    return word ^ (1 << 31)


def fmul(a, b):
    if is_zero(a) or is_zero(b):
        return ZERO
    sign_a, exp_a, mant_a = fields(a)
    sign_b, exp_b, mant_b = fields(b)
    product = mant_a * mant_b
    if product >= 1 << 47:
        return pack(sign_a ^ sign_b, product >> 24, exp_a + exp_b - 126)
    return pack(sign_a ^ sign_b, product >> 23, exp_a + exp_b - 127)


def fadd(a, b):
    if is_zero(a):
        return b
    if is_zero(b):
        return a

    # order by magnitude, a wins a tie
    if (b & MAGNITUDE) > (a & MAGNITUDE):
        a, b = b, a
    sign_a, exp_a, mant_a = fields(a)
    sign_b, exp_b, mant_b = fields(b)
    shift = exp_a - exp_b
    wide_a = mant_a << 3
    wide_b = 0 if shift >= 27 else (mant_b << 3) >> shift

    total = wide_a + wide_b if sign_a == sign_b else wide_a - wide_b
    if total == 0:
        return ZERO
    if total >= 1 << 27:
        return pack(sign_a, total >> 4, exp_a + 1)

    # normalize after cancellation
    lead = 26 - (total.bit_length() - 1)
    return pack(sign_a, (total << lead) >> 3, exp_a - lead)


def fsub(a, b):
    return fadd(a, negate(b))


def i2f(value, scale):
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    lead = magnitude.bit_length() - 1
    if lead >= 23:
        mantissa = magnitude >> (lead - 23)
    else:
        mantissa = magnitude << (23 - lead)
    return pack(sign, mantissa, lead + scale + 127)


def f2i(a, scale, width):
    if is_zero(a):
        return 0
    sign, exponent, mantissa = fields(a)
    shift = exponent - 150 - scale
    magnitude = mantissa << shift if shift >= 0 else mantissa >> -shift
    magnitude = min(magnitude, (1 << (width - 1)) - 1)
    return -magnitude if sign else magnitude


def frecip(a):
    if is_zero(a):
        raise ZeroDivisionError("frecip of zero")
    sign, exponent, mantissa = fields(a)
    quotient = (1 << 47) // mantissa
    if quotient < 1 << 24:
        return pack(sign, quotient, 253 - exponent)
    return pack(sign, HIDDEN, 254 - exponent)


def uexp(a):
    if is_zero(a):
        return ZERO_EXPONENT
    return ((a >> 23) & 0xFF) - 127


# sums of 64 terms
def sum4(terms):
    partial = [ZERO] * 4
    for index, term in enumerate(terms):
        partial[index % 4] = fadd(partial[index % 4], term)
    return fadd(fadd(partial[0], partial[1]), fadd(partial[2], partial[3]))


def energy(re, im):
    return fadd(fmul(re, re), fmul(im, im))


def real_product(a_re, a_im, b_re, b_im):
    return fadd(fmul(a_re, b_re), fmul(a_im, b_im))


# exact values, for checks and reports
def to_fraction(word):
    if is_zero(word):
        return Fraction(0)
    sign, exponent, mantissa = fields(word)
    value = Fraction(mantissa) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def to_float(word):
    return float(to_fraction(word))


def from_fraction(value):
    """Truncate an exact value towards zero into F32, with the format's limits."""
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    magnitude = abs(Fraction(value))
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    mantissa = int(magnitude / Fraction(2) ** (exponent - 23))
    return pack(sign, mantissa, exponent + 127)


def from_float(value):
    return from_fraction(Fraction(value))
