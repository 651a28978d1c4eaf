# ----------------------------------------------------------------------------
# cfo.py: CFO phase from the four segment sums
# ----------------------------------------------------------------------------

import tables
from numeric import wrap

ATAN = tables.cordic_atan()


def segment_product(seg_re, seg_im):
    p_re = 0
    p_im = 0
    for k in range(3):
        a, b = int(seg_re[k + 1]), int(seg_im[k + 1])
        c, d = int(seg_re[k]), int(seg_im[k])
        p_re += a * c + b * d
        p_im += b * c - a * d
    return wrap(p_re, 40), wrap(p_im, 40)


def vectoring_angle(p_re, p_im, iterations=16, width=42):
    re, im = p_re, p_im
    z = 0
    if re < 0:
        re, im = -re, -im
        z = -32768
    for i in range(iterations):
        if im >= 0:
            re, im = re + (im >> i), im - (re >> i)
            z += ATAN[i]
        else:
            re, im = re - (im >> i), im + (re >> i)
            z -= ATAN[i]
        re, im = wrap(re, width), wrap(im, width)
    return wrap(z, 16)


def estimate(seg_re, seg_im):
    return vectoring_angle(*segment_product(seg_re, seg_im))
