"""Floating-point reference of the three detection modes, for the
precision study. Values are in true units: H = int / 2048 * 2**e,
y = int / 2048, N0 = register / 2**24."""

import numpy as np


def to_complex(pairs, scale):
    return np.array([[complex(*z) for z in row] for row in pairs]) / scale


def mmse(h, n0):
    gram = h.conj().T @ h + n0 * np.eye(h.shape[1])
    inverse = np.linalg.inv(gram)
    w = inverse @ h.conj().T
    q = n0 * np.real(np.diag(inverse))
    mu = 1.0 - q
    return w / mu[:, None], mu / q


def mrc(h, n0):
    norms = np.sum(np.abs(h) ** 2, axis=0)
    return h.conj().T / norms[:, None], norms / n0


def sic(h, n0):
    """Ordered MMSE-SIC filters C (unbiased, one row per stage), the stage
    order, gains and b'(m, l) = C_m h_order[l]."""
    remaining = list(range(h.shape[1]))
    order, rows, gains = [], [], []
    for _ in range(h.shape[1]):
        sub = h[:, remaining]
        inverse = np.linalg.inv(sub.conj().T @ sub + n0 * np.eye(len(remaining)))
        diagonal = np.real(np.diag(inverse))
        pick = int(np.argmin(diagonal))
        q = n0 * diagonal[pick]
        rows.append((inverse @ sub.conj().T)[pick] / (1.0 - q))
        gains.append((1.0 - q) / q)
        order.append(remaining.pop(pick))
    c = np.array(rows)
    b = {(m, l): c[m] @ h[:, order[l]] for m in range(4) for l in range(m)}
    return c, order, np.array(gains), b
