import random
from fractions import Fraction

import pytest

from model import float21 as f

TOP = Fraction(8191, 4096) * Fraction(2) ** 128
BOTTOM = Fraction(2) ** -126


def oracle(value):
    # Nearest float21 by search over exponents, ties to even, then saturate or flush
    if value == 0:
        return Fraction(0)
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    unit = Fraction(2) ** (exponent - 12)
    low = (magnitude // unit) * unit
    high = low + unit
    if magnitude - low < high - magnitude:
        rounded = low
    elif magnitude - low > high - magnitude:
        rounded = high
    else:
        rounded = low if (low / unit) % 2 == 0 else high
    if rounded > TOP:
        rounded = TOP
    if rounded < BOTTOM:
        return Fraction(0)
    return rounded if value > 0 else -rounded


def random_value(rng, low=-40, high=40):
    sign = rng.getrandbits(1)
    exponent = rng.randint(low, high) + 127
    return f.pack(sign, exponent, rng.getrandbits(12))


def check(result, exact):
    assert f.to_fraction(result) == oracle(exact)
    if f.is_zero(result):
        assert result == f.ZERO


@pytest.mark.parametrize("seed", range(4))
def test_add_sub_mul_recip_rounding(seed):
    rng = random.Random(seed)
    for _ in range(1500):
        a = random_value(rng)
        if rng.random() < 0.7:
            b = random_value(rng)
        else:
            # near exponents, where add and sub cancel
            b = f.pack(rng.getrandbits(1), f.fields(a)[1] + rng.randint(-14, 14), rng.getrandbits(12))
        fa, fb = f.to_fraction(a), f.to_fraction(b)
        check(f.add(a, b), fa + fb)
        check(f.sub(a, b), fa - fb)
        check(f.mul(a, b), fa * fb)
        check(f.recip(a), 1 / fa)


def test_cancellation_gives_positive_zero():
    a = f.from_float(1.5)
    assert f.sub(a, a) == f.ZERO
    assert f.add(a, f.neg(a)) == f.ZERO


def test_ties_round_to_even():
    one = f.from_float(1.0)
    half_unit = f.from_fraction(Fraction(1, 8192))
    assert f.to_fraction(f.add(one, half_unit)) == 1
    three_halves = f.add(f.from_fraction(1 + Fraction(1, 4096)), half_unit)
    assert f.to_fraction(three_halves) == 1 + Fraction(2, 4096)


def test_saturation_and_flush():
    largest = f.LARGEST
    assert f.to_fraction(largest) == TOP
    assert f.mul(largest, f.from_float(2.0)) == largest
    assert f.mul(f.neg(largest), f.from_float(2.0)) == f.neg(largest)
    assert f.add(largest, largest) == largest
    assert f.mul2k(f.from_float(1.0), 200) == largest
    # rounds up past the top exponent, then saturates
    just_below = f.pack(0, 255, 0xFFF)
    assert f.add(just_below, f.mul2k(just_below, -13)) == largest

    smallest = f.pack(0, 1, 0)
    assert f.to_fraction(smallest) == BOTTOM
    assert f.mul(smallest, f.from_float(0.5)) == f.ZERO
    assert f.mul(f.neg(smallest), f.from_float(0.5)) == f.ZERO
    assert f.mul2k(smallest, -1) == f.ZERO
    # rounds up to the smallest normal before the range check, so it survives
    left = f.from_fraction(Fraction(8190, 4096) * Fraction(2) ** -64)
    right = f.from_fraction(Fraction(4097, 4096) * Fraction(2) ** -63)
    assert f.to_fraction(left) * f.to_fraction(right) < BOTTOM
    assert f.mul(left, right) == smallest
    assert f.sub(f.pack(0, 1, 1), smallest) == f.ZERO
    assert f.recip(f.ZERO) == largest
    assert f.recip(largest) == f.ZERO


def test_zero_encodings_and_compare():
    odd_zero = f.pack(1, 0, 0x123)
    assert f.to_fraction(odd_zero) == 0
    assert f.add(odd_zero, f.from_float(3.0)) == f.from_float(3.0)
    assert f.mul(odd_zero, f.from_float(3.0)) == f.ZERO
    assert f.neg(f.ZERO) == f.ZERO
    assert f.compare(f.from_float(-1.0), f.from_float(0.5)) < 0
    assert f.compare(odd_zero, f.ZERO) == 0
    assert f.lt(f.from_float(2.0), f.from_float(2.5))


def test_fixed_to_float():
    rng = random.Random(7)
    for _ in range(2000):
        total = rng.randint(-(1 << 42), (1 << 42) - 1)
        scale = rng.choice([0, 9, 14, 18, 23, 28])
        check(f.fixed_to_float(total, scale), Fraction(total, 1 << scale))
    assert f.fixed_to_float(0, 14) == f.ZERO


def test_reset_ratio_encoding():
    assert f.from_float(0.5) == 0x07E000
    assert f.hex21(f.from_float(0.4)) == "21'h07D99A"
