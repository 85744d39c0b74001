import numpy as np
import pytest

from clic_model.gold import gold_bits


def gold_reference(c_init, count):
    """TS 38.211 section 5.2.1, written out bit by bit."""
    nc = 1600
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(count + nc):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(count)]


@pytest.mark.parametrize("c_init", [0, 1, 1001, 0x12345, 0x5A5A5A5, (1 << 31) - 1])
def test_first_bits_match_recursion(c_init):
    assert gold_bits(c_init, 300).tolist() == gold_reference(c_init, 300)


def test_bits_of_crb_72():
    # the first DMRS value of a subband at CRB 72 uses Gold bits 864 and 865
    reference = gold_reference(1002, 900)
    assert gold_bits(1002, 900)[864:866].tolist() == reference[864:866]


def test_cached_prefix_is_stable():
    long = gold_bits(77, 5000)
    assert np.array_equal(gold_bits(77, 100), long[:100])
