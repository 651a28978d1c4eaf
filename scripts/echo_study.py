#!/usr/bin/env python3
# =============================================================================
# echo_study.py: candidate replay under echoes and near full scale
# =============================================================================

import argparse
import multiprocessing
import pathlib
import sys
from collections import Counter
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
from peak_list import HALF_FRAME_LAGS  # noqa: E402

GAIN = 2
ECHO_DELAYS = (18, 19, 20, 21, 22)
ECHO_PHASES = range(8)

STRONG_CELLS = 12
STRONG_GAIN = 7
STRONG_LEVELS = (72.0, 76.0, 78.0, 80.0, 83.0, 86.0, 92.0)

EQUAL_CELLS = 8
EQUAL_DELAYS = range(1, 54)
EQUAL_PHASES = 12


# -----------------------------------------------------------------------------
# Capture and replay
# -----------------------------------------------------------------------------

def make_capture(cells, seed, noise_db=None, gain=GAIN):
    rng = np.random.default_rng(seed)
    samples = np.zeros(lte_signal.CAPTURE_SAMPLES, dtype=complex)
    for cell in cells:
        samples += lte_signal.cell_signal(cell, rng)
    if noise_db is not None:
        sigma = 10 ** (noise_db / 20) / np.sqrt(2)
        samples += sigma * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    return lte_signal.quantize(samples, np.full(capture.CAPTURE_WORDS, gain))


def replay(cell, cells, seed, noise_db=None, gain=GAIN, words=None):
    if words is None:
        words = make_capture(cells, seed, noise_db, gain)
    normalized = capture.normalize(words)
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


# -----------------------------------------------------------------------------
# Strong cells near the full scale
# -----------------------------------------------------------------------------

def random_cell(seed, parity, cfo_hz, power_db):
    rng = np.random.default_rng(seed)
    position = 2 * int(rng.integers(0, HALF_FRAME_LAGS)) + parity
    return Cell(int(rng.integers(0, 168)), int(rng.integers(0, 3)), position, int(rng.choice([0, 5])),
                float(rng.uniform(-cfo_hz, cfo_hz)), power_db)


def strong_cell(index, level):
    return random_cell(3000 + index, index % 2, 2000.0, level)


def strong_trial(job):
    level, index = job
    cell = strong_cell(index, level)
    identity, metric, _, (peak, first) = replay(cell, [cell], index, gain=STRONG_GAIN)
    path = 8 + cell.position % 2
    peak_right = identity and peak == path
    first_right = identity and first is not None and path - 2 <= first <= path
    return level, index, identity, metric, peak, first, peak_right, first_right


# -----------------------------------------------------------------------------
# Equal second path from 1 to 53 samples
# -----------------------------------------------------------------------------

def equal_cell(index, paths):
    cell = random_cell(4000 + index, index % 2, 1000.0, 50.0)
    cell.paths = paths
    return cell


def equal_path_trial(job):
    # Each path is made alone from the same seed, so both carry the same random
    # phases and the echo can then be turned by an exact angle on both ports.
    index, delay = job
    first_path = lte_signal.cell_signal(equal_cell(index, [Path(0, 0.0)]), np.random.default_rng(index))
    echo = lte_signal.cell_signal(equal_cell(index, [Path(delay, 0.0)]), np.random.default_rng(index))
    cell = equal_cell(index, [Path(0, 0.0), Path(delay, 0.0)])
    path = 8 + cell.position % 2

    rows = []
    for phase in range(EQUAL_PHASES):
        samples = first_path + np.exp(2j * np.pi * phase / EQUAL_PHASES) * echo
        words = lte_signal.quantize(samples, np.full(capture.CAPTURE_WORDS, GAIN))
        identity, metric, _, (peak, first) = replay(cell, [cell], index, words=words)
        peak_off = identity and min(abs(peak - path), abs(peak - path - delay)) > 1
        first_off = identity and not path - 2 <= first <= path
        rows.append((index, delay, phase, identity, metric, peak, first, peak_off, first_off))
    return rows


