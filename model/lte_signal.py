# ----------------------------------------------------------------------------
# lte_signal.py: synthetic LTE downlink captures at 3.84 Msps
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

import capture
import crs
import tables

SAMPLE_RATE = 3.84e6
POINTS = 256
SLOT_SAMPLES = 1920
FRAME_SAMPLES = 38400
HALF_FRAME_SAMPLES = FRAME_SAMPLES // 2
CAPTURE_SAMPLES = 2 * capture.CAPTURE_WORDS
PSS_IN_FRAME = 276 + 5 * 274 + 18
MARGIN = 4096


@dataclass
class Path:
    delay: int
    gain_db: float
    phase: float = None     # radians; a random phase if None


@dataclass
class Cell:
    n_id_1: int
    n_id_2: int
    position: int
    subframe: int
    cfo_hz: float
    power_db: float
    paths: list = field(default_factory=lambda: [Path(0, 0.0)])

    @property
    def cell_id(self):
        return 3 * self.n_id_1 + self.n_id_2

    @property
    def lag(self):
        return self.position // 2


# ----------------------------------------------------------------------------
# Resource elements
# ----------------------------------------------------------------------------

def symbol_start(l):
    return 0 if l == 0 else 276 + (l - 1) * 274


def cyclic_prefix(l):
    return 20 if l == 0 else 18


def sss_sequence(n_id_1, n_id_2, subframe):
    m0, m1 = tables.sss_m_pair(n_id_1)
    s = 1 - 2 * np.array(tables.SSS_S_BITS)
    c = 1 - 2 * np.array(tables.SSS_C_BITS)
    z = 1 - 2 * np.array(tables.SSS_Z_BITS)
    n = np.arange(31)
    s0, s1 = s[(n + m0) % 31], s[(n + m1) % 31]
    c0, c1 = c[(n + n_id_2) % 31], c[(n + n_id_2 + 3) % 31]
    z_m0, z_m1 = z[(n + m0 % 8) % 31], z[(n + m1 % 8) % 31]
    d = np.zeros(62)
    if subframe == 0:
        d[0::2], d[1::2] = s0 * c0, s1 * c1 * z_m0
    else:
        d[0::2], d[1::2] = s1 * c0, s0 * c1 * z_m1
    return d


def symbol_spectrum(cell, port, slot, l):
    spectrum = np.zeros(POINTS, dtype=complex)
    bins = [tables.pss_bin(n) % POINTS for n in range(62)]
    if port == 0 and slot in (0, 10) and l == 6:
        spectrum[bins] = np.exp(1j * tables.zadoff_chu(cell.n_id_2))
    if port == 0 and slot in (0, 10) and l == 5:
        spectrum[bins] = sss_sequence(cell.n_id_1, cell.n_id_2, 0 if slot == 0 else 5)
    if l in (0, 4):
        a, b = crs.scrambling(cell.cell_id, slot, l)
        pilots = (np.array(a) + 1j * np.array(b)) / np.sqrt(2)
        for m, k in enumerate(crs.pilot_subcarriers(port, l, cell.cell_id)):
            spectrum[crs.subcarrier_bin(k)] = pilots[m]
    return spectrum


def port_signal(cell, port, frame_start, length):
    # Transmitted samples for capture indices -MARGIN .. length - MARGIN - 1
    signal = np.zeros(length, dtype=complex)
    first_frame = (-MARGIN - frame_start) // FRAME_SAMPLES - 1
    last_frame = (length - frame_start) // FRAME_SAMPLES + 1
    for frame in range(first_frame, last_frame + 1):
        for slot in range(20):
            slot_start = frame_start + frame * FRAME_SAMPLES + slot * SLOT_SAMPLES + MARGIN
            for l in range(7):
                spectrum = symbol_spectrum(cell, port, slot, l)
                if not spectrum.any():
                    continue
                useful = np.fft.ifft(spectrum) * np.sqrt(POINTS)
                symbol = np.concatenate([useful[-cyclic_prefix(l):], useful])
                start = slot_start + symbol_start(l)
                low, high = max(start, 0), min(start + len(symbol), length)
                if low < high:
                    signal[low:high] += symbol[low - start:high - start]
    return signal


# ----------------------------------------------------------------------------
# Channel and capture
# ----------------------------------------------------------------------------

def cell_signal(cell, rng):
    # Position: capture sample of the strongest path's PSS useful part
    pss_offset = PSS_IN_FRAME + (0 if cell.subframe == 0 else HALF_FRAME_SAMPLES)
    frame_start = cell.position - pss_offset
    length = CAPTURE_SAMPLES + 2 * MARGIN
    received = np.zeros(CAPTURE_SAMPLES, dtype=complex)
    for port in range(2):
        transmitted = port_signal(cell, port, frame_start, length)
        for path in cell.paths:
            # The draw is made for a fixed phase too, so that the other cells
            # of a capture keep their draws
            turn = rng.random()
            angle = 2 * np.pi * turn if path.phase is None else path.phase
            gain = 10 ** (path.gain_db / 20) * np.exp(1j * angle)
            start = MARGIN - path.delay
            received += gain * transmitted[start:start + CAPTURE_SAMPLES]
    n = np.arange(CAPTURE_SAMPLES)
    rotation = np.exp(2j * np.pi * (cell.cfo_hz * n / SAMPLE_RATE + rng.random()))
    return received * rotation * 10 ** (cell.power_db / 20)


def quantize(samples, gains):
    # gains: one gain index per word; samples are at the normalized scale
    gain_per_sample = np.repeat(gains, 2)
    scaled = samples / (2.0 ** gain_per_sample)
    i = np.clip(np.round(scaled.real), -256, 255).astype(np.int64)
    q = np.clip(np.round(scaled.imag), -256, 255).astype(np.int64)
    return capture.pack_words(i[0::2], q[0::2], i[1::2], q[1::2], gains)


def make_capture(cells, noise_db, gains, seed):
    rng = np.random.default_rng(seed)
    samples = np.zeros(CAPTURE_SAMPLES, dtype=complex)
    for cell in cells:
        samples += cell_signal(cell, rng)
    if noise_db is not None:
        sigma = 10 ** (noise_db / 20) / np.sqrt(2)
        samples += sigma * (rng.standard_normal(CAPTURE_SAMPLES) + 1j * rng.standard_normal(CAPTURE_SAMPLES))
    return quantize(samples, np.asarray(gains, dtype=np.int64))
