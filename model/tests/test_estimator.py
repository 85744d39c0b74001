import numpy as np
import pytest

from clic_model.estimator import derotate, estimate, g18, gate_pass, residual_energy
from clic_model.fixed import THRESHOLD_DEFAULT
from clic_model.record import Grid, Run


def test_default_threshold_false_alarm_rates():
    # the figures are given to two digits
    factor = THRESHOLD_DEFAULT / 256
    for present, rate in ((1, 1.3e-4), (2, 1.7e-4)):
        freedom = 12 - present
        assert (1 + factor / freedom) ** -freedom == pytest.approx(rate, abs=0.05e-4)


def test_gate_boundary_is_strict():
    # (12 - n) * 3 * S * 128 against T * R, n = 1: 4224 S against T R
    threshold = 3537
    s = 3537
    residual = 4224
    assert not gate_pass(s, residual, 1, threshold)
    assert gate_pass(s + 1, residual, 1, threshold)
    assert gate_pass(s, residual - 1, 1, threshold)


def test_gate_two_layers_in_group():
    # n = 2: 10 * 3 * 128 = 3840 per unit of S
    assert not gate_pass(10, 3840 * 10 // 256, 2, 256)
    assert gate_pass(11, 3840 * 10 // 256, 2, 256)


def test_gate_fails_without_signal_or_noise():
    assert not gate_pass(0, 0, 1, 3537)
    assert not gate_pass(0, 0, 1, 0)


def test_residual_never_negative():
    # explained energy above the measured energy leaves R = 0, so any S > 0 passes
    residual = residual_energy(np.array([100]), np.array([[1000]]))
    assert residual.tolist() == [0]
    assert gate_pass(1, residual, 1, 65535)


def test_explained_energy_sums_before_shift():
    assert residual_energy(np.array([10]), np.array([[1], [1]])).tolist() == [7]


def test_g18_rounding_and_saturation():
    # 43691 / 2^18 is a little over 1/6, so -0.5 rounds down
    assert g18(np.array([3, -3, 6, 24 * 1000])).tolist() == [1, -1, 1, 4000]
    # only a fully aligned full-scale anchor reaches the 18-bit limit
    assert g18(np.array([12 * 2 * 32767, 12 * 2 * 32768])).tolist() == [131069, 131071]
    assert g18(np.array([-12 * 2 * 32768])).tolist() == [-131072]


def test_derotation_by_quarter_turn():
    i, q = derotate(np.array([100]), np.array([0]), np.array([0]), np.array([16384]))
    assert (i.tolist(), q.tolist()) == ([0], [-100])


def test_noiseless_estimate_is_exact():
    runs = [Run(0, 127, 0b1111, (0, 0, 0, 0), 1, 4242)]
    grid = Grid(True, 0, runs, 4)
    h = [(1000, -500), (-300, 250), (20, 40), (7, -9)]
    y = np.zeros(1536, dtype=complex)
    for layer, (hi, hq) in enumerate(h):
        y += (hi + 1j * hq) * (grid.level_i[layer] + 1j * grid.level_q[layer])
    anchors = estimate(y.real.astype(int), y.imag.astype(int), 0, 3537, grid, grid.anchor_present())
    for layer, (hi, hq) in enumerate(h):
        assert set(anchors.g_i[layer].tolist()) == {4 * hi}
        assert set(anchors.g_q[layer].tolist()) == {4 * hq}
    assert anchors.gate.all()


def test_absent_group_with_one_cdm_group():
    runs = [Run(0, 127, 0b1111, (0, 0, 0, 0), 0, 4242)]
    grid = Grid(True, 0, runs, 4)
    present = grid.anchor_present()
    assert present[:2].all() and not present[2:].any()