def main():
    with multiprocessing.Pool(arguments.processes) as pool:
        echoes = pool.map(echo_trial, [(delay, seed) for delay in ECHO_DELAYS for seed in ECHO_PHASES])
        mixed = pool.map(mixed_trial, range(arguments.trials))
        equals = pool.map(equal_trial, range(12))
        strong = pool.map(strong_trial, [(level, index) for level in STRONG_LEVELS for index in range(STRONG_CELLS)])
        equal_jobs = [(index, delay) for index in range(EQUAL_CELLS) for delay in EQUAL_DELAYS]
        equal_paths = [row for rows in pool.map(equal_path_trial, equal_jobs) for row in rows]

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

    print()
    print(f"{STRONG_CELLS} cells of one path at levels of 72 to 92 dB, gain index {STRONG_GAIN}, "
          f"CFO within 2 kHz, no noise")
    print("peak right at bin 8 for an even and 9 for an odd PSS sample, first path right up to two bins before")
    for index in range(STRONG_CELLS):
        cell = strong_cell(index, 0.0)
        print(f"  cell {index:>2}: identity {cell.cell_id:>3}, PSS sample {cell.position:>5}, "
              f"subframe {cell.subframe}, CFO {round(cell.cfo_hz):>5} Hz")
    print(f"{'level':>5}  {'identity':>8}  {'peak':>8}  {'first':>8}  metric/peak bin by cell")
    for level in STRONG_LEVELS:
        rows = [row for row in strong if row[0] == level]
        counts = "  ".join(f"{sum(row[column] for row in rows):>3} / {len(rows)}" for column in (2, 6, 7))
        print(f"{level:>5.0f}  {counts}  {' '.join(f'{row[3]}/{row[4]}' for row in rows)}")

    print()
    print(f"{EQUAL_CELLS} cells at 50 dB of two 0 dB paths at 0 and d samples, the echo turned in {EQUAL_PHASES} "
          f"steps on both ports, gain index {GAIN}, CFO within 1 kHz, no noise")
    print("peak off when more than one bin from either path, first off when more than two bins before the first path")
    print("or after it, both counted over the cases whose identity was right")
    for index in range(EQUAL_CELLS):
        cell = equal_cell(index, [])
        print(f"  cell {index}: identity {cell.cell_id:>3}, PSS sample {cell.position:>5}, "
              f"subframe {cell.subframe}, CFO {round(cell.cfo_hz):>5} Hz")
    print(f"{'delay':>5}  {'lost':>4}  {'peak off':>8}  {'first off':>9}  "
          f"of {EQUAL_CELLS * EQUAL_PHASES} each, lost as cell.phase")
    for delay in EQUAL_DELAYS:
        rows = [row for row in equal_paths if row[1] == delay]
        lost = " ".join(f"{row[0]}.{row[2]}" for row in rows if not row[3])
        print(f"{delay:>5}  {sum(not row[3] for row in rows):>4}  {sum(row[7] for row in rows):>8}  "
              f"{sum(row[8] for row in rows):>9}  {lost}")
    print(f"{'total':>5}  {sum(not row[3] for row in equal_paths):>4}  {sum(row[7] for row in equal_paths):>8}  "
          f"{sum(row[8] for row in equal_paths):>9}  of {len(equal_paths)}")

    print()
    print("cases with the peak or first off, as peak/first bin counted from the first path, and how many")
    for delay in EQUAL_DELAYS:
        offsets = Counter()
        for row in equal_paths:
            if row[1] == delay and (row[7] or row[8]):
                path = 8 + equal_cell(row[0], []).position % 2
                offsets[f"{row[5] - path:+d}/{row[6] - path:+d}"] += 1
        if offsets:
            print(f"{delay:>5}  {'  '.join(f'{key} x{count}' for key, count in sorted(offsets.items()))}")

if __name__ == "__main__":
    main()
