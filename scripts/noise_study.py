#!/usr/bin/env python3
# =============================================================================
# noise_study.py: SSS scores of candidates on noise alone
# =============================================================================

import argparse
import multiprocessing
import os
import pathlib
import sys
from collections import Counter
from types import SimpleNamespace

# One thread per worker process
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

parser = argparse.ArgumentParser(description="Replay random candidates on captures of noise alone.")
parser.add_argument("--model", default=str(pathlib.Path(__file__).resolve().parent.parent / "model"),
                    help="model folder (an older checkout's model gives the figures before a change)")
parser.add_argument("--candidates", type=int, default=200000)
parser.add_argument("--processes", type=int, default=4)
parser.add_argument("--seed", type=int, default=0)
arguments = parser.parse_args()
sys.path.insert(0, arguments.model)

import capture  # noqa: E402
import cases  # noqa: E402
import lte_signal  # noqa: E402
import sequencer  # noqa: E402
import sss  # noqa: E402
from peak_list import HALF_FRAME_LAGS  # noqa: E402

CAPTURE_CANDIDATES = 400
GAINS = np.full(capture.CAPTURE_WORDS, cases.CAPTURE_GAIN, dtype=np.int64)
LANE_NAMES = ("0", "+90", "-90", "180")


# -----------------------------------------------------------------------------
# One capture of noise and its candidates
# -----------------------------------------------------------------------------

def capture_trial(job):
    index, count = job
    words = lte_signal.make_capture([], cases.NOISE_DB, GAINS, [arguments.seed, index])
    normalized = capture.normalize(words)

    # The replay stops after the SSS decision unless it is valid
    rng = np.random.default_rng([arguments.seed, index, 1])
    rows = []
    for _ in range(count):
        entry = SimpleNamespace(lag=int(rng.integers(0, HALF_FRAME_LAGS)), root=int(rng.integers(0, 3)), metric=0)
        decision = sequencer.replay(normalized, 0, entry).decision
        rows.append((decision.metric, decision.valid, decision.lane))
    return rows


def share(count, total):
    return f"{count:>7}  {100.0 * count / total:7.3f}%"


def main():
    jobs = []
    left = arguments.candidates
    while left > 0:
        jobs.append((len(jobs), min(CAPTURE_CANDIDATES, left)))
        left -= jobs[-1][1]

    with multiprocessing.Pool(arguments.processes) as pool:
        rows = [row for capture_rows in pool.map(capture_trial, jobs) for row in capture_rows]

    total = len(rows)
    metrics = np.array([row[0] for row in rows])
    valid = sum(row[1] for row in rows)
    lanes = Counter(row[2] for row in rows)
    lane_count = len(sss.lane_bits(np.zeros(1), np.zeros(1)))

    print(f"SSS decisions of {total} candidates of uniform lag and root, {len(jobs)} captures of noise alone")
    print(f"noise at {cases.NOISE_DB:.0f} dB, gain index {cases.CAPTURE_GAIN}, "
          f"{CAPTURE_CANDIDATES} candidates a capture, seed {arguments.seed}, {lane_count} lanes")
    print()
    print(f"{'mean metric':<16}{metrics.mean():>9.2f}")
    print(f"{'metric >= 40':<16}{share(int(np.sum(metrics >= 40)), total)}")
    print(f"{'metric >= 50':<16}{share(int(np.sum(metrics >= 50)), total)}")
    print(f"{'decided valid':<16}{share(valid, total)}")

    print()
    print("lane that goes on")
    for lane in range(lane_count):
        print(f"  {LANE_NAMES[lane]:<14}{share(lanes[lane], total)}")

    print()
    print("metric  candidates")
    values = Counter(metrics.tolist())
    for value in range(min(values), max(values) + 1):
        print(f"{value:>6}  {values[value]:>10}")


if __name__ == "__main__":
    main()
