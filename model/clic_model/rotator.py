"""Phase to (w_c, w_s), about 16384 e^(j 2 pi p / 65536)."""
import math

import numpy as np

TABLE_COS = np.array([math.floor(16384 * math.cos(2 * math.pi * i / 256) + 0.5) for i in range(64)],
                     dtype=np.int64)
TABLE_SIN = np.array([math.floor(16384 * math.sin(2 * math.pi * i / 256) + 0.5) for i in range(64)],
                     dtype=np.int64)
FINE_STEP = 25736


def rotate(phase):
    phase = np.asarray(phase, dtype=np.int64) & 0xFFFF
    quadrant = phase >> 14
    coarse = (phase >> 8) & 0x3F
    fine = phase & 0xFF
    c0 = TABLE_COS[coarse]
    s0 = TABLE_SIN[coarse]
    d = (fine * FINE_STEP) >> 12
    c1 = c0 - ((s0 * d) >> 16)
    s1 = s0 + ((c0 * d) >> 16)
    w_c = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c1, -s1, -c1], s1)
    w_s = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s1, c1, -s1], -c1)
    return w_c, w_s


def sweep_phase(theta, k):
    """Phase of subcarrier k, accumulated from 0 at subcarrier 0."""
    return (int(theta) * np.asarray(k, dtype=np.int64)) & 0xFFFF
