"""Lane fixed point: element and derivative formation, products and residual update."""

import math

import numpy as np

from . import float21

CHANNELS = 192
LANES = 6
LANE_CHANNELS = CHANNELS // LANES
ACCUMULATOR_BITS = 40

CHANNEL = np.arange(CHANNELS, dtype=np.int64)
OFFSET = 2 * CHANNEL - 191

PHASE_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20) for i in range(16)]
PHASE_GAIN = 39797

SCALE = {"AX": 14, "AA": 28, "DA": 23, "DX": 9, "DD": 18, "RR": 0}


def sat16(value):
    return np.clip(value, -32768, 32767)


def signed16(word):
    word = np.asarray(word, dtype=np.int64) & 0xFFFF
    return word - ((word >> 15) << 16)


def unpack_cal_word(word):
    # {g1.Q, g1.I, g0.Q, g0.I}
    return tuple(int(signed16((word >> (16 * field)) & 0xFFFF)) for field in range(4))


def pack_cal_word(g0_i, g0_q, g1_i, g1_q):
    return sum((value & 0xFFFF) << (16 * field) for field, value in enumerate((g0_i, g0_q, g1_i, g1_q)))


def cossin18(phase):
    # Phase in turns * 2^18; result Q1.14 cos and sin
    phase = np.asarray(phase, dtype=np.int64) & 0x3FFFF
    quadrant = phase >> 16
    z = (phase & 0xFFFF) << 2
    x = np.full(phase.shape, PHASE_GAIN, dtype=np.int64)
    y = np.zeros(phase.shape, dtype=np.int64)
    for i in range(16):
        direction = np.where(z >= 0, 1, -1)
        x, y, z = x - direction * (y >> i), y + direction * (x >> i), z - direction * PHASE_ATAN[i]
    assert np.all(np.abs(x) < 1 << 18) and np.all(np.abs(y) < 1 << 18)
    cos_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y)
    sin_q = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x)
    return sat16((cos_q + 2) >> 2), sat16((sin_q + 2) >> 2)


class Formation:
    """Element e (Q1.14) and derivative d (Q6.9) of one target on all 192 channels."""

    def __init__(self, e_i, e_q, d_i, d_q):
        self.e_i, self.e_q, self.d_i, self.d_q = e_i, e_q, d_i, d_q


def form(cal, u, sin_value, cos_value):
    # cal: int array [192, 32, 4] of g0.I, g0.Q, g1.I, g1.Q
    interval = u >> 11
    fraction = u & 0x7FF
    g0_i = cal[:, interval, 0]
    g0_q = cal[:, interval, 1]
    delta_i = cal[:, interval, 2] - g0_i
    delta_q = cal[:, interval, 3] - g0_q
    g_i = g0_i + ((fraction * delta_i) >> 11)
    g_q = g0_q + ((fraction * delta_q) >> 11)

    phase = (OFFSET * sin_value) & 0x3FFFF
    c, s = cossin18(phase)

    e_i = sat16((g_i * c - g_q * s) >> 14)
    e_q = sat16((g_i * s + g_q * c) >> 14)
    rd_i = delta_i * c - delta_q * s
    rd_q = delta_i * s + delta_q * c
    kappa = OFFSET * cos_value
    d_i = sat16((4 * rd_i - kappa * e_q) >> 21)
    d_q = sat16((4 * rd_q + kappa * e_i) >> 21)
    return Formation(e_i, e_q, d_i, d_q)


def lane_sums(a_i, a_q, b_i, b_q):
    # conj(A) * B summed over each lane's 32 channels (n = 6m + lane)
    re = a_i * b_i + a_q * b_q
    im = a_i * b_q - a_q * b_i
    re_lanes = [int(re[lane::LANES].sum()) for lane in range(LANES)]
    im_lanes = [int(im[lane::LANES].sum()) for lane in range(LANES)]
    for value in re_lanes + im_lanes:
        assert -(1 << (ACCUMULATOR_BITS - 1)) <= value < 1 << (ACCUMULATOR_BITS - 1)
    return re_lanes, im_lanes


def product(a_i, a_q, b_i, b_q, scale):
    re_lanes, im_lanes = lane_sums(a_i, a_q, b_i, b_q)
    return float21.fixed_to_float(sum(re_lanes), scale), float21.fixed_to_float(sum(im_lanes), scale)


def residual_update(base_i, base_q, formation, amplitude):
    # r = sat16(base - (m * e) >>> sh), amplitude = (mr, mi, sh)
    mr, mi, shift = amplitude
    t_i = mr * formation.e_i - mi * formation.e_q
    t_q = mr * formation.e_q + mi * formation.e_i
    return sat16(base_i - (t_i >> shift)), sat16(base_q - (t_q >> shift))
