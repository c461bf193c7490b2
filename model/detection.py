"""Whole-detection behaviour: orders, phases, stop rule, order test and result beats."""

from dataclasses import dataclass, field

import numpy as np

from . import angle, float21, lane, solver

REG_STEP_TOL = 0x2000
REG_ITER_CAP = 0x2001
REG_ORDER_RATIO = 0x2002
CAL_WORDS = lane.CHANNELS * 32

RESULT_TYPE = 0xA0


def pair_order(order):
    return [(j, k) for k in range(order) for j in range(k + 1)]


def iteration_schedule(order):
    passes = [("AX", k, k) for k in range(order)]
    passes += [("AA", j, k) for j, k in pair_order(order)]
    passes += [("DA", j, k) for j in range(order) for k in range(order)]
    passes += [("DX", k, k) for k in range(order)]
    passes += [("DD", j, k) for j, k in pair_order(order)]
    return passes


def eval_schedule(order):
    return [("AX", k, k) for k in range(order)] + [("AA", j, k) for j, k in pair_order(order)]


def residual_schedule(order):
    return [("RES", k, k) for k in range(order)] + [("RR", 0, 0)]


class Registers:
    """Configuration state as seen by the detections that follow the writes."""

    def __init__(self):
        self.cal = np.zeros((lane.CHANNELS, 32, 4), dtype=np.int64)
        self.cal_written = np.zeros((lane.CHANNELS, 32), dtype=bool)
        self.step_tol = 16
        self.iter_cap_field = 4
        self.order_ratio = 0x07E000

    def copy(self):
        other = Registers()
        other.cal = self.cal.copy()
        other.cal_written = self.cal_written.copy()
        other.step_tol = self.step_tol
        other.iter_cap_field = self.iter_cap_field
        other.order_ratio = self.order_ratio
        return other

    @property
    def iter_cap(self):
        return min(max(self.iter_cap_field, 1), 4)

    def write(self, address, data):
        if address < CAL_WORDS:
            channel, interval = divmod(address, 32)
            self.cal[channel, interval] = lane.unpack_cal_word(data)
            self.cal_written[channel, interval] = True
        elif address == REG_STEP_TOL:
            self.step_tol = data & 0xFFFF
        elif address == REG_ITER_CAP:
            self.iter_cap_field = data & 0x7
        elif address == REG_ORDER_RATIO:
            self.order_ratio = data & float21.MASK


@dataclass
class Detection:
    range_bin: int
    doppler_bin: int
    bin_count: int
    bins: list
    samples_i: np.ndarray = None
    samples_q: np.ndarray = None
    malformed: bool = False


@dataclass
class OrderResult:
    order: int
    start: list
    angles: list = field(default_factory=list)
    amplitudes: list = field(default_factory=list)
    residual: int = 0
    iterations: int = 0
    flagged: bool = False
    converged: bool = False
    passes: int = 0


@dataclass
class Result:
    detection: Detection
    orders: list = field(default_factory=list)
    kept: int = 0
    passes: int = 0
    trace: list = field(default_factory=list)

    def beats(self):
        det = self.detection
        head = (RESULT_TYPE << 56) | ((det.range_bin & 0xFFF) << 44) | ((det.doppler_bin & 0xFFF) << 32)
        head |= (det.bin_count & 0x3) << 24
        if det.malformed:
            return [head | (1 << 29), 0, 0, 0, 0]
        head |= self.kept << 30
        residuals = [0, 0, 0]
        for result in self.orders:
            head |= int(result.flagged) << (26 + result.order - 1)
            head |= result.iterations << (12 + 3 * (result.order - 1))
            if not result.flagged:
                residuals[result.order - 1] = result.residual
        beats = [head, (residuals[2] << 42) | (residuals[1] << 21) | residuals[0]]
        for target in range(3):
            if target < self.kept:
                kept = self.orders[self.kept - 1]
                re, im = kept.amplitudes[target]
                beats.append((im << 37) | (re << 16) | kept.angles[target])
            else:
                beats.append(0)
        return beats


