# ----------------------------------------------------------------------------
# numeric.py: saturation, wrapping and bit helpers
# ----------------------------------------------------------------------------

import numpy as np


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def usat(value, width):
    high = (1 << width) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return max(0, min(high, value))


def wrap(value, width):
    mask = (1 << width) - 1
    half = 1 << (width - 1)
    if isinstance(value, np.ndarray):
        return ((value + half) & mask) - half
    return ((value + half) & mask) - half


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result
