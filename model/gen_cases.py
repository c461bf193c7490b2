"""Write the testbench vectors in tests/cases/."""

import math
import pathlib
import sys

import numpy as np

from . import angle, float21, lane, packets, scene
from .detection import REG_ITER_CAP, REG_ORDER_RATIO, REG_STEP_TOL, Detection, Registers, run_detection

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


class Case:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.beats = []
        self.notes = []
        self.truths = {}
        self.next_key = 0
        self.table = None
        self.dependent = set()
        self.saturating = set()
        self.key_of_last = None
        self.range_step = 37

    def key(self):
        self.next_key += 1
        return 16 + self.range_step * self.next_key, 8 + 5 * self.next_key

    def configure(self, writes, note):
        self.beats += packets.configuration_packet(writes)
        self.notes.append(("config", note, len(writes)))

    def detect(self, bins, targets, noise=40.0, seed=0, bin_count=None, table=None, samples=None, depends=False):
        range_bin, doppler_bin = self.key()
        self.key_of_last = (range_bin, doppler_bin)
        if depends:
            self.dependent.add((range_bin, doppler_bin))
        count = len(bins) if bin_count is None else bin_count
        if samples is None:
            samples = scene.snapshot(self.table if table is None else table, targets, noise, seed)
        detection = Detection(range_bin, doppler_bin, count, list(bins) + [0] * (3 - len(bins)), *samples)
        self.beats += packets.detection_packet(detection)
        self.truths[(range_bin, doppler_bin)] = targets
        return detection

    def raw(self, words, note):
        # words: list of (tlast, tdata)
        self.beats += words
        self.notes.append(("raw", note, len(words)))


def element_snapshot(table, u, amplitude):
    # amplitude times the lanes' element at u, with no noise
    sin_value, cos_value = angle.theta_params(u)
    formation = lane.form(table, u, sin_value, cos_value)
    x = amplitude * (formation.e_i + 1j * formation.e_q) / scene.ONE
    return (np.clip(np.round(x.real), -32768, 32767).astype(np.int64),
            np.clip(np.round(x.imag), -32768, 32767).astype(np.int64))


def degrees_of_bin(coarse_bin):
    return math.degrees(math.asin(coarse_bin / 128))


def target_line(targets):
    return ", ".join("%.3f deg amp %.0f%+.0fj" % (theta, amplitude.real, amplitude.imag)
                     for theta, amplitude in ((t, complex(a)) for t, a in targets)) or "none"


def describe(result, truths):
    det = result.detection
    lines = ["detection range %d doppler %d bins %s count %d" % (
        det.range_bin, det.doppler_bin, det.bins[:max(det.bin_count, 1)], det.bin_count)]
    if det.malformed:
        lines.append("  malformed: result flagged malformed, nothing fitted")
        return lines
    lines.append("  targets: " + target_line(truths.get((det.range_bin, det.doppler_bin), [])))
    for order in result.orders:
        state = "flagged" if order.flagged else "R %.6g" % float21.to_float(order.residual)
        lines.append("  order %d: %d iterations, %s, angles %s" % (
            order.order, order.iterations, state,
            ", ".join("%.4f" % scene.grid_degrees(u) for u in order.angles)))
    lines.append("  kept order %d, passes %d" % (result.kept, result.passes))
    return lines


def saturated_passes(trace):
    return [entry for entry in trace if entry[0] == "RES" and entry[3][2] == 0 and 8191 in map(abs, entry[3][:2])]


def expected(case):
    registers = Registers()
    before = registers.copy()
    results = []
    last = None
    for event in packets.parse_stream(case.beats):
        if event[0] == "write":
            if last != "write":
                before = registers.copy()
            registers.write(event[1], event[2])
            last = "write"
            continue
        last = "detection"
        detection = event[1]
        if not detection.malformed:
            assert registers.cal_written.all(), "detection before the calibration table is complete"
        key = (detection.range_bin, detection.doppler_bin)
        trace = [] if key in case.saturating else None
        result = run_detection(registers, detection, trace)
        if trace is not None:
            assert saturated_passes(trace), "the residual passes do not use a saturated amplitude"
        if key in case.dependent:
            assert run_detection(before, detection).beats() != result.beats(), "result does not show the change"
        results.append((result, registers.copy()))
    return results


