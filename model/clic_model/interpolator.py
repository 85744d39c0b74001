"""Channel per RE from the anchors of its bundle."""
import numpy as np

RAMP_STEP = 2731


def ramp_delta(h0, h1):
    return ((h1 - h0) * RAMP_STEP) >> 10


def ramp(h0, h1, m):
    delta = ramp_delta(h0, h1)
    return ((h0 << 6) + (delta >> 1) + (m - 12) * delta + 32) >> 6


def channel(anchors, grid, k):
    """H, usable flag and bundle flag per layer at subcarriers k.

    Returns (h_i, h_q, usable, kept), each of shape (layers, len(k)).
    """
    k = np.asarray(k, dtype=np.int64)
    bundle = k // 48
    m = k % 48
    run = grid.run_of_prb[k // 12]
    first = 2 * bundle
    second = first + 1
    use0 = anchors.present[:, first] & grid.covers(run, first)[None, :]
    use1 = anchors.present[:, second] & grid.covers(run, second)[None, :]

    h_i = np.zeros(use0.shape, dtype=np.int64)
    h_q = np.zeros(use0.shape, dtype=np.int64)
    for g, h in ((anchors.g_i, h_i), (anchors.g_q, h_q)):
        h0 = g[:, first]
        h1 = g[:, second]
        both = np.where(m < 12, h0, np.where(m >= 36, h1, ramp(h0, h1, m)))
        h[:] = np.where(use0 & use1, both, np.where(use0, h0, np.where(use1, h1, 0)))

    kept = (use0 & anchors.gate[:, first]) | (use1 & anchors.gate[:, second])
    return h_i, h_q, use0 | use1, kept
