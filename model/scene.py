"""Synthetic snapshots and calibration tables for tests and vectors."""

import math

import numpy as np

from . import lane

GRID_STEP = 3.75
ONE = 1 << 14


def grid_degrees(u):
    return u * GRID_STEP / 2048 - 60


def u_of_degrees(theta):
    return (theta + 60) / GRID_STEP * 2048


def realistic_table(seed, spread=0.03):
    # Gains near 1 with per-channel and per-angle variation of a few percent
    rng = np.random.default_rng(seed)
    grid = np.arange(33)
    channel_gain = 1 + spread * rng.standard_normal(lane.CHANNELS)
    channel_phase = 0.5 * spread * rng.standard_normal(lane.CHANNELS)
    slope = spread * rng.standard_normal(lane.CHANNELS)
    ripple = 0.3 * spread * rng.standard_normal((lane.CHANNELS, 33))
    magnitude = channel_gain[:, None] * (1 + slope[:, None] * (grid[None, :] - 16) / 16 + ripple)
    phase = channel_phase[:, None] + 0.3 * spread * rng.standard_normal((lane.CHANNELS, 33))
    gain = magnitude * np.exp(1j * phase)
    return table_from_gains(gain)


def flat_table():
    return table_from_gains(np.ones((lane.CHANNELS, 33), dtype=complex))


def table_from_gains(gain):
    # gain: complex [192, 33] at the grid angles; returns int [192, 32, 4]
    real = np.clip(np.round(gain.real * ONE), -32768, 32767).astype(np.int64)
    imag = np.clip(np.round(gain.imag * ONE), -32768, 32767).astype(np.int64)
    return table_from_parts(real, imag)


def table_from_parts(real, imag):
    table = np.zeros((lane.CHANNELS, 32, 4), dtype=np.int64)
    table[:, :, 0] = real[:, :32]
    table[:, :, 1] = imag[:, :32]
    table[:, :, 2] = real[:, 1:]
    table[:, :, 3] = imag[:, 1:]
    return table


def table_writes(table):
    writes = []
    for channel in range(lane.CHANNELS):
        for interval in range(32):
            words = [int(value) for value in table[channel, interval]]
            writes.append((channel * 32 + interval, lane.pack_cal_word(*words)))
    return writes


def steering(table, theta):
    # Calibrated steering vector in double precision, gain interpolated on the grid
    u = min(max(u_of_degrees(theta) / 2048, 0.0), 32.0 - 2 ** -11)
    interval = int(math.floor(u))
    weight = u - interval
    g0 = (table[:, interval, 0] + 1j * table[:, interval, 1]) / ONE
    g1 = (table[:, interval, 2] + 1j * table[:, interval, 3]) / ONE
    gain = g0 + weight * (g1 - g0)
    n = np.arange(lane.CHANNELS)
    return gain * np.exp(1j * math.pi * (n - 95.5) * math.sin(math.radians(theta)))


def snapshot(table, targets, noise=0.0, seed=0):
    # targets: list of (theta degrees, complex amplitude); returns int16 I and Q arrays
    rng = np.random.default_rng(seed)
    x = np.zeros(lane.CHANNELS, dtype=complex)
    for theta, amplitude in targets:
        x += amplitude * steering(table, theta)
    if noise:
        x += noise * (rng.standard_normal(lane.CHANNELS) + 1j * rng.standard_normal(lane.CHANNELS)) / math.sqrt(2)
    samples_i = np.clip(np.round(x.real), -32768, 32767).astype(np.int64)
    samples_q = np.clip(np.round(x.imag), -32768, 32767).astype(np.int64)
    return samples_i, samples_q


def coarse_bin(theta):
    return int(np.clip(round(math.sin(math.radians(theta)) * 128), -128, 127))