def write_case(case, directory=CASES):
    results = expected(case)
    directory.mkdir(parents=True, exist_ok=True)
    in_lines = [packets.in_line(tlast, word) for tlast, word in case.beats]
    (directory / (case.name + ".in.hex")).write_text("\n".join(["%033X" % len(in_lines)] + in_lines) + "\n")
    out_lines = []
    for result, _ in results:
        out_lines += packets.result_lines(result.beats())
    (directory / (case.name + ".out.hex")).write_text("\n".join(["%017X" % len(out_lines)] + out_lines) + "\n")

    text = [case.title, "", "Generated by model/gen_cases.py.", ""]
    text += ["Stream:"]
    for kind, note, count in case.notes:
        text.append("  %s (%d beats)" % (note, count + 1 if kind == "config" else count))
    text.append("")
    for result, registers in results:
        text += describe(result, case.truths)
        if (result.detection.range_bin, result.detection.doppler_bin) in case.dependent:
            text.append("  depends on the configuration just before it (checked against the earlier state)")
        if (result.detection.range_bin, result.detection.doppler_bin) in case.saturating:
            text.append("  residual passes use the saturated lane amplitude")
        text.append("  registers: tol %d, cap %d, rho %.4g" % (
            registers.step_tol, registers.iter_cap, float21.to_float(registers.order_ratio)))
        text += ["  beat %d: %016X" % (index, word) for index, word in enumerate(result.beats())]
        text.append("")
    (directory / (case.name + ".txt")).write_text("\n".join(text))
    return results


def register_writes(tol=None, cap=None, ratio=None):
    writes = []
    if tol is not None:
        writes.append((REG_STEP_TOL, tol))
    if cap is not None:
        writes.append((REG_ITER_CAP, cap))
    if ratio is not None:
        writes.append((REG_ORDER_RATIO, float21.from_float(ratio)))
    return writes


def register_note(tol=None, cap=None, ratio=None):
    parts = ["%s %s" % (name, value) for name, value in (("tol", tol), ("cap", cap), ("rho", ratio))
             if value is not None]
    return ", ".join(parts) if parts else "no register writes"


def start_case(name, title, seed, tol=None, cap=None, ratio=None):
    case = Case(name, title)
    case.table = scene.realistic_table(seed)
    case.configure(scene.table_writes(case.table) + register_writes(tol, cap, ratio),
                   "configuration: calibration table, %s" % register_note(tol, cap, ratio))
    return case


def workload_case(count=24):
    case = start_case("workload", "Sustained workload: worst-case three-bin detections (tol 0, cap 4)",
                      101, tol=0, cap=4)
    rng = np.random.default_rng(101)
    made = 0
    while made < count:
        coarse = sorted(rng.choice(np.arange(-100, 101), size=3, replace=False))
        if min(np.diff(coarse)) < 12:
            continue
        thetas = [degrees_of_bin(b + rng.uniform(-0.45, 0.45)) for b in coarse]
        amplitudes = [rng.uniform(2500, 5000) * np.exp(2j * math.pi * rng.uniform()) for _ in thetas]
        targets = list(zip(thetas, amplitudes))
        order = rng.permutation(3)
        bins = [int(coarse[i]) for i in order]
        registers = Registers()
        registers.cal = case.table
        registers.step_tol = 0
        samples = scene.snapshot(case.table, targets, 40.0, 1000 + made)
        trial = run_detection(registers, Detection(0, 0, 3, bins, *samples))
        if trial.passes != 209:
            continue
        case.detect(bins, targets, samples=samples)
        made += 1
    case.notes.append(("detect", "%d three-bin detections with three targets each, 49 beats each" % count,
                       49 * count))
    return case


