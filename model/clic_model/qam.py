"""QAM levels and scales."""
import math

import numpy as np

BITS_PER_SYMBOL = (2, 4, 6, 8)
ENERGY = (2, 10, 42, 170)

# scale per nd2 (0: one CDM group without data, 1: two) and modulation
DATA_SCALE = {0: (2048, 916, 447, 222), 1: (1448, 648, 316, 157)}
DMRS_SCALE = 2048


def scale_from_energy(nd2, modulation):
    energy = ENERGY[modulation]
    amplitude = math.sqrt(2.0 / energy) if nd2 == 0 else math.sqrt(1.0 / energy)
    return math.floor(2048 * amplitude + 0.5)


def axis_levels(bits):
    """Levels of one axis from its bits, shape (symbols, m), b0 first."""
    bits = np.asarray(bits, dtype=np.int64)
    m = bits.shape[1]
    inner = np.ones(bits.shape[0], dtype=np.int64)
    for i in range(m - 1, 0, -1):
        inner = (1 << (m - i)) - (1 - 2 * bits[:, i]) * inner
    return (1 - 2 * bits[:, 0]) * inner


def symbol_levels(bits, modulation):
    """I and Q levels of QAM symbols, bits shape (symbols, 2m) in b0, b1, ... order."""
    bits = np.asarray(bits, dtype=np.int64)
    return axis_levels(bits[:, 0::2]), axis_levels(bits[:, 1::2])


def entry_code(level):
    return (np.asarray(level) + 15) >> 1


def code_level(code):
    return 2 * np.asarray(code, dtype=np.int64) - 15
