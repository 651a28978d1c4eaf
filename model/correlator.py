# ----------------------------------------------------------------------------
# correlator.py: PSS segment sums and metric
# ----------------------------------------------------------------------------

import numpy as np

import tables
from numeric import sat, usat, wrap

SEGMENTS = 4
SEGMENT_LENGTH = 32
WINDOW = SEGMENTS * SEGMENT_LENGTH

REFERENCE = [tables.pss_reference(root) for root in range(3)]


def correlator_input(y_re, y_im):
    return sat(y_re >> 3, 12), sat(y_im >> 3, 12)


def segment_sums(c_re, c_im, root):
    # One lag per sample n >= 127, lag n - 127; result shape (lags, 4)
    q_re, q_im = REFERENCE[root]
    lags = len(c_re) - WINDOW + 1
    seg_re = np.zeros((lags, SEGMENTS), dtype=np.int64)
    seg_im = np.zeros((lags, SEGMENTS), dtype=np.int64)
    for n in range(WINDOW):
        a = c_re[n:n + lags]
        b = c_im[n:n + lags]
        k = n // SEGMENT_LENGTH
        seg_re[:, k] += a * q_re[n] + b * q_im[n]
        seg_im[:, k] += b * q_re[n] - a * q_im[n]

    # Registers are 18 bits wide; only an all -2048 input reaches 2^17
    return wrap(seg_re, 18), wrap(seg_im, 18)


def metric(seg_re, seg_im):
    power = np.sum(seg_re * seg_re + seg_im * seg_im, axis=-1)
    return usat(power >> 12, 24)


def correlate(y_re, y_im, root):
    c_re, c_im = correlator_input(y_re, y_im)
    seg_re, seg_im = segment_sums(c_re, c_im, root)
    return metric(seg_re, seg_im), seg_re, seg_im
