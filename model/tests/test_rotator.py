import math

import numpy as np

from clic_model.rotator import rotate, sweep_phase

PHASES = np.arange(65536)


def test_quadrant_points():
    w_c, w_s = rotate(np.array([0, 16384, 32768, 49152]))
    assert w_c.tolist() == [16384, 0, -16384, 0]
    assert w_s.tolist() == [0, 16384, 0, -16384]


def test_error_within_first_order_bound():
    w_c, w_s = rotate(PHASES)
    exact = 16384 * np.exp(2j * np.pi * PHASES / 65536)
    error = np.abs(w_c + 1j * w_s - exact)

    # second-order term of the largest fine step, plus table rounding and two floors
    fine = 255 * 2 * math.pi / 65536
    bound = 16384 * fine ** 2 / 2 + math.sqrt(0.5) + 2.0
    assert error.max() <= bound


def test_magnitude_error():
    w_c, w_s = rotate(PHASES)
    magnitude = np.abs(w_c + 1j * w_s) / 16384
    assert np.abs(magnitude - 1).max() < 4e-4


def test_fits_16_bits():
    w_c, w_s = rotate(PHASES)
    assert max(np.abs(w_c).max(), np.abs(w_s).max()) < 32768


def test_phase_accumulates_modulo():
    assert sweep_phase(1966, np.array([0, 1, 34])).tolist() == [0, 1966, (1966 * 34) % 65536]
