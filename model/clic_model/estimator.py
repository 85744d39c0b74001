"""DMRS estimator: derotation, correlators and the gate."""
from dataclasses import dataclass

import numpy as np

from .fixed import ANCHORS, SUBCARRIERS, saturate
from .record import DMRS
from .rotator import rotate, sweep_phase

G_MULTIPLIER = 43691


@dataclass
class Anchors:
    """Anchor words of one antenna, shape (layers, 64) each."""
    present: np.ndarray
    gate: np.ndarray
    g_i: np.ndarray
    g_q: np.ndarray

    @classmethod
    def absent(cls, layers):
        zeros = np.zeros((layers, ANCHORS), dtype=np.int64)
        return cls(zeros.astype(bool), zeros.astype(bool), zeros.copy(), zeros.copy())

    def words(self):
        mask = (1 << 18) - 1
        return ((self.present.astype(np.int64) << 37) | (self.gate.astype(np.int64) << 36)
                | ((self.g_q & mask) << 18) | (self.g_i & mask))


def derotate(y_i, y_q, w_c, w_s):
    return (y_i * w_c + y_q * w_s) >> 14, (y_q * w_c - y_i * w_s) >> 14


def g18(a):
    return saturate((np.asarray(a, dtype=np.int64) * G_MULTIPLIER + (1 << 17)) >> 18, 18)


def gate_pass(s, residual, present_in_group, threshold):
    # noise-scaled threshold of "Hardware Implementation of Proposed CAMP algorithm for Pulsed
    # Radar" (section 3). With n present layers the noise estimate has 12 - n degrees of
    # freedom, so noise alone passes with probability (1 + T / (12 - n))^-(12 - n), T being
    # threshold / 256: 1.3e-4 for n = 1 and 1.7e-4 for n = 2 at the default T.
    return ((12 - present_in_group) * 3 * s) * 128 > threshold * residual


def residual_energy(energy, s_values):
    explained = (3 * np.sum(s_values, axis=0)) >> 1
    return np.maximum(energy - explained, 0)


def estimate(y_i, y_q, theta, threshold, grid, present):
    """Anchors of one lane's DMRS sweep.

    y_i, y_q: received values at subcarriers 0 to 1535.
    present: presence per layer and anchor, already cleared for anchors cut by a lane error.
    """
    layers = grid.num_layers
    k = np.arange(SUBCARRIERS)
    w_c, w_s = rotate(sweep_phase(theta, k))
    d_i, d_q = derotate(np.asarray(y_i, dtype=np.int64), np.asarray(y_q, dtype=np.int64), w_c, w_s)

    # per anchor and group: 12 REs each, group 0 on even subcarriers
    d_i = d_i.reshape(ANCHORS, 12, 2)
    d_q = d_q.reshape(ANCHORS, 12, 2)
    energy = (d_i * d_i + d_q * d_q).sum(axis=1)

    # add/subtract correlators in the form of "Real-time implementation of an efficient Golay
    # correlator (EGC)" (section 2), the signs being the DMRS entries
    a_i = np.zeros((layers, ANCHORS), dtype=np.int64)
    a_q = np.zeros((layers, ANCHORS), dtype=np.int64)
    for layer in range(layers):
        group = layer >> 1
        s_i = grid.level_i[layer].reshape(ANCHORS, 12, 2)[:, :, group]
        s_q = grid.level_q[layer].reshape(ANCHORS, 12, 2)[:, :, group]
        yi = d_i[:, :, group]
        yq = d_q[:, :, group]
        a_i[layer] = (s_i * yi + s_q * yq).sum(axis=1)
        a_q[layer] = (s_i * yq - s_q * yi).sum(axis=1)
        is_dmrs = (grid.kind[layer].reshape(ANCHORS, 12, 2)[:, :, group] == DMRS).all(axis=1)
        if np.any(present[layer] & ~is_dmrs):
            raise ValueError("present anchor without 12 DMRS REs")

    g_i = np.where(present, g18(a_i), 0)
    g_q = np.where(present, g18(a_q), 0)
    s = g_i * g_i + g_q * g_q

    gate = np.zeros((layers, ANCHORS), dtype=bool)
    for group in (0, 1):
        members = [layer for layer in range(layers) if layer >> 1 == group]
        if not members:
            continue
        count = present[members].sum(axis=0)
        residual = residual_energy(energy[:, group], np.where(present[members], s[members], 0))
        for layer in members:
            gate[layer] = present[layer] & gate_pass(s[layer], residual, count, threshold)
    return Anchors(present.copy(), gate, g_i, g_q)