def mixed_case():
    case = start_case("mixed", "Mixed one-, two- and three-bin detections with a mid-stream configuration",
                      202, tol=16, cap=4, ratio=0.5)
    case.detect([20], [(degrees_of_bin(20.3), 4000)], seed=1)
    case.detect([-40, 30], [(degrees_of_bin(-40.2), 3000j), (degrees_of_bin(29.6), 3500)], seed=2)
    case.detect([5, -70, 60], [(degrees_of_bin(5.2), 4000), (degrees_of_bin(-69.7), 3000 - 1000j)], seed=3)
    case.notes.append(("detect", "three detections (1, 2, 3 bins)", 147))

    case.configure(register_writes(tol=4, cap=0), "configuration: tol 4, cap 0 (taken as 1)")
    case.detect([-10, 45, -90], [(degrees_of_bin(-10.4), 3000), (degrees_of_bin(44.8), 2500j),
                                 (degrees_of_bin(-89.5), -3000)], seed=4, depends=True)
    case.detect([100], [(degrees_of_bin(99.6), 5000)], seed=5, depends=True)
    case.notes.append(("detect", "two detections (3, 1 bins) under cap 1", 98))

    # Later detections depend on the new ratio, cap and table words
    weak_theta = degrees_of_bin(-49.8)
    changed = case.table.copy()
    interval = int(scene.u_of_degrees(degrees_of_bin(70.2)) // 2048)
    writes = []
    for channel in (0, 1, 2, 95, 96, 190, 191):
        changed[channel, interval] = [12000, -3000, 11000, 2500]
        writes.append((channel * 32 + interval, int(sum((int(v) & 0xFFFF) << (16 * i)
                                                       for i, v in enumerate(changed[channel, interval])))))
    case.configure(register_writes(cap=7, ratio=0.25) + writes,
                   "configuration: cap 7 (taken as 4), rho 0.25, 7 calibration words of interval %d" % interval)
    case.detect([15, -50], [(degrees_of_bin(15.1), 4000), (weak_theta, 420)], noise=300, seed=6,
                table=case.table, depends=True)
    case.detect([70], [(degrees_of_bin(70.2), 4000)], seed=7, table=changed, depends=True)
    case.detect([-25, 26], [(degrees_of_bin(-25.3), 3000), (degrees_of_bin(26.4), 2900)], seed=8,
                table=changed, depends=True)
    case.notes.append(("detect", "three detections after the change", 147))
    return case


def edges_case():
    title = "Numeric edges: grid limits, coarse bin extremes, coincident and zero targets, bound gains"
    case = start_case("edges", title, 303, tol=16, cap=4, ratio=0.5)
    case.detect([0, 64, -64], [(0.0, 3000), (30.0, 3000j), (-30.0, -3000)], seed=11)
    case.detect([110, -110, 127], [(degrees_of_bin(110), 3000), (degrees_of_bin(-110), 2000 + 2000j),
                                   (63.0, 3000)], seed=12)
    case.detect([-127, -128], [(-60.0, 4000), (-64.0, 2000)], seed=13)
    case.detect([33, 33], [(degrees_of_bin(33.2), 4000), (degrees_of_bin(33.2), 2000j)], seed=14)
    zero = (np.zeros(192, dtype=np.int64), np.zeros(192, dtype=np.int64))
    case.detect([10, -10, 50], [], samples=zero)
    case.detect([-20, 40], [(degrees_of_bin(-20.3), 20000), (degrees_of_bin(40.2), 60)], noise=5, seed=15)
    case.notes.append(("detect", "six detections on the realistic table", 294))

    # Gains at the 16-bit bound
    rng = np.random.default_rng(303)
    real = rng.choice([32767, -32768], size=(192, 33))
    imag = rng.choice([32767, -32768], size=(192, 33))
    real[:, ::2] = 32767
    imag[:, ::2] = 32767
    bound = scene.table_from_parts(real, imag)
    case.configure(scene.table_writes(bound), "configuration: calibration table with every gain at the bound")
    case.detect([-30, 50], [(degrees_of_bin(-30.4), 4000), (degrees_of_bin(50.3), 3000j)], seed=16, table=bound)
    case.detect([90], [(degrees_of_bin(90.2), 8000)], seed=17, table=bound)
    case.notes.append(("detect", "two detections on the bound table", 98))

    # With gains of one LSB the fitted amplitude is 2^27 or more, so the residual passes use the
    # saturated lane amplitude. The snapshots follow the lanes' own elements, which keeps the
    # residual small enough to show a one-LSB change of the saturated value.
    tiny = scene.table_from_parts(np.ones((192, 33), dtype=np.int64), np.zeros((192, 33), dtype=np.int64))
    case.configure(scene.table_writes(tiny), "configuration: calibration table with every gain at 1 LSB")
    strong = 1.3 * 2 ** 27 * (1 + 1j)
    for coarse in (20, -40):
        u = angle.bin_to_u(coarse) + 100
        case.detect([coarse], [(scene.grid_degrees(u), strong)], samples=element_snapshot(tiny, u, strong))
        case.saturating.add(case.key_of_last)
    case.notes.append(("detect", "two strong detections on the one-LSB table", 98))

    # A derivative at its rounding point. At bin 10's start angle this word puts channel 93's unrounded
    # derivative (Q part) less than 128 above a multiple of 2^21, with bit 7 set in e_i times the low four
    # bits of kappa, so a fault in lane 3's low partial-product sum moves the derivative by one LSB. The
    # snapshot has signal on that channel alone, so the sums keep that LSB.
    channel = 93
    interval = angle.bin_to_u(10) >> 11
    case.configure([(channel * 32 + interval, lane.pack_cal_word(22320, -1888, 22322, 758))],
                   "configuration: channel %d, interval %d at the derivative's rounding point" % (channel, interval))
    samples_i = np.zeros(lane.CHANNELS, dtype=np.int64)
    samples_i[channel] = 4096
    case.detect([10], [], samples=(samples_i, np.zeros(lane.CHANNELS, dtype=np.int64)))
    case.rounding_edge = (case.key_of_last, channel)
    case.notes.append(("detect", "one detection with signal on channel %d alone" % channel, 49))

    # The same for the I part, a little more than 2^18 below a multiple of 2^21, where kappa's second
    # Booth digit is +2 and e_q is positive, so a fault in that row of the slope's low partial products
    # moves the derivative by one LSB.
    channel = 10
    interval = angle.bin_to_u(-100) >> 11
    case.configure([(channel * 32 + interval, lane.pack_cal_word(22320, 1888, 20348, 2588))],
                   "configuration: channel %d, interval %d at the derivative's rounding point" % (channel, interval))
    samples_i = np.zeros(lane.CHANNELS, dtype=np.int64)
    samples_i[channel] = 4096
    case.detect([-100], [], samples=(samples_i, np.zeros(lane.CHANNELS, dtype=np.int64)))
    case.in_phase_rounding_edge = (case.key_of_last, channel)
    case.notes.append(("detect", "one detection with signal on channel %d alone" % channel, 49))
    return case


def malformed_case():
    case = start_case("malformed", "Malformed and dropped packets between good detections", 404)
    good = case.detect([12], [(degrees_of_bin(12.4), 4000)], seed=21)
    case.notes.append(("detect", "good one-bin detection", 49))

    range_bin, doppler_bin = case.key()
    samples = scene.snapshot(case.table, [(5.0, 3000)], 40.0, 22)
    bad = packets.detection_packet(Detection(range_bin, doppler_bin, 0, [4, 0, 0], *samples))
    case.raw(bad, "bin count 0 with a full body")

    case.detect([-30, 40], [(degrees_of_bin(-30.2), 3000), (degrees_of_bin(40.3), 3000j)], seed=23)
    case.notes.append(("detect", "good two-bin detection", 49))

    range_bin, doppler_bin = case.key()
    short = packets.detection_packet(Detection(range_bin, doppler_bin, 2, [7, 8, 0], *samples))[:21]
    short[-1] = (1, short[-1][1])
    case.raw(short, "truncated: tlast on body beat 20")

    filler = [(0, beat) for _, beat in packets.detection_packet(good)[1:9]]
    case.raw([(0, 0x77 << 120)] + filler + [(1, 0)], "unknown packet type 8'h77, 10 beats, dropped without a result")

    range_bin, doppler_bin = case.key()
    long_packet = packets.detection_packet(Detection(range_bin, doppler_bin, 1, [9, 0, 0], *samples))
    long_packet[-1] = (0, long_packet[-1][1])
    long_packet += [(0, 0x1234), (0, 0x5678), (1, 0x9ABC)]
    case.raw(long_packet, "too long: body of 51 beats, tlast on the last")

    case.raw([(1, packets.CONFIGURATION << 120)], "empty configuration packet")

    range_bin, doppler_bin = case.key()
    case.raw([(1, packets.detection_header(range_bin, doppler_bin, 3, [1, 2, 3]))], "truncated: tlast on the header")

    case.detect([-60], [(degrees_of_bin(-60.3), 4000)], seed=24)
    case.notes.append(("detect", "good one-bin detection", 49))
    return case


def order_case():
    case = start_case("order", "Result order and the order test", 505, tol=16, cap=4, ratio=0.4)
    equal = [(degrees_of_bin(-50.2), 3000), (degrees_of_bin(0.3), 3000j), (degrees_of_bin(50.1), -3000)]
    case.detect([-50, 0, 50], equal, noise=30, seed=31)
    case.detect([80], [(degrees_of_bin(80.4), 4000)], seed=32)
    case.notes.append(("detect", "three equal targets (rho 0.4), then a one-bin detection that finishes first", 98))
    case.detect([-20, 70, 20], [(degrees_of_bin(-19.7), 3500), (degrees_of_bin(70.2), 2500j),
                                (degrees_of_bin(20.3), 3000)], seed=33)
    case.detect([-100], [(degrees_of_bin(-99.8), 4000)], seed=34)
    case.notes.append(("detect", "another three-bin, one-bin pair", 98))
    case.detect([30, 31], [(degrees_of_bin(30.0), 3000), (degrees_of_bin(31.0), 3000j)], noise=10, seed=35)
    case.notes.append(("detect", "two equal targets one FFT bin apart, 90 degrees apart at the array centre", 49))
    bins, targets = flagged_second_order()
    case.detect(bins, targets, noise=30, seed=36)
    case.notes.append(("detect", "order 2 flagged after one update, then order 3 from order 2's start angles", 49))
    return case


def flagged_second_order():
    # Bin 19 puts the second target of order 2 in the first null of the first, on no source, so its amplitude
    # is small and its first step long. The stronger source near bin 22 is not fitted yet, and that step lands
    # the second target a few LSB from the first, where the next amplitude solve fails its pivot test. Order 3
    # starts again from order 2's start angles, and its third target takes the source near bin 22.
    return [20, 19, 22], [(degrees_of_bin(20.3), 3000), (degrees_of_bin(22.3), 6000j)]


def calibration_case():
    case = start_case("calibration", "Calibration writes between detections take effect in stream order", 606)
    targets = [(degrees_of_bin(24.3), 4000)]
    samples = scene.snapshot(case.table, targets, 40.0, 41)
    case.detect([24], targets, samples=samples)
    case.notes.append(("detect", "detection on the first table", 49))

    changed = case.table.copy()
    first = int(scene.u_of_degrees(degrees_of_bin(24.3)) // 2048) - 1
    writes = []
    ramp = np.exp(1j * 0.004 * (np.arange(192) - 95.5))
    for interval in range(first, first + 3):
        gains = (changed[:, interval, 0] + 1j * changed[:, interval, 1]) * ramp
        upper = (changed[:, interval, 2] + 1j * changed[:, interval, 3]) * ramp
        changed[:, interval, 0] = np.round(gains.real)
        changed[:, interval, 1] = np.round(gains.imag)
        changed[:, interval, 2] = np.round(upper.real)
        changed[:, interval, 3] = np.round(upper.imag)
        for channel in range(192):
            words = [int(v) for v in changed[channel, interval]]
            writes.append((channel * 32 + interval, int(sum((v & 0xFFFF) << (16 * i) for i, v in enumerate(words)))))
    case.configure(writes + register_writes(tol=2), "configuration: phase ramp on intervals %d to %d, tol 2" % (
        first, first + 2))
    case.detect([24], targets, samples=samples, depends=True)
    case.detect([-45], [(degrees_of_bin(-45.2), 3000)], seed=42)
    case.notes.append(("detect", "same snapshot on the new table, then another detection", 98))

    # Writes wait while a detection is in flight, so the crossing FIFO fills and the ingress stalls
    # inside the packet. Packets of 1 to 12 writes move the stalled beat across the packet end,
    # and the detection behind each packet is lost if a stalled last beat is not seen as one.
    # Every write repeats the value the register already holds.
    rewrites = [(channel * 32 + interval, lane.pack_cal_word(*[int(v) for v in changed[channel, interval]]))
                for channel in range(0, 192, 5) for interval in range(0, 32, 3)]
    coarse = [-70, -55, -40, -28, -15, -5, 8, 18, 33, 47, 62, 76, 90]
    first_beat = len(case.beats)
    for index, value in enumerate(coarse):
        case.detect([value], [(degrees_of_bin(value + 0.3), 3500)], seed=43 + index, table=changed)
        if index < 12:
            case.beats += packets.configuration_packet(rewrites[6 * index:6 * index + index + 1])
    case.notes.append(("detect", "13 one-bin detections, each but the last followed by a configuration packet "
                       "that rewrites 1, 2, ... 12 calibration words with their values", len(case.beats) - first_beat))
    return case


def reset_case():
    case = start_case("reset", "Good detections for reset tests (registers at their reset values)", 707)
    case.detect([15], [(degrees_of_bin(15.3), 4000)], seed=51)
    case.detect([-35, 35], [(degrees_of_bin(-35.2), 3000), (degrees_of_bin(34.7), 3000j)], seed=52)
    case.detect([60, -5, -75], [(degrees_of_bin(60.2), 3000), (degrees_of_bin(-5.3), 2500),
                                (degrees_of_bin(-74.6), 2000j)], seed=53)
    case.detect([-90], [(degrees_of_bin(-89.6), 4000)], seed=54)
    case.detect([0, 100], [(degrees_of_bin(0.4), 3000), (degrees_of_bin(99.7), 3000)], seed=55)
    case.detect([40], [(degrees_of_bin(40.1), 4000)], seed=56)
    case.notes.append(("detect", "six detections (1 to 3 bins)", 294))
    return case


def bins_case():
    case = start_case("bins", "Every coarse bin code as a start angle, then saturated amplitudes of every sign",
                      808, tol=16, cap=1)
    case.range_step = 15

    # One-bin detections are the cheapest that use their bin as a start. With cap 1 the result is one
    # step from that start, so a wrong table entry shows in the angle.
    rng = np.random.default_rng(808)
    for code in range(256):
        coarse = code - 256 if code >= 128 else code
        centre = max(-110, min(110, coarse))
        theta = degrees_of_bin(centre + rng.uniform(-0.4, 0.4))
        amplitude = rng.uniform(2500, 5000) * np.exp(2j * math.pi * rng.uniform())
        case.detect([coarse], [(theta, amplitude)], seed=2000 + code)
    case.notes.append(("detect", "256 one-bin detections, bin codes 00 to FF in order", 49 * 256))

    # Saturated lane amplitudes with negative parts, a zero part and a part more than 2^15 below the
    # other. The last direction was found with the model, because the fitted phase differs from the
    # snapshot's by an angle that depends on u.
    tiny = scene.table_from_parts(np.ones((192, 33), dtype=np.int64), np.zeros((192, 33), dtype=np.int64))
    case.configure(scene.table_writes(tiny), "configuration: calibration table with every gain at 1 LSB")
    for coarse, offset, direction in ((-20, 100, -1 - 1j), (35, 100, -1), (-60, 50, 0.005525 + 1j)):
        u = angle.bin_to_u(coarse) + offset
        strong = 1.3 * 2 ** 27 * direction
        case.detect([coarse], [(scene.grid_degrees(u), strong)], samples=element_snapshot(tiny, u, strong))
        case.saturating.add(case.key_of_last)
    case.notes.append(("detect", "three strong detections on the one-LSB table", 49 * 3))
    return case


BUILDERS = [workload_case, mixed_case, edges_case, malformed_case, order_case, calibration_case, reset_case,
            bins_case]


def main(argv):
    names = set(argv)
    for builder in BUILDERS:
        case = builder()
        if names and case.name not in names:
            continue
        results = write_case(case)
        print("%-12s %3d results, %5d ingress beats" % (case.name, len(results), len(case.beats)))


if __name__ == "__main__":
    main(sys.argv[1:])
