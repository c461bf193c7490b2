import random
import re

import numpy as np

from model import detection, float21, gen_solver_program, solver
from model.gen_solver_program import ADD, END, FLAG, MUL, RECEIVE_IM, RECEIVE_RE, RECIP

ROM = gen_solver_program.ROOT / "rtl" / "solver_program.sv"
PIVOT_SCALE = 0x077000
CHANNELS = 32


def read_rom(path):
    text = path.read_text()
    starts = re.findall(r"4'b([01]{4}): start_address = 10'd(\d+);", text)
    words = {int(address): int(word, 16) for address, word in re.findall(r"10'd(\d+): word = 27'h([0-9A-F]+);", text)}
    return {int(code, 2): int(address) for code, address in starts}, words


def run_program(starts, words, phase, order, products):
    """Executes one phase program in issue order and returns (flagged, six outputs)."""
    registers = {}
    outputs = [float21.ZERO] * 6
    flagged = False
    pending = list(products)
    address = starts[gen_solver_program.PHASE_CODES[phase] * 4 + order]

    def read(source, negate):
        if source == gen_solver_program.REG_SCALE:
            value = PIVOT_SCALE
        elif source >= gen_solver_program.REGISTERS:
            value = float21.ZERO
        else:
            value = registers[source]
        return value ^ (negate << 20)

    while True:
        word = words.get(address, END << 24)
        address += 1
        op = word >> 24
        flag_result = (word >> 23) & 1
        destination = (word >> 16) & 0x7F
        a = read((word >> 8) & 0x7F, (word >> 15) & 1) if op in (ADD, MUL, RECIP, FLAG) else None
        b = read(word & 0x7F, (word >> 7) & 1) if op in (ADD, MUL, FLAG) else None

        if op == END:
            break
        if op == FLAG:
            flagged |= float21.le(a, b)
            continue
        if op == RECEIVE_RE:
            value = pending[0][0]
        elif op == RECEIVE_IM:
            value = pending.pop(0)[1]
        elif op == ADD:
            value = float21.add(a, b)
        elif op == MUL:
            value = float21.mul(a, b)
        elif op == RECIP:
            value = float21.recip(a)
        else:
            continue

        if flag_result and op in (ADD, MUL) and (float21.is_zero(value) or value >> 20):
            flagged = True
        if destination < gen_solver_program.REGISTERS:
            registers[destination] = value
        elif destination < gen_solver_program.REG_OUTPUT + 6:
            outputs[destination - gen_solver_program.REG_OUTPUT] = value

    assert not pending, "program ended with products left"
    if flagged:
        outputs = [float21.ZERO] * 6
    return flagged, outputs


def model_outputs(phase, order, products):
    outputs = [float21.ZERO] * 6
    if phase == "RESID":
        outputs[0] = products[("RR", 0, 0)][0]
        return False, outputs, None
    bx, gram = detection.gather(order, products, False)
    amplitude = solver.solve_amplitudes(order, bx, gram)
    if amplitude.flagged:
        return True, outputs, "pivot"
    if phase == "EVAL":
        outputs[:2 * order] = [part for value in amplitude.amplitudes for part in value]
        return False, outputs, None
    _, _, da, dx, dd = detection.gather(order, products, True)
    curvature, gradient = solver.curvature_gradient(amplitude, da, dx, dd)
    flagged, steps = solver.angle_step(order, curvature, gradient)
    if flagged:
        return True, outputs, "step"
    outputs[:order] = steps
    return False, outputs, None


def complex_value(z):
    return float21.from_float(float(z.real)), float21.from_float(float(z.imag))


def random_float21(rng):
    if rng.random() < 0.1:
        return float21.ZERO
    return float21.pack(rng.getrandbits(1), rng.randint(1, 255), rng.getrandbits(12))


def random_phase(rng, phase, order):
    """Products of one phase from synthetic steering vectors, or raw random values."""
    schedule = gen_solver_program.product_schedule(phase, order)
    if rng.random() < 0.15:
        return schedule, {key: (random_float21(rng), random_float21(rng)) for key in schedule}

    vectors = np.random.default_rng(rng.getrandbits(32))
    index = np.arange(CHANNELS) - (CHANNELS - 1) / 2
    spread = rng.choice([0.0, 0.02, 0.3, 1.0])
    angles = np.sort(vectors.uniform(-1, 1, order)) * spread
    a = np.exp(1j * np.pi * np.outer(index, np.sin(angles))) * (1 + 0.1 * vectors.standard_normal((CHANNELS, order)))
    d = 0.05j * np.pi * index[:, None] * np.cos(angles) * a + 0.01 * vectors.standard_normal((CHANNELS, order))
    amplitudes = vectors.standard_normal(order) + 1j * vectors.standard_normal(order)
    amplitudes *= 10 ** vectors.uniform(-2, 2, order)
    noise = 10 ** vectors.uniform(-3, 0)
    x = a @ amplitudes + noise * (vectors.standard_normal(CHANNELS) + 1j * vectors.standard_normal(CHANNELS))
    a *= 2.0 ** rng.randint(-30, 30)
    d *= 2.0 ** rng.randint(-10, 10)

    vector = {"A": a, "D": d}
    products = {}
    for kind, j, k in schedule:
        if kind == "RR":
            value = np.vdot(x, x)
        elif kind.endswith("X"):
            value = np.vdot(vector[kind[0]][:, k], x)
        else:
            value = np.vdot(vector[kind[0]][:, j], vector[kind[1]][:, k])
        if rng.random() < 0.02:
            value = 0
        products[(kind, j, k)] = complex_value(value)
    return schedule, products


def test_rom_file_matches_generator(tmp_path):
    path = tmp_path / "solver_program.sv"
    gen_solver_program.main(path)
    assert path.read_bytes() == ROM.read_bytes()


def test_program_matches_model():
    starts, words = read_rom(ROM)
    rng = random.Random(20250611)
    kinds = [(phase, order) for phase in ("ITER", "EVAL", "RESID") for order in (1, 2, 3)]
    seen = {}
    for case in range(270):
        phase, order = kinds[case % len(kinds)]
        schedule, products = random_phase(rng, phase, order)
        expected_flag, expected, reason = model_outputs(phase, order, products)
        flagged, outputs = run_program(starts, words, phase, order, [products[key] for key in schedule])
        assert (flagged, outputs) == (expected_flag, expected), (case, phase, order)
        seen[(phase, reason)] = seen.get((phase, reason), 0) + 1

    # every flag source is exercised, and most solves are not flagged
    for key in (("ITER", "pivot"), ("ITER", "step"), ("EVAL", "pivot")):
        assert seen.get(key, 0) >= 3, seen
    for phase in ("ITER", "EVAL"):
        assert seen.get((phase, None), 0) >= 45, seen
