import numpy as np

from clic_model.canceller import cancel


def single(y, h, x, w=(16384, 0)):
    out_i, out_q = cancel(np.array([y.real], dtype=np.int64), np.array([y.imag], dtype=np.int64),
                          np.array([[int(h.real)]]), np.array([[int(h.imag)]]),
                          np.array([[int(x.real)]]), np.array([[int(x.imag)]]),
                          np.array([w[0]]), np.array([w[1]]))
    return int(out_i[0]) + 1j * int(out_q[0])


def test_zero_estimate_returns_input():
    assert single(1234 - 77j, 0j, 2048 + 2048j) == 1234 - 77j
    assert single(-32768 + 32767j, 0j, 0j) == -32768 + 32767j


def test_exact_cancellation():
    # H = 62.5 + 25j and x = 1 + j rebuild 37.5 + 87.5j, which rounds against y by half an LSB
    assert single(37 + 87j, 250 + 100j, 2048 + 2048j) == 0j
    assert single(38 + 88j, 250 + 100j, 2048 + 2048j) == 1 + 1j
    assert single(36 + 86j, 250 + 100j, 2048 + 2048j) == -1 - 1j


def test_rotation_applies_to_the_estimate():
    # a quarter turn moves the rebuilt interference to the Q axis
    assert single(100j, 400 + 0j, 2048 + 0j, w=(0, 16384)) == 0j


def test_output_saturates():
    assert single(32767 + 0j, -131072 + 0j, 3330 + 0j) == 32767 + 0j
    assert single(-32768 + 0j, 131071 + 0j, 3330 + 0j) == -32768 + 0j


def test_layer_sum_stays_within_24_bits():
    # four layers of the largest H and x do not reach the 24-bit limit
    h = np.array([[-131072]] * 4)
    x = np.array([[3330]] * 4)
    p_q = (h * x + h * x).sum(axis=0)
    assert abs(int(p_q[0]) >> 9) < 1 << 23
    out_i, out_q = cancel(np.array([0]), np.array([0]), h, h, x, x, np.array([16384]), np.array([0]))
    assert (out_i.tolist(), out_q.tolist()) == ([0], [32767])
