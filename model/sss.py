# ----------------------------------------------------------------------------
# sss.py: SSS descrambling and cell identity decision
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import cfo
import tables
from numeric import sat, wrap

ZC = [tuple(np.array(part, dtype=np.int64) for part in tables.zc_table(root)) for root in range(3)]
SSS_BINS = np.array([tables.pss_bin(n) % 256 for n in range(62)])
NID1_TABLE = tables.sss_nid1_table()
METRIC_THRESHOLD = 50


@dataclass
class SssDecision:
    valid: bool
    half_frame: int
    metric: int
    n_id_1: int
    cell_id: int
    m0: int
    m1: int
    lane: int = 0
    residual: int = 0
    phi_crs: int = 0


# Decision lanes: the SSS bits are cut at 0, +90, -90 and 180 degrees from the PSS
# channel estimate, so a residual CFO that turns the SSS symbol by any angle
# still leaves one lane within 45 degrees of it.
LANE_0 = 0
LANE_PLUS_90 = 1
LANE_MINUS_90 = 2
LANE_180 = 3

SUM_WIDTH = 40
TURN_WIDTH = 20
CORDIC_ITERATIONS = 12
CORDIC_WIDTH = 22

# 64 / 274: the SSS symbol lies 274 samples before the PSS, and phi is in
# 2^-22 turns per sample
PHASE_GAIN = 15308


def products(pss_re, pss_im, sss_re, sss_im, root):
    """Y' conj(P) for each SSS element, at full precision."""
    d_re, d_im = ZC[root]
    y_re = sat(pss_re[SSS_BINS] >> 4, 16)
    y_im = sat(pss_im[SSS_BINS] >> 4, 16)
    p_re = sat((y_re * d_re + y_im * d_im) >> 11, 16)
    p_im = sat((y_im * d_re - y_re * d_im) >> 11, 16)

    s_re = sat(sss_re[SSS_BINS] >> 4, 16)
    s_im = sat(sss_im[SSS_BINS] >> 4, 16)
    return s_re * p_re + s_im * p_im, s_im * p_re - s_re * p_im


def lane_bits(real, imag):
    zero = (real < 0).astype(np.int64)
    plus_90 = (imag < 0).astype(np.int64)
    return [zero, plus_90, 1 - plus_90, 1 - zero]


def lane_sums(real, imag, bits):
    """Decision-directed sums of lanes 0 and +90, sum of (1 - 2 b) x, at full precision.
    Lanes 180 and -90 are their negations."""
    sums = []
    for lane_bits_ in bits[:2]:
        sign = 1 - 2 * lane_bits_
        sums.append((wrap(int(np.sum(sign * real)), SUM_WIDTH), wrap(int(np.sum(sign * imag)), SUM_WIDTH)))
    return sums


def turn_shift(z_re, z_im):
    """Right shift that brings both components of a lane sum into TURN_WIDTH bits."""
    magnitude = max(z if z >= 0 else ~z for z in (z_re, z_im))
    return max(0, magnitude.bit_length() - (TURN_WIDTH - 1))


def best_shift(descrambled):
    s = np.array(tables.SSS_S_BITS, dtype=np.int64)
    n = np.arange(31)
    agreements = [int(np.sum(descrambled == s[(n + shift) % 31])) for shift in range(31)]
    best = max(agreements)
    return agreements.index(best), best


def residual_phase(z_re, z_im, negated=False):
    """SSS against PSS turn in 2^-16 turns, and the matching phi step. A negated
    lane takes the angle of its positive sum, turned by 180 degrees."""
    shift = turn_shift(z_re, z_im)
    theta = cfo.vectoring_angle(z_re >> shift, z_im >> shift, CORDIC_ITERATIONS, CORDIC_WIDTH)
    if negated:
        theta = wrap(theta + 32768, 16)
    return theta, (theta * PHASE_GAIN + (1 << 15)) >> 16


def decide(pss_re, pss_im, sss_re, sss_im, root, phi=0):
    real, imag = products(pss_re, pss_im, sss_re, sss_im, root)
    bits = lane_bits(real, imag)
    sums = lane_sums(real, imag, bits)
    c = np.array(tables.SSS_C_BITS, dtype=np.int64)
    z = np.array(tables.SSS_Z_BITS, dtype=np.int64)
    n = np.arange(31)

    # Even half of every lane; the first lane with the most agreements goes on
    lane, e, even_count = 0, 0, -1
    for index, lane_bits_ in enumerate(bits):
        shift, count = best_shift(lane_bits_[0::2] ^ c[(n + root) % 31])
        if count > even_count:
            lane, e, even_count = index, shift, count

    odd = bits[lane][1::2] ^ c[(n + root + 3) % 31] ^ z[(n + e % 8) % 31]
    o, odd_count = best_shift(odd)

    if e < o:
        half_frame, m0, m1 = 0, e, o
    else:
        half_frame, m0, m1 = 1, o, e
    n_id_1 = NID1_TABLE[m0][m1]
    metric = even_count + odd_count
    in_table = n_id_1 != 0xFF
    cell_id = 3 * n_id_1 + root if in_table else 0x1FF
    valid = in_table and metric >= METRIC_THRESHOLD
    positive = LANE_PLUS_90 if lane in (LANE_PLUS_90, LANE_MINUS_90) else LANE_0
    theta, step = residual_phase(*sums[positive], negated=lane in (LANE_MINUS_90, LANE_180))
    phi_crs = sat(phi - step, 16)
    return SssDecision(valid, half_frame, metric, n_id_1, cell_id, m0, m1, lane, theta, phi_crs)
