# ----------------------------------------------------------------------------
# capture.py: capture words and replay normalization
# ----------------------------------------------------------------------------

import numpy as np

CAPTURE_WORDS = 20480


def pack_words(i0, q0, i1, q1, gain):
    words = (np.asarray(i0, dtype=np.int64) & 0x1FF)
    words |= (np.asarray(q0, dtype=np.int64) & 0x1FF) << 9
    words |= (np.asarray(i1, dtype=np.int64) & 0x1FF) << 18
    words |= (np.asarray(q1, dtype=np.int64) & 0x1FF) << 27
    words |= (np.asarray(gain, dtype=np.int64) & 0x7) << 36
    return words


def field(words, low, width):
    value = (words >> low) & ((1 << width) - 1)
    return np.where(value >= (1 << (width - 1)), value - (1 << width), value)


def normalize(words):
    # Samples 2w and 2w + 1 as x << g, in columns re0, im0, re1, im1
    words = np.asarray(words, dtype=np.int64)
    gain = (words >> 36) & 0x7
    columns = [field(words, low, 9) << gain for low in (0, 9, 18, 27)]
    return np.stack(columns, axis=-1)


def window(normalized, first, last):
    # Normalized words first .. last as complex sample pairs, shape (n, 2)
    block = normalized[first:last + 1]
    real = block[:, [0, 2]]
    imag = block[:, [1, 3]]
    return real, imag
