#!/usr/bin/env python3
# =============================================================================
# phi_bias_study.py: CFO estimate bias under an equal second path
# =============================================================================

import argparse
import multiprocessing
import os
import pathlib
import sys
from types import SimpleNamespace

os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

parser = argparse.ArgumentParser(description="Bias of phi under a second path of 0 dB, by root and delay.")
parser.add_argument("--model", default=str(pathlib.Path(__file__).resolve().parent.parent / "model"))
parser.add_argument("--processes", type=int, default=4)
arguments = parser.parse_args()
sys.path.insert(0, arguments.model)

import capture  # noqa: E402
import cfo  # noqa: E402
import correlator  # noqa: E402
import halfband  # noqa: E402
import lte_signal  # noqa: E402
import sequencer  # noqa: E402
from lte_signal import Cell, Path  # noqa: E402
from peak_list import HALF_FRAME_LAGS  # noqa: E402

HZ_PER_STEP = 3.84e6 / 64 / 65536
CELLS_PER_ROOT = 3
DELAYS = range(1, 41)
PHASES = 24
CFO_HZ = 5000.0
GAINS = np.full(capture.CAPTURE_WORDS, 2)


# -----------------------------------------------------------------------------
# Estimate at the cell's own lag
# -----------------------------------------------------------------------------

def estimate(normalized, lag, root):
    reference = lag + HALF_FRAME_LAGS
    first, last = sequencer.CFO_WINDOW
    real, imag = capture.window(normalized, reference + first, reference + last)
    y_re, y_im = halfband.decimate(real, imag)
    c_re, c_im = correlator.correlator_input(y_re, y_im)
    seg_re, seg_im = correlator.segment_sums(c_re, c_im, root)
    return cfo.estimate(seg_re[-first], seg_im[-first])


def trial(job):
    index, delay = job
    rng = np.random.default_rng(5000 + index)
    position = 2 * int(rng.integers(300, HALF_FRAME_LAGS - 600)) + int(rng.integers(2))
    n_id_1 = int(rng.integers(0, 168))
    root = index % 3
    subframe = int(rng.choice([0, 5]))
    cfo_hz = float(rng.uniform(-CFO_HZ, CFO_HZ))

    # Both paths from one seed, so the echo can be turned by an exact phase
    def path_signal(path):
        cell = Cell(n_id_1, root, position, subframe, cfo_hz, 50.0, [path])
        return lte_signal.cell_signal(cell, np.random.default_rng(index))

    first = path_signal(Path(0, 0.0))
    echo = path_signal(Path(delay, 0.0))
    errors = []
    for phase in range(PHASES):
        samples = first + np.exp(2j * np.pi * phase / PHASES) * echo
        normalized = capture.normalize(lte_signal.quantize(samples, GAINS))
        errors.append(estimate(normalized, position // 2, root) * HZ_PER_STEP - cfo_hz)
    return root, delay, max(abs(error) for error in errors)


def main():
    jobs = [(index, delay) for delay in DELAYS for index in range(3 * CELLS_PER_ROOT)]
    with multiprocessing.Pool(arguments.processes) as pool:
        rows = pool.map(trial, jobs)

    print(f"Largest |phi error| in Hz over {CELLS_PER_ROOT} cells of each root and {PHASES} echo phases, "
          f"second path of 0 dB, CFO within {CFO_HZ / 1000:.0f} kHz, no noise")
    print(f"{'delay':>5}  {'root 0':>7}  {'root 1':>7}  {'root 2':>7}")
    for delay in DELAYS:
        worst = [max(row[2] for row in rows if row[0] == root and row[1] == delay) for root in range(3)]
        print(f"{delay:>5}  {worst[0]:>7.0f}  {worst[1]:>7.0f}  {worst[2]:>7.0f}")
    print(f"largest over all delays: root 0 {max(row[2] for row in rows if row[0] == 0):.0f} Hz, "
          f"roots 1 and 2 {max(row[2] for row in rows if row[0] != 0):.0f} Hz")


if __name__ == "__main__":
    main()
