# Basis terms and observation error

import numpy as np

from .fixed import rnd, sat

TERMS = 64
TAPS = 4
HISTORY = TAPS - 1
IDENTITY_INDICES = (0, 12, 24, 36)


def m2(i, q):
    return np.minimum(rnd(i * i + q * q, 15), 32767)


def m4(i, q):
    power = m2(i, q)
    return rnd(power * power, 15)


def scale(i, q, power):
    return rnd(i * power, 15), rnd(q * power, 15)


def term_table():
    """List of (beam, kind, tap, other beam, other tap) for the 64 indices."""
    table = []
    for beam in range(4):
        for kind in range(3):
            for tap in range(TAPS):
                table.append((beam, kind, tap, None, None))
    for beam in range(4):
        for cross in range(3):
            table.append((beam, 3, 0, (beam + cross + 1) % 4, 0))
        table.append((beam, 3, 0, (beam + 1) % 4, 1))
    return table


def beam_terms(beam):
    return list(range(12 * beam, 12 * beam + 12)) + list(range(48 + 4 * beam, 52 + 4 * beam))


def terms(reference):
    """Terms of every sample. reference[k] is x(k - 3) as (beam, I/Q) integers.

    Returns an int64 array (samples, 64, 2) for x(0) onwards."""
    reference = np.asarray(reference, dtype=np.int64)
    count = reference.shape[0] - HISTORY
    i = reference[:, :, 0]
    q = reference[:, :, 1]
    power2 = m2(i, q)
    power4 = m4(i, q)
    kinds = [(i, q), scale(i, q, power2), scale(i, q, power4)]

    phi = np.zeros((count, TERMS, 2), dtype=np.int64)
    for index, (beam, kind, tap, other, other_tap) in enumerate(term_table()):
        rows = slice(HISTORY - tap, HISTORY - tap + count)
        if kind < 3:
            phi[:, index, 0] = kinds[kind][0][rows, beam]
            phi[:, index, 1] = kinds[kind][1][rows, beam]
        else:
            own = slice(HISTORY, HISTORY + count)
            cross = slice(HISTORY - other_tap, HISTORY - other_tap + count)
            crossed = scale(i[own, beam], q[own, beam], power2[cross, other])
            phi[:, index, 0] = crossed[0]
            phi[:, index, 1] = crossed[1]
    return phi


def error(reference, observation, gain):
    """e(n) = sum_b x_b(n) - g*y(n+d) for the captured samples, Q3.15."""
    reference = np.asarray(reference, dtype=np.int64)[HISTORY:]
    observation = np.asarray(observation, dtype=np.int64)
    total_i = reference[:, :, 0].sum(axis=1)
    total_q = reference[:, :, 1].sum(axis=1)
    gain_i, gain_q = gain
    y_i = observation[:, 0]
    y_q = observation[:, 1]
    scaled_i = rnd(gain_i * y_i - gain_q * y_q, 12)
    scaled_q = rnd(gain_i * y_q + gain_q * y_i, 12)
    return np.stack([sat(total_i - scaled_i, 18), sat(total_q - scaled_q, 18)], axis=1)
