import numpy as np

from model import detection, packets


def sample_detection(count=2, bins=(5, -7, 0)):
    rng = np.random.default_rng(3)
    samples_i = rng.integers(-32768, 32768, size=192)
    samples_q = rng.integers(-32768, 32768, size=192)
    return detection.Detection(0xABC, 0x123, count, list(bins), samples_i, samples_q)


def test_detection_round_trip():
    original = sample_detection()
    beats = packets.detection_packet(original)
    assert len(beats) == 49 and beats[-1][0] == 1 and beats[0][1] >> 120 == 0xD1
    assert (beats[1][1] & 0xFFFF) == original.samples_i[0] & 0xFFFF
    assert (beats[1][1] >> 112) == original.samples_q[3] & 0xFFFF
    (kind, parsed), = packets.parse_stream(beats)
    assert kind == "detection" and not parsed.malformed
    assert (parsed.range_bin, parsed.doppler_bin, parsed.bin_count, parsed.bins) == (0xABC, 0x123, 2, [5, -7, 0])
    assert np.array_equal(parsed.samples_i, original.samples_i)
    assert np.array_equal(parsed.samples_q, original.samples_q)


def test_malformed_packets():
    good = packets.detection_packet(sample_detection())
    truncated = good[:10]
    truncated[-1] = (1, truncated[-1][1])
    too_long = [(0, word) for _, word in good] + [(0, 1), (1, 2)]
    zero_bins = packets.detection_packet(sample_detection(count=0))
    unknown = [(0, 0x42 << 120), (0, 5), (1, 6)]
    header_only = [(1, good[0][1])]
    stream = truncated + unknown + too_long + zero_bins + header_only + good
    events = packets.parse_stream(stream)
    assert [event[0] for event in events] == ["detection"] * 5
    assert [event[1].malformed for event in events] == [True, True, True, True, False]


def test_configuration_writes():
    beats = packets.configuration_packet([(0x2000, 3), (0x0021, 0x1122334455667788)])
    assert beats[0] == (0, 0xC5 << 120) and beats[-1][0] == 1
    assert packets.parse_stream(beats) == [("write", 0x2000, 3), ("write", 0x0021, 0x1122334455667788)]
    assert packets.parse_stream([(1, 0xC5 << 120)]) == []


def test_register_effects():
    state = detection.Registers()
    assert (state.step_tol, state.iter_cap, state.order_ratio) == (16, 4, 0x07E000)
    state.write(0x2001, 0)
    assert state.iter_cap == 1
    state.write(0x2001, 6)
    assert state.iter_cap == 4
    state.write(0x2001, 0xFFF3)
    assert state.iter_cap == 3
    state.write(0x2003, 0x1FF)
    state.write(0x3000, 1)
    state.write(191 * 32 + 31, 0x8000_7FFF_0001_FFFF)
    assert list(state.cal[191, 31]) == [-1, 1, 32767, -32768]


def test_result_beats_layout():
    malformed = detection.Result(detection=detection.Detection(0x801, 0xFFF, 3, [0, 0, 0], malformed=True))
    beats = malformed.beats()
    assert beats == [(0xA0 << 56) | (0x801 << 44) | (0xFFF << 32) | (1 << 29) | (3 << 24), 0, 0, 0, 0]
    lines = packets.result_lines(beats)
    assert lines[0] == "0A0801FFF23000000" and lines[-1] == "10000000000000000"
