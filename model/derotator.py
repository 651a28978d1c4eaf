# ----------------------------------------------------------------------------
# derotator.py: NCO and complex multiplier at 3.84 Msps
# ----------------------------------------------------------------------------

import numpy as np

import tables
from numeric import sat

COS = np.array(tables.cos_table(), dtype=np.int64)
SIN = np.array(tables.sin_table(), dtype=np.int64)


def derotate(x_re, x_im, phi, offset):
    # Sample s of the window is at offset + s from the reference sample
    s = offset + np.arange(len(x_re), dtype=np.int64)
    theta = (-phi * s) % (1 << 22)
    index = theta >> 12
    c = COS[index]
    si = SIN[index]
    out_re = sat((x_re * c - x_im * si) >> 11, 16)
    out_im = sat((x_re * si + x_im * c) >> 11, 16)
    return out_re, out_im
