import numpy as np

from clic_model.estimator import Anchors
from clic_model.interpolator import channel, ramp, ramp_delta
from clic_model.record import Grid, Run


def accumulate(h0, h1):
    delta = ramp_delta(h0, h1)
    acc = (h0 << 6) + (delta >> 1)
    values = []
    for _ in range(12, 36):
        values.append((acc + 32) >> 6)
        acc += delta
    return values


def test_ramp_matches_accumulator():
    for h0, h1 in ((0, 2400), (1000, -1000), (-131072, 131071), (5, 6), (77, 77)):
        assert [int(ramp(h0, h1, m)) for m in range(12, 36)] == accumulate(h0, h1)


def test_ramp_steps_one_24th():
    values = [int(ramp(0, 2400, m)) for m in range(12, 36)]
    assert values[0] == 50 and values[-1] == 2350
    assert all(b - a == 100 for a, b in zip(values, values[1:]))


def anchors_with(layers, values, gates):
    anchors = Anchors.absent(layers)
    for anchor, (value, gate) in enumerate(zip(values, gates)):
        if value is not None:
            anchors.present[0, anchor] = True
            anchors.g_i[0, anchor] = value
            anchors.gate[0, anchor] = gate
    return anchors


def test_bundle_rules():
    grid = Grid(False, 0, [Run(0, 3, 1), Run(4, 6, 1), Run(8, 11, 1)], 1)
    anchors = anchors_with(1, [400, 1600, 800, 999, None, 240], [True, False, False, False, False, True])
    k = np.arange(48 * 3)
    h_i, _, usable, kept = channel(anchors, grid, k)

    # bundle 0: both usable, hold, ramp, hold; kept because anchor 0 passes
    assert h_i[0, 0] == 400 and h_i[0, 11] == 400 and h_i[0, 36] == 1600 and h_i[0, 47] == 1600
    assert h_i[0, 12] == ramp(400, 1600, 12)
    assert kept[0, :48].all()

    # bundle 1: run 4..6 covers anchor 2 only, and anchor 2 failed its gate
    assert (h_i[0, 48:84] == 800).all() and not kept[0, 48:84].any()
    assert usable[0, 48:84].all()

    # bundle 2: anchor 4 absent, anchor 5 usable for the whole bundle
    assert (h_i[0, 96:144] == 240).all() and kept[0, 96:144].all()


def test_no_usable_anchor():
    grid = Grid(False, 0, [Run(1, 2, 1)], 1)
    anchors = anchors_with(1, [400, 1600], [True, True])
    _, _, usable, _ = channel(anchors, grid, np.arange(12, 36))
    assert not usable.any()
