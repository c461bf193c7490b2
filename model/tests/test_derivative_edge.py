from model import angle, gen_cases, lane, packets
from model.detection import Registers, run_detection


def edge_detection():
    case = gen_cases.edges_case()
    key, channel = case.rounding_edge
    registers = Registers()
    for event in packets.parse_stream(case.beats):
        if event[0] == "write":
            registers.write(event[1], event[2])
        elif (event[1].range_bin, event[1].doppler_bin) == key:
            return registers, event[1], channel
    raise AssertionError("the edges case has no rounding-edge detection")


def unrounded_derivative(registers, u, channel, e_i):
    # 4 rd_q + kappa e_i of one channel, before the shift by 21
    sin_value, cos_value = angle.theta_params(u)
    g0_i, g0_q, g1_i, g1_q = (int(value) for value in registers.cal[channel, u >> 11])
    cosine, sine = (int(value[channel]) for value in lane.cossin18((lane.OFFSET * sin_value) & 0x3FFFF))
    kappa = int(lane.OFFSET[channel]) * cos_value
    rotated_q = (g1_i - g0_i) * sine + (g1_q - g0_q) * cosine
    return 4 * rotated_q + kappa * e_i, kappa


def test_edge_word_sits_at_the_rounding_point():
    registers, detection, channel = edge_detection()
    assert channel % lane.LANES == 3
    u = angle.bin_to_u(detection.bins[0])
    sin_value, cos_value = angle.theta_params(u)
    e_i = int(lane.form(registers.cal, u, sin_value, cos_value).e_i[channel])
    total, kappa = unrounded_derivative(registers, u, channel, e_i)
    assert total % (1 << 21) < 128

    # the lane's first two Booth digits of kappa are its low four bits, signed by bit 3
    low_digits = (kappa & 0xF) - ((kappa >> 3) & 1) * 16
    assert (e_i * low_digits) >> 7 & 1


def test_one_lsb_on_the_edge_channel_changes_the_result(monkeypatch):
    registers, detection, channel = edge_detection()
    plain = run_detection(registers, detection)
    assert not plain.orders[0].flagged

    exact = lane.form

    def one_below(cal, u, sin_value, cos_value):
        formation = exact(cal, u, sin_value, cos_value)
        total, _ = unrounded_derivative(registers, u, channel, int(formation.e_i[channel]))
        if total % (1 << 21) < 128:
            formation.d_q = formation.d_q.copy()
            formation.d_q[channel] -= 1
        return formation

    monkeypatch.setattr(lane, "form", one_below)
    assert run_detection(registers, detection).beats() != plain.beats()


def in_phase_edge_detection():
    case = gen_cases.edges_case()
    key, channel = case.in_phase_rounding_edge
    registers = Registers()
    for event in packets.parse_stream(case.beats):
        if event[0] == "write":
            registers.write(event[1], event[2])
        elif (event[1].range_bin, event[1].doppler_bin) == key:
            return registers, event[1], channel
    raise AssertionError("the edges case has no second rounding-edge detection")


def unrounded_in_phase_derivative(registers, u, channel, e_q):
    # 4 rd_i - kappa e_q of one channel, before the shift by 21
    sin_value, cos_value = angle.theta_params(u)
    g0_i, g0_q, g1_i, g1_q = (int(value) for value in registers.cal[channel, u >> 11])
    cosine, sine = (int(value[channel]) for value in lane.cossin18((lane.OFFSET * sin_value) & 0x3FFFF))
    kappa = int(lane.OFFSET[channel]) * cos_value
    rotated_i = (g1_i - g0_i) * cosine - (g1_q - g0_q) * sine
    return 4 * rotated_i - kappa * e_q, kappa


def test_in_phase_word_sits_below_the_rounding_point():
    registers, detection, channel = in_phase_edge_detection()
    u = angle.bin_to_u(detection.bins[0])
    sin_value, cos_value = angle.theta_params(u)
    e_q = int(lane.form(registers.cal, u, sin_value, cos_value).e_q[channel])
    total, kappa = unrounded_in_phase_derivative(registers, u, channel, e_q)
    assert total % (1 << 21) >= (1 << 21) - (1 << 18)

    # kappa's second Booth digit (bits 3 to 1) is +2, and e_q is positive
    assert (kappa & 0xE) == 0x6
    assert e_q >= 0


def test_one_lsb_on_the_in_phase_channel_changes_the_result(monkeypatch):
    registers, detection, channel = in_phase_edge_detection()
    plain = run_detection(registers, detection)

    exact = lane.form

    def one_above(cal, u, sin_value, cos_value):
        formation = exact(cal, u, sin_value, cos_value)
        total, _ = unrounded_in_phase_derivative(registers, u, channel, int(formation.e_q[channel]))
        if total % (1 << 21) >= (1 << 21) - (1 << 18):
            formation.d_i = formation.d_i.copy()
            formation.d_i[channel] += 1
        return formation

    monkeypatch.setattr(lane, "form", one_above)
    assert run_detection(registers, detection).beats() != plain.beats()
