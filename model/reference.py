"""Double-precision Gauss-Newton fit with the same schedule and stop rule, no quantization."""

import math

import numpy as np

from . import lane

ONE = 1 << 14
N_OFFSET = np.arange(lane.CHANNELS) - 95.5
U_TOP = 32.0 - 2.0 ** -11


def theta_of_u(u):
    return math.radians(u * 3.75 - 60)


def element_and_derivative(table, u):
    interval = min(int(math.floor(u)), 31)
    weight = u - interval
    g0 = (table[:, interval, 0] + 1j * table[:, interval, 1]) / ONE
    g1 = (table[:, interval, 2] + 1j * table[:, interval, 3]) / ONE
    gain = g0 + weight * (g1 - g0)
    theta = theta_of_u(u)
    rotation = np.exp(1j * math.pi * N_OFFSET * math.sin(theta))
    kappa = math.pi * N_OFFSET * math.cos(theta) * math.radians(3.75)
    return gain * rotation, ((g1 - g0) + 1j * kappa * gain) * rotation


def amplitudes(a, x):
    return np.linalg.solve(a.conj().T @ a, a.conj().T @ x)


def step(a, d, x, plain=False):
    gram = a.conj().T @ a
    s = np.linalg.solve(gram, a.conj().T @ x)
    coupling = d.conj().T @ d
    if not plain:
        coupling = coupling - d.conj().T @ a @ np.linalg.solve(gram, a.conj().T @ d)
    curvature = np.real(np.outer(s.conj(), s) * coupling)
    residual = x - a @ s
    gradient = np.real(s.conj() * (d.conj().T @ residual))
    return np.linalg.solve(curvature, gradient)


def fit_order(table, x, start, cap=4, tolerance=16 / 2048, plain=False):
    # angles in grid units; returns (angles, amplitudes, residual, iterations)
    u = np.array(start, dtype=float)
    iterations = 0
    while iterations < cap:
        columns = [element_and_derivative(table, value) for value in u]
        a = np.stack([column[0] for column in columns], axis=1)
        d = np.stack([column[1] for column in columns], axis=1)
        du = np.clip(step(a, d, x, plain), -1.0, 1.0)
        u = np.clip(u + du, 0.0, U_TOP)
        iterations += 1
        if np.all(np.abs(du) < tolerance):
            break
    a = np.stack([element_and_derivative(table, value)[0] for value in u], axis=1)
    s = amplitudes(a, x)
    residual = float(np.sum(np.abs(x - a @ s) ** 2))
    return u, s, residual, iterations


def bin_start(coarse_bin):
    ratio = coarse_bin / 128
    if abs(ratio) > math.sin(math.radians(60)):
        return 0.0 if ratio < 0 else U_TOP
    return (math.degrees(math.asin(ratio)) + 60) / 3.75


def fit_detection(table, x, bins, cap=4, tolerance=16 / 2048, ratio=0.5, plain=False):
    # Returns (kept order, list of per-order (angles, amplitudes, residual, iterations))
    orders = []
    kept = 0
    kept_residual = None
    start = [bin_start(bins[0])]
    for order in range(1, len(bins) + 1):
        if order > 1:
            start = list(orders[-1][0]) + [bin_start(bins[order - 1])]
        outcome = fit_order(table, x, start, cap, tolerance, plain)
        orders.append(outcome)
        if kept_residual is None or outcome[2] < ratio * kept_residual:
            kept = order
            kept_residual = outcome[2]
    return kept, orders
