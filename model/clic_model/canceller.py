"""Canceller lane arithmetic."""
import numpy as np

from .fixed import saturate


def cancel(y_i, y_q, h_i, h_q, x_i, x_q, w_c, w_s):
    """Cancelled values; h and x have a leading layer axis, zero for dropped layers."""
    p_i = h_i * x_i - h_q * x_q
    p_q = h_i * x_q + h_q * x_i
    s_i = saturate(p_i.sum(axis=0) >> 9, 24)
    s_q = saturate(p_q.sum(axis=0) >> 9, 24)
    z_i = (s_i * w_c - s_q * w_s) >> 14
    z_q = (s_i * w_s + s_q * w_c) >> 14
    out_i = saturate(((np.asarray(y_i, dtype=np.int64) << 4) - z_i + 8) >> 4, 16)
    out_q = saturate(((np.asarray(y_q, dtype=np.int64) << 4) - z_q + 8) >> 4, 16)
    return out_i, out_q
