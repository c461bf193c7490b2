"""Ingress beats (128-bit) and result beats (64-bit), and the ingress parse of a beat stream."""

import numpy as np

from .detection import Detection

DETECTION = 0xD1
CONFIGURATION = 0xC5
BODY_BEATS = 48


def detection_header(range_bin, doppler_bin, bin_count, bins, packet_type=DETECTION):
    header = (packet_type << 120) | ((range_bin & 0xFFF) << 108) | ((doppler_bin & 0xFFF) << 96)
    header |= (bin_count & 0x3) << 24
    for index, coarse_bin in enumerate(bins[:3]):
        header |= (coarse_bin & 0xFF) << (8 * index)
    return header


def body_beats(samples_i, samples_q):
    beats = []
    for beat in range(BODY_BEATS):
        word = 0
        for j in range(4):
            channel = 4 * beat + j
            sample = ((int(samples_q[channel]) & 0xFFFF) << 16) | (int(samples_i[channel]) & 0xFFFF)
            word |= sample << (32 * j)
        beats.append(word)
    return beats


def detection_packet(detection):
    # (tlast, tdata) pairs of a well-formed detection packet
    words = [detection_header(detection.range_bin, detection.doppler_bin, detection.bin_count, detection.bins)]
    words += body_beats(detection.samples_i, detection.samples_q)
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def configuration_packet(writes):
    words = [CONFIGURATION << 120]
    words += [((address & 0xFFFF) << 112) | (data & ((1 << 64) - 1)) for address, data in writes]
    return [(int(index == len(words) - 1), word) for index, word in enumerate(words)]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def parse_stream(beats):
    # Yields ("write", address, data) and ("detection", Detection) in stream order
    events = []
    index = 0
    while index < len(beats):
        tlast, word = beats[index]
        index += 1
        packet_type = word >> 120
        if packet_type == CONFIGURATION:
            while not tlast and index < len(beats):
                tlast, word = beats[index]
                index += 1
                events.append(("write", (word >> 112) & 0xFFFF, word & ((1 << 64) - 1)))
            continue
        if packet_type != DETECTION:
            while not tlast and index < len(beats):
                tlast, word = beats[index]
                index += 1
            continue

        bins = [(word >> (8 * k)) & 0xFF for k in range(3)]
        bins = [value - 256 if value & 0x80 else value for value in bins]
        detection = Detection(range_bin=(word >> 108) & 0xFFF, doppler_bin=(word >> 96) & 0xFFF,
                              bin_count=(word >> 24) & 0x3, bins=bins)
        samples_i = np.zeros(192, dtype=np.int64)
        samples_q = np.zeros(192, dtype=np.int64)
        received = 0
        while not tlast and index < len(beats) and received < BODY_BEATS:
            tlast, word = beats[index]
            index += 1
            for j in range(4):
                sample = (word >> (32 * j)) & 0xFFFFFFFF
                samples_i[4 * received + j] = signed16(sample & 0xFFFF)
                samples_q[4 * received + j] = signed16(sample >> 16)
            received += 1
        malformed = received < BODY_BEATS or not tlast or detection.bin_count == 0
        while not tlast and index < len(beats):
            tlast, word = beats[index]
            index += 1
        detection.samples_i = samples_i
        detection.samples_q = samples_q
        detection.malformed = malformed
        events.append(("detection", detection))
    return events


def in_line(tlast, word):
    return "%033X" % ((tlast << 128) | word)


def out_line(tlast, word):
    return "%017X" % ((tlast << 64) | word)


def result_lines(beats):
    return [out_line(int(index == len(beats) - 1), word) for index, word in enumerate(beats)]
