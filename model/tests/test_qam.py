import itertools
import math

import numpy as np
import pytest

from clic_model import qam


def all_symbols(scheme):
    width = 2 * (scheme + 1)
    bits = np.array(list(itertools.product((0, 1), repeat=width)))
    return bits, qam.symbol_levels(bits, scheme)


@pytest.mark.parametrize("scheme", range(4))
def test_levels_are_the_odd_grid(scheme):
    _, (level_i, level_q) = all_symbols(scheme)
    side = 1 << (scheme + 1)
    expected = set(range(-side + 1, side, 2))
    assert set(level_i.tolist()) == expected
    assert set(level_q.tolist()) == expected


@pytest.mark.parametrize("scheme", range(4))
def test_mean_energy(scheme):
    _, (level_i, level_q) = all_symbols(scheme)
    assert np.mean(level_i ** 2 + level_q ** 2) == qam.ENERGY[scheme]


@pytest.mark.parametrize("scheme", range(1, 4))
def test_gray_mapping(scheme):
    bits, (level_i, _) = all_symbols(scheme)
    axis_bits = {}
    for row, level in zip(bits[:, 0::2], level_i):
        axis_bits[int(level)] = tuple(row)
    levels = sorted(axis_bits)
    for low, high in zip(levels, levels[1:]):
        assert sum(a != b for a, b in zip(axis_bits[low], axis_bits[high])) == 1


def test_table_entries():
    # TS 38.211 table values, without the normalization
    assert [v.tolist() for v in qam.symbol_levels([[0, 1]], 0)] == [[1], [-1]]
    assert [v.tolist() for v in qam.symbol_levels([[0, 0, 1, 1]], 1)] == [[3], [3]]
    assert [v.tolist() for v in qam.symbol_levels([[1, 0, 0, 1]], 1)] == [[-1], [3]]
    assert [v.tolist() for v in qam.symbol_levels([[0, 0, 1, 0, 1, 0]], 2)] == [[7], [3]]
    assert [v.tolist() for v in qam.symbol_levels([[1, 1, 1, 1, 1, 1, 1, 1]], 3)] == [[-15], [-15]]


def test_entry_codes():
    levels = np.arange(-15, 16, 2)
    codes = qam.entry_code(levels)
    assert codes.tolist() == list(range(16))
    assert np.array_equal(qam.code_level(codes), levels)


@pytest.mark.parametrize("nd2", (0, 1))
def test_scale_table(nd2):
    for scheme in range(4):
        energy = qam.ENERGY[scheme]
        exact = 2048 * (math.sqrt(2) if nd2 == 0 else 1) / math.sqrt(energy)
        assert qam.DATA_SCALE[nd2][scheme] == round(exact)
        assert qam.scale_from_energy(nd2, scheme) == round(exact)


def test_scaled_symbol_fits_13_bits():
    largest = max(15 * scale for row in qam.DATA_SCALE.values() for scale in row[3:])
    assert largest == 3330
    assert largest < 1 << 12
