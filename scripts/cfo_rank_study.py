#!/usr/bin/env python3
# =============================================================================
# cfo_rank_study.py: search rank of a root-0 cell against CFO
# =============================================================================
import argparse
import subprocess
import sys
import time
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

# Sets the model path and one thread per worker before numpy loads
import model_ranges
from model_ranges import GAINS, MAX_PROCESSES, POWER_DB, TIMING_NAMES, cell_rank, valid_entries

import numpy as np
import capture
import cases
import lte_signal
from lte_signal import Cell
from peak_list import HALF_FRAME_LAGS

REPOSITORY = Path(__file__).resolve().parent.parent
ROOT = 0
SEED = 19

# Captures in each 1 kHz band, by timing (0 even, 1 odd) and lower band edge
BANDS = {
    1: {band: 2000 if band < 16 else 400 for band in range(7, 22)},
    0: {band: 400 for band in range(13, 22)},
}

# Cell 384 at gain index 1 without noise, whose PSS lies 50 lags after an ambiguity peak
EXAMPLE_CELL = Cell(128, 0, 9079, 0, 11870.0, POWER_DB)
EXAMPLE_GAIN = 1


def rank_case(job):
    timing, band, index = job
    rng = np.random.default_rng([SEED, timing, band, index])
    sign = 1 if index % 2 == 0 else -1
    data = (index // 2) % 2 == 1
    cfo_hz = sign * float(rng.uniform(1000.0 * band, 1000.0 * (band + 1)))
    cell = Cell(int(rng.integers(168)), ROOT, 2 * int(rng.integers(HALF_FRAME_LAGS)) + timing,
                int(rng.choice((0, 5))), cfo_hz, POWER_DB)
    seed = int(rng.integers(1 << 31))

    # QPSK data on the other resource elements in every second pair of captures
    model_ranges.data_rng = np.random.default_rng([seed, 1]) if data else None
    words = lte_signal.make_capture([cell], cases.NOISE_DB, GAINS, seed)
    model_ranges.data_rng = None

    entries = valid_entries(capture.normalize(words))
    rank = cell_rank(entries, cell)
    offset = (entries[0].lag - cell.lag + HALF_FRAME_LAGS // 2) % HALF_FRAME_LAGS - HALF_FRAME_LAGS // 2
    return job, (cfo_hz, data, rank, offset, entries[0].root)


def example_line():
    gains = np.full(capture.CAPTURE_WORDS, EXAMPLE_GAIN, dtype=np.int64)
    words = lte_signal.make_capture([EXAMPLE_CELL], None, gains, 0)
    entries = valid_entries(capture.normalize(words))
    rank = cell_rank(entries, EXAMPLE_CELL)
    cell = EXAMPLE_CELL
    listed = ", ".join(f"entry {index} lag {entry.lag} root {entry.root} metric {entry.metric}"
                       for index, entry in enumerate(entries[:2]))
    return (f"check: cell {cell.cell_id} (n_id_1 {cell.n_id_1}, n_id_2 {cell.n_id_2}, lag {cell.lag}), "
            f"PSS of subframe {cell.subframe} at sample {cell.position}, {cell.cfo_hz:.0f} Hz, "
            f"{cell.power_db:.0f} dB, no noise, gain index {EXAMPLE_GAIN}, seed 0: {listed}; "
            f"cell rank {rank}")


def offset_text(rows):
    counts = Counter((offset, root) for _, _, rank, offset, root in rows if rank != 0)
    items = []
    for (offset, root), count in sorted(counts.items()):
        name = f"{offset:+d}" if root == ROOT else f"{offset:+d} r{root}"
        items.append(f"{name}:{count}")
    return ",".join(items) or "-"


def table_lines(results):
    lines = [
        f"Search rank of one root-{ROOT} cell, one path, {POWER_DB - cases.NOISE_DB:.0f} dB above the noise, "
        f"gain index {cases.CAPTURE_GAIN}, random cell, lag and subframe",
        "CFO drawn uniformly in each 1 kHz band, sign alternating, QPSK data in every second pair of captures",
        "first: captures in which the cell is entry 0",
        "behind: the cell is a later entry; unlisted: the cell is in no entry",
        "lost +/-, lost none/QPSK: captures without the cell first, by CFO sign and by data",
        "lowest lost: the smallest offset, in Hz, at which the cell was not entry 0",
        "entry 0 offset: lag of entry 0 less the cell's, with its root if not the cell's",
        "",
        f"{'sample':<6}  {'CFO kHz':<8}  {'captures':>8}  {'first':>6}  {'behind':>6}  {'unlisted':>8}  "
        f"{'lost +/-':>8}  {'lost none/QPSK':>14}  {'lowest lost':>11}  entry 0 offset",
    ]
    for timing in (1, 0):
        for band, count in BANDS[timing].items():
            rows = [results[(timing, band, index)] for index in range(count)]
            lost = [row for row in rows if row[2] != 0]
            first = len(rows) - len(lost)
            behind = sum(row[2] is not None for row in lost)
            unlisted = len(lost) - behind
            by_sign = f"{sum(row[0] > 0 for row in lost)}/{sum(row[0] < 0 for row in lost)}"
            by_data = f"{sum(not row[1] for row in lost)}/{sum(row[1] for row in lost)}"
            lowest = "-"
            if lost:
                lowest = f"{min((row[0] for row in lost), key=abs):+.0f}"
            lines.append(f"{TIMING_NAMES[timing]:<6}  {f'{band} to {band + 1}':<8}  {len(rows):>8}  {first:>6}  "
                         f"{behind:>6}  {unlisted:>8}  {by_sign:>8}  {by_data:>14}  {lowest:>11}  "
                         f"{offset_text(rows)}")

    # First loss per timing
    lines.append("")
    for timing in (1, 0):
        rows = [results[(timing, band, index)] for band, count in BANDS[timing].items()
                for index in range(count)]
        low = min(BANDS[timing]) * 1000
        lost = sorted(abs(row[0]) for row in rows if row[2] != 0)
        if not lost:
            lines.append(f"{TIMING_NAMES[timing]}: first in all {len(rows)} captures from {low} Hz")
            continue
        below = sum(abs(row[0]) < lost[0] for row in rows)
        lines.append(f"{TIMING_NAMES[timing]}: first in all {below} captures from {low} Hz up to the first loss "
                     f"at {lost[0]:.0f} Hz; lost {len(lost)} of {len(rows)} from {low} Hz")
    return lines


def model_commit():
    head = subprocess.run(["git", "-C", str(REPOSITORY), "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True)
    if head.returncode != 0:
        return "of an unknown commit"
    changed = subprocess.run(["git", "-C", str(REPOSITORY), "diff", "--quiet", "HEAD", "--", "model"])
    return f"of commit {head.stdout.strip()}" + (" with local changes" if changed.returncode else "")


def main():
    parser = argparse.ArgumentParser(description="Search rank of a root-0 cell against CFO.")
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    parser.add_argument("--run", help="run number for the header line")
    args = parser.parse_args()
    processes = max(1, min(args.processes, MAX_PROCESSES))
    start = time.time()

    jobs = [(timing, band, index) for timing in BANDS for band, count in BANDS[timing].items()
            for index in range(count)]
    with Pool(processes) as pool:
        results = dict(pool.imap_unordered(rank_case, jobs, chunksize=8))
    lines = [example_line(), ""] + table_lines(results)

    minutes = (time.time() - start) / 60
    run = f" (run {args.run})" if args.run else ""
    command = " ".join(["python3", "scripts/cfo_rank_study.py"] + sys.argv[1:])
    print(f"# Generated by scripts/cfo_rank_study.py{run} on the model {model_commit()} with: "
          f"{command} ({minutes:.0f} minutes)")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
