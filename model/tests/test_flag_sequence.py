import numpy as np

from model import angle, detection, float21, gen_cases, reference, scene, solver


def flagged_case_result():
    case = gen_cases.order_case()
    bins, _ = gen_cases.flagged_second_order()
    for result, registers in gen_cases.expected(case):
        if result.detection.bins == bins:
            return result, registers
    raise AssertionError("the order case has no detection on bins %s" % bins)


def amplitude_solve(registers, det, angles):
    order = len(angles)
    context = detection.Context(registers, det, angles, None)
    products = context.run("ITER", order, detection.iteration_schedule(order))
    bx, gram = detection.gather(order, products, False)
    return solver.solve_amplitudes(order, bx, gram)


def test_order_2_is_flagged_after_an_update_and_order_3_is_valid():
    result, registers = flagged_case_result()
    bins = result.detection.bins
    first, second, third = result.orders

    assert not first.flagged and first.iterations >= 1
    assert first.angles != first.start

    # order 2 moves once, then fails the pivot test at the angles it reached
    assert second.start == first.angles + [angle.bin_to_u(bins[1])]
    assert second.flagged and second.iterations == 1
    assert second.angles != second.start
    assert not amplitude_solve(registers, result.detection, second.start).flagged
    assert amplitude_solve(registers, result.detection, second.angles).flagged

    # order 3 starts from order 2's start angles and is tested against order 1
    assert third.start == second.start + [angle.bin_to_u(bins[2])]
    assert not third.flagged and third.iterations >= 1
    beats_order_1 = float21.lt(third.residual, float21.mul(registers.order_ratio, first.residual))
    assert beats_order_1
    assert result.kept == 3

    head, residuals = result.beats()[:2]
    assert (head >> 26) & 0x7 == 0b010
    assert (head >> 30) & 0x3 == 3
    assert (head >> 15) & 0x7 == 1
    assert (residuals >> 21) & float21.MASK == 0
    assert residuals >> 42 == third.residual


def test_order_3_from_the_reached_angles_would_be_flagged():
    result, registers = flagged_case_result()
    second = result.orders[1]
    start = second.angles + [angle.bin_to_u(result.detection.bins[2])]
    outcome = detection.run_order(registers, result.detection, 3, start)
    assert outcome.flagged and outcome.iterations == 0


def test_first_step_of_order_2_closes_the_pair_in_double_precision():
    result, registers = flagged_case_result()
    samples = result.detection.samples_i + 1j * result.detection.samples_q
    u = np.array(result.orders[1].start, dtype=float) / 2048
    columns = [reference.element_and_derivative(registers.cal, value) for value in u]
    a = np.stack([column[0] for column in columns], axis=1)
    d = np.stack([column[1] for column in columns], axis=1)
    u = u + np.clip(reference.step(a, d, samples), -1.0, 1.0)

    a = np.stack([reference.element_and_derivative(registers.cal, value)[0] for value in u], axis=1)
    gram = a.conj().T @ a
    pivot = gram[1, 1].real - abs(gram[0, 1]) ** 2 / gram[0, 0].real
    assert pivot <= gram[1, 1].real / 256


def test_sequence_does_not_rest_on_one_noise_draw():
    result, registers = flagged_case_result()
    bins, targets = gen_cases.flagged_second_order()
    for seed in range(10):
        samples = scene.snapshot(registers.cal, targets, 30, seed)
        outcome = detection.run_detection(registers, detection.Detection(1, 1, 3, bins, *samples))
        first, second, third = outcome.orders
        assert not first.flagged and second.flagged and second.iterations >= 1 and not third.flagged, seed
