#!/usr/bin/env python3
# =============================================================================
# echo_study.py: two-path replay study of the candidate path
# =============================================================================

import argparse
import multiprocessing
import pathlib
import sys
from types import SimpleNamespace

import numpy as np

parser = argparse.ArgumentParser(description="Replay one candidate per capture under two-path channels.")
parser.add_argument("--model", default=str(pathlib.Path(__file__).resolve().parent.parent / "model"),
                    help="model folder (an older checkout's model gives the figures before a change)")
parser.add_argument("--trials", type=int, default=96)
parser.add_argument("--processes", type=int, default=4)
arguments = parser.parse_args()
sys.path.insert(0, arguments.model)

import capture  # noqa: E402
import lte_signal  # noqa: E402
import sequencer  # noqa: E402
from lte_signal import Cell, Path  # noqa: E402

GAIN = 2
ECHO_DELAYS = (18, 19, 20, 21, 22)
ECHO_PHASES = range(8)


# -----------------------------------------------------------------------------
# Capture and replay
# -----------------------------------------------------------------------------

def make_capture(cells, seed, noise_db=None):
    rng = np.random.default_rng(seed)
    samples = np.zeros(lte_signal.CAPTURE_SAMPLES, dtype=complex)
    for cell in cells:
        samples += lte_signal.cell_signal(cell, rng)
    if noise_db is not None:
        sigma = 10 ** (noise_db / 20) / np.sqrt(2)
        samples += sigma * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    return lte_signal.quantize(samples, np.full(capture.CAPTURE_WORDS, GAIN))


def replay(cell, cells, seed, noise_db=None):
    normalized = capture.normalize(make_capture(cells, seed, noise_db))
    entry = SimpleNamespace(lag=cell.position // 2, root=cell.n_id_2, metric=0)
    candidate = sequencer.replay(normalized, 0, entry)
    decision = candidate.decision
    identity = decision.valid and decision.cell_id == cell.cell_id
    profile = candidate.profile
    bins = (profile.peak_bin, profile.first_bin) if profile is not None else (None, None)
    return identity, decision.metric, candidate.phi, bins


# -----------------------------------------------------------------------------
# Clean cell, echo near 20 samples
# -----------------------------------------------------------------------------

def echo_trial(job):
    delay, seed = job
    cell = Cell(22, 2, 8000, 0, 0.0, 50.0, [Path(0, 0.0), Path(delay, -7.5)])
    identity, _, phi, (peak, first) = replay(cell, [cell], seed)
    right = identity and peak == 8 and first is not None and 6 <= first <= 8
    return delay, seed, phi, peak, first, right


def equal_trial(seed):
    cell = Cell(22, 2, 8000, 0, 0.0, 50.0, [Path(0, 0.0), Path(20, 0.0)])
    identity, metric, phi, (peak, first) = replay(cell, [cell], seed)
    return seed, phi, identity, metric, peak, first


# -----------------------------------------------------------------------------
# Two-path cell among two weaker cells
# -----------------------------------------------------------------------------

def mixed_trial(index):
    rng = np.random.default_rng(1000 + index)
    delay = int(rng.integers(1, 60))
    gain_db = float(rng.choice([-10.0, -7.5, -5.0, -3.0, 0.0]))
    cfo_hz = float(rng.uniform(-12000.0, 12000.0))
    cell = Cell(int(rng.integers(0, 168)), int(rng.integers(0, 3)), 8000, 0, cfo_hz, 50.0,
                [Path(0, 0.0), Path(delay, gain_db)])
    others = [Cell(int(rng.integers(0, 168)), int(rng.integers(0, 3)), int(rng.integers(100, 19000)), 0,
                   float(rng.uniform(-9000.0, 9000.0)), 40.0 + float(rng.uniform(-2.0, 0.0)))
              for _ in range(2)]
    identity, metric, _, (peak, first) = replay(cell, [cell] + others, index, noise_db=20.0)
    first_right = first is not None and first <= 8 + delay and peak is not None
    return index, delay, gain_db, round(cfo_hz), identity, metric, first_right


def main():
    with multiprocessing.Pool(arguments.processes) as pool:
        echoes = pool.map(echo_trial, [(delay, seed) for delay in ECHO_DELAYS for seed in ECHO_PHASES])
        mixed = pool.map(mixed_trial, range(arguments.trials))
        equals = pool.map(equal_trial, range(12))

    print("clean cell 68, paths 0 dB at 0 and -7.5 dB at d, CFO 0, no noise")
    print(f"{'delay':>5}  {'right':>5}  peak bins by phase")
    for delay in ECHO_DELAYS:
        rows = [row for row in echoes if row[0] == delay]
        print(f"{delay:>5}  {sum(row[5] for row in rows):>2} / {len(rows)}  {' '.join(str(row[3]) for row in rows)}")

    print()
    print("clean cell 68, two equal paths at 0 and 20 samples, CFO 0, no noise, 12 phases")
    print(f"identity right  {sum(row[2] for row in equals)} of {len(equals)}")
    for row in equals:
        print(f"  phase {row[0]:>2}: phi {row[1]:>6}, identity {'right' if row[2] else 'missed'}, "
              f"metric {row[3]}, peak {row[4]}, first {row[5]}")

    print()
    print("two-path cell at 50 dB with two cells at 38 to 40 dB, noise at 20 dB")
    print(f"identity right  {sum(row[4] for row in mixed)} of {len(mixed)}")
    for row in mixed:
        if not row[4]:
            print(f"  missed: trial {row[0]}, echo {row[1]} samples at {row[2]} dB, CFO {row[3]} Hz, metric {row[5]}")


if __name__ == "__main__":
    main()
