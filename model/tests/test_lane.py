import math

import numpy as np

from model import angle, lane, reference, scene


def test_cossin18_accuracy():
    phase = np.arange(0, 1 << 18, 37)
    c, s = lane.cossin18(phase)
    turns = phase / 2 ** 18
    # truncation in 16 iterations costs up to about 3 LSB
    assert np.max(np.abs(c - np.cos(2 * math.pi * turns) * 2 ** 14)) <= 3.5
    assert np.max(np.abs(s - np.sin(2 * math.pi * turns) * 2 ** 14)) <= 3.5


def test_formation_against_double_precision():
    table = scene.realistic_table(3)
    for u in (700, 20000, 32768, 47001, 64900):
        sin_value, cos_value = angle.theta_params(u)
        formed = lane.form(table, u, sin_value, cos_value)
        # compare at the angle that S encodes, so the check sees only the lane's own rounding
        theta = math.asin(sin_value / 2 ** 16)
        u_exact = (math.degrees(theta) + 60) / 3.75
        u_exact = min(max(u_exact, u // 2048), u // 2048 + 2047 / 2048)
        element, derivative = reference.element_and_derivative(table, u_exact)
        e = (formed.e_i + 1j * formed.e_q) / 2 ** 14
        d = (formed.d_i + 1j * formed.d_q) / 2 ** 9
        assert np.max(np.abs(e - element)) < 2e-3
        assert np.max(np.abs(d - derivative)) < 0.05


def test_lane_sums_partition_and_width():
    rng = np.random.default_rng(1)
    full = [rng.choice([-32768, 32767], size=192) for _ in range(4)]
    re_lanes, im_lanes = lane.lane_sums(*full)
    re = full[0] * full[2] + full[1] * full[3]
    assert sum(re_lanes) == int(re.sum())
    assert all(abs(value) < 1 << 39 for value in re_lanes + im_lanes)


def test_residual_update_with_zero_amplitude_keeps_base():
    table = scene.realistic_table(3)
    formed = lane.form(table, 30000, *angle.theta_params(30000))
    base_i = np.arange(192, dtype=np.int64) - 96
    base_q = -base_i
    r_i, r_q = lane.residual_update(base_i, base_q, formed, (0, 0, 63))
    assert np.array_equal(r_i, base_i) and np.array_equal(r_q, base_q)


def test_residual_update_removes_target():
    table = scene.realistic_table(3)
    u = 41000
    formed = lane.form(table, u, *angle.theta_params(u))
    x_i = (3000 * formed.e_i) >> 14
    x_q = (3000 * formed.e_q) >> 14
    from model import float21
    amplitude = angle.lane_amplitude((float21.from_float(3000.0), float21.ZERO))
    r_i, r_q = lane.residual_update(x_i, x_q, formed, amplitude)
    assert np.max(np.abs(r_i)) <= 2 and np.max(np.abs(r_q)) <= 2
