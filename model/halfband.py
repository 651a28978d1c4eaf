# ----------------------------------------------------------------------------
# halfband.py: 3.84 to 1.92 Msps halfband decimator
# ----------------------------------------------------------------------------

import numpy as np

from numeric import sat


def decimate_component(even, odd):
    # History is cleared at the window start, so samples before it are zero
    count = len(even)
    odd_padded = np.concatenate([np.zeros(2, dtype=np.int64), odd])
    w = np.arange(count - 1)
    total = (-odd_padded[w] + 9 * odd_padded[w + 1] + 16 * even[w]
             + 9 * odd[w] - odd[w + 1])
    return sat(total >> 5, 16)


def decimate(real, imag):
    # Words a .. b give y[a] .. y[b - 1]
    y_re = decimate_component(real[:, 0], real[:, 1])
    y_im = decimate_component(imag[:, 0], imag[:, 1])
    return y_re, y_im
