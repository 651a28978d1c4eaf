# ----------------------------------------------------------------------------
# crs.py: CRS descrambling, inverse FFT and delay profile
# ----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import fft
import tables
from numeric import sat, usat

PILOTS = 12
FIRST_PILOT = 104
SEARCH_BINS = 85


@dataclass
class DelayProfile:
    bins: np.ndarray
    peak_bin: int
    first_bin: int
    peak_value: int


def pilot_shift(port, symbol):
    # v of port 0 is 0 in symbol 0 and 3 in symbol 4, port 1 the opposite
    return 0 if (port == 0) == (symbol == 0) else 3


def pilot_subcarriers(port, symbol, cell_id):
    v = pilot_shift(port, symbol)
    return [6 * m + (v + cell_id % 6) % 6 for m in range(PILOTS)]


def subcarrier_bin(k):
    return (k - 36) % 256 if k < 36 else (k - 35) % 256


def c_init(cell_id, slot, symbol):
    return (1 << 10) * (7 * (slot + 1) + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + 1


def scrambling(cell_id, slot, symbol):
    bits = tables.gold_sequence(c_init(cell_id, slot, symbol), 2 * PILOTS, 2 * FIRST_PILOT)
    a = [1 - 2 * bits[2 * m] for m in range(PILOTS)]
    b = [1 - 2 * bits[2 * m + 1] for m in range(PILOTS)]
    return a, b


def tone_buffers(spectra, cell_id, half_frame):
    # spectra: {symbol: (re, im)} for symbols 0 and 4 of the slot after the PSS
    slot = 1 if half_frame == 0 else 11
    tones = []
    for port in range(2):
        tone_re = np.zeros(256, dtype=np.int64)
        tone_im = np.zeros(256, dtype=np.int64)
        for symbol in (0, 4):
            y_re, y_im = spectra[symbol]
            a, b = scrambling(cell_id, slot, symbol)
            for m, k in enumerate(pilot_subcarriers(port, symbol, cell_id)):
                value_re = a[m] * y_re[subcarrier_bin(k)] + b[m] * y_im[subcarrier_bin(k)]
                value_im = a[m] * y_im[subcarrier_bin(k)] - b[m] * y_re[subcarrier_bin(k)]
                address = (k - 36) % 256
                tone_re[address] = sat(value_re << 2, 24)
                tone_im[address] = sat(value_im << 2, 24)
        tones.append((tone_re, tone_im))
    return tones


def delay_profile(tones):
    profile = np.zeros(256, dtype=np.int64)
    for tone_re, tone_im in tones:
        out_re, out_im = fft.inverse(tone_re, tone_im)
        profile = usat(profile + usat((out_re * out_re + out_im * out_im) >> 8, 32), 32)

    searched = profile[:SEARCH_BINS]
    peak_bin = int(np.argmax(searched))
    peak_value = int(searched[peak_bin])
    first_bin = int(np.nonzero(8 * searched >= peak_value)[0][0])
    return DelayProfile(profile, peak_bin, first_bin, peak_value)
