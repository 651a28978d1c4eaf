# ----------------------------------------------------------------------------
# fft.py: 256-point radix-2^2 FFT, exact array program
# ----------------------------------------------------------------------------

import numpy as np

import tables
from numeric import bitrev, wrap

POINTS = 256
WR = np.array(tables.twiddle_re(), dtype=np.int64)
WI = np.array(tables.twiddle_im(), dtype=np.int64)
QUARTER_ORDER = (0, 2, 1, 3)
BIN_OF_OUTPUT = np.array([bitrev(i, 8) for i in range(POINTS)])


def butterfly(re, im, first, second, rotate=False):
    u_re, u_im = re[first], im[first]
    v_re, v_im = re[second], im[second]
    if rotate:
        v_re, v_im = v_im, -v_re
    re[first], im[first] = (u_re + v_re) >> 1, (u_im + v_im) >> 1
    re[second], im[second] = (u_re - v_re) >> 1, (u_im - v_im) >> 1


def transform_outputs(x_re, x_im):
    # Returns the outputs in pipeline order: output i is bin bitrev8(i)
    re = np.array(x_re, dtype=np.int64)
    im = np.array(x_im, dtype=np.int64)
    for stage in range(4):
        size = POINTS >> (2 * stage)
        half = size // 2
        quarter = size // 4
        for base in range(0, POINTS, size):
            n = np.arange(half)
            butterfly(re, im, base + n, base + n + half)
            n = np.arange(quarter)
            butterfly(re, im, base + n, base + n + quarter)
            butterfly(re, im, base + half + n, base + half + n + quarter, rotate=True)

            if stage < 3:
                n = np.arange(size)
                exponent = np.array([QUARTER_ORDER[q] for q in n // quarter]) * (n % quarter) * (4 ** stage)
                a, b = re[base + n], im[base + n]
                wr, wi = WR[exponent], WI[exponent]
                re[base + n] = wrap((a * wr - b * wi + 8192) >> 14, 24)
                im[base + n] = wrap((a * wi + b * wr + 8192) >> 14, 24)
    return re, im


def forward(x_re, x_im):
    # Spectrum in natural bin order
    out_re, out_im = transform_outputs(x_re, x_im)
    spectrum_re = np.empty(POINTS, dtype=np.int64)
    spectrum_im = np.empty(POINTS, dtype=np.int64)
    spectrum_re[BIN_OF_OUTPUT] = out_re
    spectrum_im[BIN_OF_OUTPUT] = out_im
    return spectrum_re, spectrum_im


def inverse(x_re, x_im):
    spectrum_re, spectrum_im = forward(x_re, -np.asarray(x_im, dtype=np.int64))
    return spectrum_re, -spectrum_im
