from model import angle, gen_cases, packets
from model.detection import Registers, run_detection


def saturating_detections():
    case = gen_cases.edges_case()
    registers = Registers()
    found = []
    for event in packets.parse_stream(case.beats):
        if event[0] == "write":
            registers.write(event[1], event[2])
        elif (event[1].range_bin, event[1].doppler_bin) in case.saturating:
            found.append((registers.copy(), event[1]))
    return found


def test_edges_case_reaches_the_saturated_amplitude():
    found = saturating_detections()
    assert len(found) == 2
    for registers, detection in found:
        trace = []
        run_detection(registers, detection, trace)
        assert gen_cases.saturated_passes(trace)


def test_edges_results_show_the_saturated_value(monkeypatch):
    found = saturating_detections()
    plain = [run_detection(registers, detection).beats() for registers, detection in found]

    # One LSB less on the saturated value must change a result
    exact = angle.lane_amplitude

    def one_less(amplitude):
        real, imag, shift = exact(amplitude)
        if shift == 0:
            real, imag = [value - 1 if value == 8191 else value + 1 if value == -8191 else value
                          for value in (real, imag)]
        return real, imag, shift

    monkeypatch.setattr(angle, "lane_amplitude", one_less)
    changed = [run_detection(registers, detection).beats() for registers, detection in found]
    assert changed != plain


def test_saturation_check_rejects_an_unsaturated_trace():
    assert not gen_cases.saturated_passes([("RES", 1, 0, (4096, 0, 26)), ("RES", 1, 0, (8191, 0, 1))])
    assert gen_cases.saturated_passes([("RES", 1, 0, (8191, -8191, 0))])
