# ----------------------------------------------------------------------------
# sss.py: SSS descrambling and cell identity decision
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import tables
from numeric import sat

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


def hard_bits(pss_re, pss_im, sss_re, sss_im, root):
    d_re, d_im = ZC[root]
    y_re = sat(pss_re[SSS_BINS] >> 4, 16)
    y_im = sat(pss_im[SSS_BINS] >> 4, 16)
    p_re = sat((y_re * d_re + y_im * d_im) >> 11, 16)
    p_im = sat((y_im * d_re - y_re * d_im) >> 11, 16)

    s_re = sat(sss_re[SSS_BINS] >> 4, 16)
    s_im = sat(sss_im[SSS_BINS] >> 4, 16)
    return (s_re * p_re + s_im * p_im < 0).astype(np.int64)


def best_shift(descrambled):
    s = np.array(tables.SSS_S_BITS, dtype=np.int64)
    n = np.arange(31)
    agreements = [int(np.sum(descrambled == s[(n + shift) % 31])) for shift in range(31)]
    best = max(agreements)
    return agreements.index(best), best


def decide(pss_re, pss_im, sss_re, sss_im, root):
    bits = hard_bits(pss_re, pss_im, sss_re, sss_im, root)
    c = np.array(tables.SSS_C_BITS, dtype=np.int64)
    z = np.array(tables.SSS_Z_BITS, dtype=np.int64)
    n = np.arange(31)

    even = bits[0::2] ^ c[(n + root) % 31]
    e, even_count = best_shift(even)
    odd = bits[1::2] ^ c[(n + root + 3) % 31] ^ z[(n + e % 8) % 31]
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
    return SssDecision(valid, half_frame, metric, n_id_1, cell_id, m0, m1)