class Context:
    """Products of one phase at fixed angles, formed once per target as every pass would form them."""

    def __init__(self, registers, detection, angles, trace):
        self.x_i = detection.samples_i.astype(np.int64)
        self.x_q = detection.samples_q.astype(np.int64)
        self.forms = []
        self.params = []
        for u in angles:
            sin_value, cos_value = angle.theta_params(u)
            self.params.append((u, sin_value, cos_value))
            self.forms.append(lane.form(registers.cal, u, sin_value, cos_value))
        self.trace = trace

    def operands(self, kind, j, k):
        fj, fk = self.forms[j], self.forms[k]
        if kind == "AX":
            return fk.e_i, fk.e_q, self.x_i, self.x_q
        if kind == "AA":
            return fj.e_i, fj.e_q, fk.e_i, fk.e_q
        if kind == "DA":
            return fj.d_i, fj.d_q, fk.e_i, fk.e_q
        if kind == "DX":
            return fk.d_i, fk.d_q, self.x_i, self.x_q
        return fj.d_i, fj.d_q, fk.d_i, fk.d_q

    def run(self, phase, order, schedule):
        products = {}
        for kind, j, k in schedule:
            products[(kind, j, k)] = lane.product(*self.operands(kind, j, k), lane.SCALE[kind])
            if self.trace is not None:
                self.trace.append((phase, order, kind, j, k) + products[(kind, j, k)])
        return products


def gather(order, products, with_derivatives):
    bx = [products[("AX", k, k)] for k in range(order)]
    gram = {(j, k): products[("AA", j, k)] for j, k in pair_order(order)}
    if not with_derivatives:
        return bx, gram
    da = {(j, k): products[("DA", j, k)] for j in range(order) for k in range(order)}
    dx = [products[("DX", k, k)] for k in range(order)]
    dd = {(j, k): products[("DD", j, k)] for j, k in pair_order(order)}
    return bx, gram, da, dx, dd


def run_order(registers, detection, order, start, trace=None, plain_curvature=False):
    result = OrderResult(order=order, start=list(start))
    angles = list(start)
    cap = registers.iter_cap

    while True:
        context = Context(registers, detection, angles, trace)
        products = context.run("ITER", order, iteration_schedule(order))
        result.passes += len(iteration_schedule(order))
        bx, gram, da, dx, dd = gather(order, products, True)
        amplitude = solver.solve_amplitudes(order, bx, gram)
        if amplitude.flagged:
            result.flagged = True
            result.angles = angles
            return result
        if plain_curvature:
            amplitude.lower = {key: float21.CZERO for key in amplitude.lower}
            amplitude.inverse_pivots = [float21.ZERO] * order
        curvature, gradient = solver.curvature_gradient(amplitude, da, dx, dd)
        flagged, steps = solver.angle_step(order, curvature, gradient)
        if flagged:
            result.flagged = True
            result.angles = angles
            return result
        fixed = [angle.step_to_fixed(step) for step in steps]
        angles = [angle.apply_step(u, step) for u, step in zip(angles, fixed)]
        result.iterations += 1
        if trace is not None:
            trace.append(("STEP", order, result.iterations, steps, fixed, list(angles)))
        result.converged = all(abs(step) < registers.step_tol for step in fixed)
        if result.converged or result.iterations >= cap:
            break

    result.angles = angles
    context = Context(registers, detection, angles, trace)
    products = context.run("EVAL", order, eval_schedule(order))
    result.passes += len(eval_schedule(order))
    bx, gram = gather(order, products, False)
    amplitude = solver.solve_amplitudes(order, bx, gram)
    if amplitude.flagged:
        result.flagged = True
        return result
    result.amplitudes = amplitude.amplitudes

    residual_i, residual_q = context.x_i, context.x_q
    for k in range(order):
        lane_amplitude = angle.lane_amplitude(amplitude.amplitudes[k])
        residual_i, residual_q = lane.residual_update(residual_i, residual_q, context.forms[k], lane_amplitude)
        if trace is not None:
            trace.append(("RES", order, k, lane_amplitude))
    rr = lane.product(residual_i, residual_q, residual_i, residual_q, 0)
    if trace is not None:
        trace.append(("RESID", order, "RR", 0, 0) + rr)
    result.passes += len(residual_schedule(order))
    result.residual = rr[0]
    return result


def run_detection(registers, detection, trace=None, plain_curvature=False):
    result = Result(detection=detection, trace=trace)
    if detection.malformed:
        return result

    start = [angle.bin_to_u(detection.bins[0])]
    kept_residual = None
    for order in range(1, detection.bin_count + 1):
        if order > 1:
            previous = result.orders[-1]
            base = previous.start if previous.flagged else previous.angles
            start = list(base) + [angle.bin_to_u(detection.bins[order - 1])]
        outcome = run_order(registers, detection, order, start, trace, plain_curvature)
        result.orders.append(outcome)
        result.passes += outcome.passes
        if outcome.flagged:
            continue
        if kept_residual is None or float21.lt(outcome.residual, float21.mul(registers.order_ratio, kept_residual)):
            result.kept = order
            kept_residual = outcome.residual
    return result
