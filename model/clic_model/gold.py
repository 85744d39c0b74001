"""Gold sequence of TS 38.211 section 5.2.1."""
from functools import lru_cache

import numpy as np

NC = 1600


@lru_cache(maxsize=256)
def _gold(c_init, count):
    total = count + NC + 31
    x1 = np.zeros(total, dtype=np.uint8)
    x2 = np.zeros(total, dtype=np.uint8)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1

    # 28 new bits per step only depend on bits already computed
    for start in range(0, total - 31, 28):
        stop = min(start + 28, total - 31)
        x1[start + 31:stop + 31] = x1[start + 3:stop + 3] ^ x1[start:stop]
        x2[start + 31:stop + 31] = (x2[start + 3:stop + 3] ^ x2[start + 2:stop + 2]
                                    ^ x2[start + 1:stop + 1] ^ x2[start:stop])
    sequence = x1[NC:NC + count] ^ x2[NC:NC + count]
    sequence.flags.writeable = False
    return sequence


def gold_bits(c_init, count):
    """c(0) to c(count - 1) for this c_init."""
    size = 1 << max(10, (count - 1).bit_length())
    return _gold(c_init & 0x7FFFFFFF, size)[:count]
