import math

import numpy as np
import pytest

from model import detection, float21, reference, scene


def registers(table, tol=16, cap=4, ratio=0.5):
    state = detection.Registers()
    state.cal = table
    state.step_tol = tol
    state.iter_cap_field = cap
    state.order_ratio = float21.from_float(ratio)
    return state


def bin_degrees(value):
    return math.degrees(math.asin(value / 128))


@pytest.mark.parametrize("theta", [-55.3, -31.2, 0.4, 17.8, 44.1, 58.7])
def test_single_target_converges(theta):
    table = scene.realistic_table(11)
    samples = scene.snapshot(table, [(theta, 4000 * np.exp(1j * theta))], noise=30, seed=2)
    coarse = scene.coarse_bin(theta)
    result = detection.run_detection(registers(table), detection.Detection(1, 1, 1, [coarse, 0, 0], *samples))
    order = result.orders[0]
    assert result.kept == 1 and not order.flagged
    assert abs(scene.grid_degrees(order.angles[0]) - theta) < 0.01
    re, im = (float21.to_float(part) for part in order.amplitudes[0])
    assert abs(complex(re, im) - 4000 * np.exp(1j * theta)) < 40

    u, s, residual, iterations = reference.fit_order(table, samples[0] + 1j * samples[1],
                                                     [reference.bin_start(coarse)])
    assert abs(u[0] * 3.75 - 60 - theta) < 0.005


def close_pair():
    table = scene.flat_table()
    thetas = [bin_degrees(10.3), bin_degrees(11.3)]
    samples = scene.snapshot(table, [(thetas[0], 5000), (thetas[1], 5000j)])
    truth = np.array([scene.u_of_degrees(theta) / 2048 for theta in thetas])
    return table, samples, truth


def test_close_targets_converge_with_projected_curvature():
    table, samples, truth = close_pair()
    state = registers(table, tol=0)
    result = detection.run_detection(state, detection.Detection(1, 1, 2, [10, 11, 0], *samples))
    order = result.orders[1]
    assert order.iterations == 4 and not order.flagged
    assert np.max(np.abs(np.array(order.angles) / 2048 - truth)) < 2e-3
    kept, orders = reference.fit_detection(table, samples[0] + 1j * samples[1], [10, 11], tolerance=0)
    assert np.max(np.abs(orders[1][0] - truth)) < 1e-4


def test_plain_curvature_leaves_close_targets_unconverged():
    # Demonstrates why H carries the projection: without it four iterations are not enough
    table, samples, truth = close_pair()
    state = registers(table, tol=0)
    result = detection.run_detection(state, detection.Detection(1, 1, 2, [10, 11, 0], *samples),
                                     plain_curvature=True)
    assert np.max(np.abs(np.array(result.orders[1].angles) / 2048 - truth)) > 0.02
    kept, orders = reference.fit_detection(table, samples[0] + 1j * samples[1], [10, 11], tolerance=0, plain=True)
    assert np.max(np.abs(orders[1][0] - truth)) > 0.02


def equal_targets():
    table = scene.realistic_table(12)
    targets = [(bin_degrees(-50.2), 3000), (bin_degrees(0.3), 3000j), (bin_degrees(50.1), -3000)]
    return table, scene.snapshot(table, targets, noise=30, seed=4)


def test_order_test_keeps_three_after_rejected_two():
    table, samples = equal_targets()
    state = registers(table, ratio=0.4)
    result = detection.run_detection(state, detection.Detection(1, 1, 3, [-50, 0, 50], *samples))
    r1, r2, r3 = (float21.to_float(order.residual) for order in result.orders)
    assert r2 >= 0.4 * r1
    assert r3 < 0.4 * r1
    assert result.kept == 3
    kept, orders = reference.fit_detection(table, samples[0] + 1j * samples[1], [-50, 0, 50], ratio=0.4)
    assert kept == 3


def test_worst_case_pass_count():
    table, samples = equal_targets()
    result = detection.run_detection(registers(table, tol=0), detection.Detection(1, 1, 3, [-50, 0, 50], *samples))
    assert [order.passes for order in result.orders] == [24, 64, 121]
    assert result.passes == 209


def test_flagged_order_hands_on_its_start_angles():
    table = scene.realistic_table(13)
    # bins -128 and -127 both start at the grid edge, so order 2 has two coincident targets
    samples = scene.snapshot(table, [(-64.0, 4000), (bin_degrees(-40.3), 3000)], noise=30, seed=5)
    result = detection.run_detection(registers(table), detection.Detection(1, 1, 3, [-128, -127, -40], *samples))
    first, second, third = result.orders
    assert first.angles == [0]
    assert second.flagged and second.iterations == 0
    assert third.start == second.start + [detection.angle.bin_to_u(-40)]
    assert result.kept in (1, 3)


def test_zero_snapshot_flags_every_order():
    table = scene.realistic_table(13)
    zero = np.zeros(192, dtype=np.int64)
    result = detection.run_detection(registers(table), detection.Detection(1, 1, 3, [10, -10, 50], zero, zero))
    assert result.kept == 0
    assert all(order.flagged for order in result.orders)
    assert result.beats()[1:] == [0, 0, 0, 0]
