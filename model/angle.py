"""Angle update: theta CORDIC, step conversion, clamp, lane amplitudes and the coarse bin table."""

import math

from . import float21

ANGLE_ATAN = [round(math.atan(2.0 ** -i) * (48 / math.pi) * 2 ** 19) for i in range(20)]
ANGLE_GAIN = 2547011
CENTER = 32768
U_MAX = 65535
STEP_LIMIT = 2048
SIN_60 = math.sin(math.radians(60))


def theta_params(u):
    # u in 2^-11 grid units; returns S = sin * 2^16 (17-bit signed), C = pi^2/96 * cos * 2^16
    z = (u - CENTER) << 8
    x = ANGLE_GAIN
    y = 0
    for i in range(20):
        direction = 1 if z >= 0 else -1
        x, y, z = x - direction * (y >> i), y + direction * (x >> i), z - direction * ANGLE_ATAN[i]
    return (y + (1 << 5)) >> 6, (x * 6738 + (1 << 21)) >> 22


def round_half_even(value):
    # value is a Fraction
    floor = value.numerator // value.denominator
    rest = value - floor
    if rest > float21.Fraction(1, 2) or (rest == float21.Fraction(1, 2) and floor & 1):
        floor += 1
    return floor


def step_to_fixed(du):
    step = round_half_even(float21.to_fraction(du) * 2048)
    return max(-STEP_LIMIT, min(STEP_LIMIT, step))


def apply_step(u, step):
    return max(0, min(U_MAX, u + step))


def bin_to_u(coarse_bin):
    # coarse_bin: signed 8-bit of a 256-point FFT, sin(theta) = bin / 128
    ratio = coarse_bin / 128
    if ratio > SIN_60:
        return U_MAX
    if ratio < -SIN_60:
        return 0
    value = (math.degrees(math.asin(ratio)) + 60) / 3.75 * 2048
    return max(0, min(U_MAX, round(value)))


def lane_amplitude(amplitude):
    # float21 (re, im) to the lanes' 14-bit significands and right shift
    parts = [float21.decode(part) for part in amplitude]
    exponents = [exponent + 12 for sign, magnitude, exponent in parts if magnitude]
    if not exponents:
        return 0, 0, 63
    top = max(exponents)
    significands = []
    for sign, magnitude, exponent in parts:
        if magnitude == 0:
            significands.append(0)
            continue
        signed = -magnitude if sign else magnitude
        significands.append(signed >> (top - (exponent + 12)))
    shift = 14 - (top - 12)
    # An amplitude of 2^27 or more cannot come from a 16-bit snapshot, so we saturate it
    # at the largest significand (shift 0) and keep the sign of each part.
    if shift < 0:
        shift = 0
        significands = [8191 if value > 0 else -8191 if value < 0 else 0 for value in significands]
    shift = min(shift, 63)
    return significands[0], significands[1], shift
