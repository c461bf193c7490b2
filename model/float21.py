"""21-bit float of the reduction and solver: sign, 8-bit exponent (bias 127), 12-bit fraction."""

from fractions import Fraction

FRACTION_BITS = 12
SIGNIFICAND_BITS = 13
BIAS = 127
EXPONENT_MAX = 255
ZERO = 0
LARGEST = (EXPONENT_MAX << FRACTION_BITS) | 0xFFF
MASK = (1 << 21) - 1


def fields(a):
    return (a >> 20) & 1, (a >> FRACTION_BITS) & 0xFF, a & 0xFFF


def is_zero(a):
    return ((a >> FRACTION_BITS) & 0xFF) == 0


def decode(a):
    # value = (-1)^sign * significand * 2^exponent, significand 0 or 4096..8191
    sign, exponent, fraction = fields(a)
    if exponent == 0:
        return 0, 0, 0
    return sign, 4096 + fraction, exponent - BIAS - FRACTION_BITS


def to_fraction(a):
    sign, significand, exponent = decode(a)
    value = Fraction(significand) * (Fraction(2) ** exponent)
    return -value if sign else value


def to_float(a):
    return float(to_fraction(a))


def pack(sign, exponent, fraction):
    return (sign << 20) | (exponent << FRACTION_BITS) | fraction


def round_scaled(sign, magnitude, exponent, sticky=False):
    # Round (magnitude + sticky part) * 2^exponent once to 13 bits, nearest even, then range-check.
    if magnitude == 0:
        return ZERO
    shift = magnitude.bit_length() - SIGNIFICAND_BITS
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or (kept & 1))):
            kept += 1
        if kept == 1 << SIGNIFICAND_BITS:
            kept >>= 1
            shift += 1
    else:
        if sticky:
            raise ValueError("sticky rounding needs guard bits")
        kept = magnitude << -shift
    biased = exponent + shift + FRACTION_BITS + BIAS
    if biased > EXPONENT_MAX:
        return pack(sign, EXPONENT_MAX, 0xFFF)
    if biased < 1:
        return ZERO
    return pack(sign, biased, kept - 4096)


def from_fraction(value):
    value = Fraction(value)
    if value == 0:
        return ZERO
    sign = 1 if value < 0 else 0
    value = abs(value)
    numerator, denominator = value.numerator, value.denominator
    scale = SIGNIFICAND_BITS + 2 - (numerator.bit_length() - denominator.bit_length())
    if scale >= 0:
        quotient, remainder = divmod(numerator << scale, denominator)
    else:
        quotient, remainder = divmod(numerator, denominator << -scale)
    return round_scaled(sign, quotient, -scale, remainder != 0)


def from_float(value):
    return from_fraction(Fraction(value))


def fixed_to_float(total, scale):
    # total * 2^-scale, as the reduction converts an exact lane sum
    sign = 1 if total < 0 else 0
    return round_scaled(sign, abs(total), -scale)


def add(a, b):
    sign_a, mag_a, exp_a = decode(a)
    sign_b, mag_b, exp_b = decode(b)
    if mag_a == 0:
        return round_scaled(sign_b, mag_b, exp_b)
    if mag_b == 0:
        return round_scaled(sign_a, mag_a, exp_a)
    low = min(exp_a, exp_b)
    total = (-1) ** sign_a * (mag_a << (exp_a - low)) + (-1) ** sign_b * (mag_b << (exp_b - low))
    return round_scaled(1 if total < 0 else 0, abs(total), low)


def neg(a):
    if is_zero(a):
        return a
    return a ^ (1 << 20)


def sub(a, b):
    return add(a, neg(b))


def mul(a, b):
    sign_a, mag_a, exp_a = decode(a)
    sign_b, mag_b, exp_b = decode(b)
    return round_scaled(sign_a ^ sign_b, mag_a * mag_b, exp_a + exp_b)


def recip(a):
    sign, magnitude, exponent = decode(a)
    if magnitude == 0:
        return LARGEST
    quotient, remainder = divmod(1 << 28, magnitude)
    return round_scaled(sign, quotient, -28 - exponent, remainder != 0)


def mul2k(a, k):
    sign, magnitude, exponent = decode(a)
    return round_scaled(sign, magnitude, exponent + k)


def compare(a, b):
    left, right = to_fraction(a), to_fraction(b)
    return (left > right) - (left < right)


def lt(a, b):
    return compare(a, b) < 0


def le(a, b):
    return compare(a, b) <= 0


def hex21(a):
    return "21'h%06X" % a


# Complex pairs (re, im)

def cadd(a, b):
    return add(a[0], b[0]), add(a[1], b[1])


def csub(a, b):
    return sub(a[0], b[0]), sub(a[1], b[1])


def cmul(a, b):
    return sub(mul(a[0], b[0]), mul(a[1], b[1])), add(mul(a[0], b[1]), mul(a[1], b[0]))


def conj(a):
    return a[0], neg(a[1])


def norm(a):
    return add(mul(a[0], a[0]), mul(a[1], a[1]))


def cscale(r, a):
    return mul(r, a[0]), mul(r, a[1])


CZERO = (ZERO, ZERO)
