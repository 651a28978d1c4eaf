#!/usr/bin/env python3
#------------------------------------------------------------------------------
# model_ranges.py : delay profile and CFO ranges measured with the model
#------------------------------------------------------------------------------
import argparse
import os
import sys
from collections import Counter
from multiprocessing import Pool
from pathlib import Path

# One thread per worker process
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import numpy as np  # noqa: E402

import capture  # noqa: E402
import cases  # noqa: E402
import lte_signal  # noqa: E402
import sequencer  # noqa: E402
from lte_signal import Cell  # noqa: E402
from peak_list import HALF_FRAME_LAGS, in_window  # noqa: E402

MAX_PROCESSES = 4
GAINS = np.full(capture.CAPTURE_WORDS, cases.CAPTURE_GAIN, dtype=np.int64)
POWER_DB = 52.0
MATCH_LAGS = 2

# Delay profile with a second path
ECHO_DELAYS = range(30, 81)
ECHO_GAINS_DB = (0.0, -3.0, -6.0)
ECHO_PHASES = 12
WINDOW_ADVANCE = 8
READ_RADIUS = 3

# Search rank against CFO
CFO_KHZ = (12, 14, 15, 16, 17, 18, 20, 22)
CFO_CAPTURES = 30


class FixedPhases:
    """Replaces the generator of lte_signal.cell_signal, which draws one phase
    for each path of port 0, then of port 1, then the carrier phase."""

    def __init__(self, phases):
        self.phases = iter(phases)

    def random(self):
        return next(self.phases)


def cell_rank(entries, cell):
    for rank, entry in enumerate(entries):
        if entry.root == cell.n_id_2 and in_window(entry.lag, cell.lag, MATCH_LAGS):
            return rank
    return None


def valid_entries(normalized):
    return [entry for entry in sequencer.search(normalized).peak_list.entries if entry.valid]


# ----------------------------------------------------------------------------
# Delay profile
# ----------------------------------------------------------------------------

def echo_case(job):
    delay, gain_db, phase = job
    paths = [lte_signal.Path(0, 0.0)]
    turns = [0.0]
    if delay is not None:
        paths.append(lte_signal.Path(delay, gain_db))
        turns.append(phase / ECHO_PHASES)
    cell = Cell(17, 0, 2 * 1234, 5, 0.0, POWER_DB, paths)

    # No noise, same echo phase on both ports
    samples = lte_signal.cell_signal(cell, FixedPhases(turns + turns + [0.0]))
    normalized = capture.normalize(lte_signal.quantize(samples, GAINS))
    entries = valid_entries(normalized)
    rank = cell_rank(entries, cell)
    if rank is None:
        return job, None
    profile = sequencer.replay(normalized, rank, entries[rank]).profile
    if profile is None:
        return job, None

    late = None
    if delay is not None:
        expected = delay + WINDOW_ADVANCE
        around = profile.bins[expected - READ_RADIUS:expected + READ_RADIUS + 1]
        late = int(np.argmax(around)) - READ_RADIUS
    return job, (profile.first_bin, profile.peak_bin, late)


def span(values):
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}..{high}"


def print_echo_tables(results):
    alone = results[(None, None, 0)]
    if alone is None:
        print("first path alone: no profile")
        return
    alone_first, alone_peak, _ = alone
    print("Delay profile, one cell, no noise, CFO 0, second path over "
          f"{ECHO_PHASES} echo phases")
    print(f"first path alone: first bin {alone_first}, peak bin {alone_peak}")
    print("early: phases with the first bin before that of the first path alone")
    print("late: bins by which the second path is read after delay + 8")

    for gain_db in ECHO_GAINS_DB:
        print()
        print(f"second path {gain_db:+.0f} dB")
        print(f"{'delay':>6}  {'early':>6}  {'first bins':<14}  {'peak bins':<14}  {'late':<8}")
        for delay in ECHO_DELAYS:
            rows = [results[(delay, gain_db, phase)] for phase in range(ECHO_PHASES)]
            found = [row for row in rows if row is not None]
            missing = len(rows) - len(found)
            if not found:
                print(f"{delay:>6}  no profile")
                continue
            early = sum(first < alone_first for first, _, _ in found)
            firsts = sorted({first for first, _, _ in found})
            peaks = sorted({peak for _, peak, _ in found})
            lates = [late for _, _, late in found]
            text = (f"{delay:>6}  {early:>3}/{len(rows):<2}  {','.join(map(str, firsts)):<14}  "
                    f"{','.join(map(str, peaks)):<14}  {span(lates):<8}")
            if missing:
                text += f"  ({missing} without a profile)"
            print(text)


# ----------------------------------------------------------------------------
# Search rank against CFO
# ----------------------------------------------------------------------------

def cfo_case(job):
    cfo_khz, index = job
    root = index % 3
    sign = 1 if (index // 3) % 2 == 0 else -1
    seed = 1000 * cfo_khz + index
    rng = np.random.default_rng(seed)
    cell = Cell(int(rng.integers(168)), root, 2 * int(rng.integers(HALF_FRAME_LAGS)),
                int(rng.choice((0, 5))), sign * cfo_khz * 1000.0, POWER_DB)

    words = lte_signal.make_capture([cell], cases.NOISE_DB, GAINS, seed)
    entries = valid_entries(capture.normalize(words))
    rank = cell_rank(entries, cell)
    offset = (entries[0].lag - cell.lag + HALF_FRAME_LAGS // 2) % HALF_FRAME_LAGS - HALF_FRAME_LAGS // 2
    return job, (root, sign, rank, offset)


def print_cfo_table(results):
    print("Search rank of one cell, one path, 32 dB above the noise, "
          f"{CFO_CAPTURES} captures at each CFO, roots and signs in turn")
    print("first: captures in which the cell is entry 0")
    print("entry 0 offset: lag of entry 0 less the cell's, when it is not the cell")
    print()
    header = "".join(f"  r{root}{'+' if sign > 0 else '-'}" for root in range(3) for sign in (1, -1))
    print(f"{'CFO kHz':>8}  {'first':>6}{header}  {'cell rank':<18}  entry 0 offset")
    for cfo_khz in CFO_KHZ:
        rows = [results[(cfo_khz, index)] for index in range(CFO_CAPTURES)]
        first = sum(rank == 0 for _, _, rank, _ in rows)
        groups = ""
        for root in range(3):
            for sign in (1, -1):
                group = [rank for r, s, rank, _ in rows if r == root and s == sign]
                groups += f"  {sum(rank == 0 for rank in group)}/{len(group)}"
        ranks = Counter("none" if rank is None else rank for _, _, rank, _ in rows if rank != 0)
        offsets = Counter(offset for _, _, rank, offset in rows if rank != 0)
        rank_text = ",".join(f"{key}:{count}" for key, count in sorted(ranks.items(), key=str)) or "-"
        offset_text = ",".join(f"{key}:{count}" for key, count in sorted(offsets.items())) or "-"
        print(f"{cfo_khz:>8}  {first:>3}/{len(rows):<2}{groups}  {rank_text:<18}  {offset_text}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Delay profile and CFO ranges measured with the model.")
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    args = parser.parse_args()
    processes = max(1, min(args.processes, MAX_PROCESSES))

    echo_jobs = [(None, None, 0)]
    echo_jobs += [(delay, gain_db, phase) for gain_db in ECHO_GAINS_DB
                  for delay in ECHO_DELAYS for phase in range(ECHO_PHASES)]
    cfo_jobs = [(cfo_khz, index) for cfo_khz in CFO_KHZ for index in range(CFO_CAPTURES)]

    with Pool(processes) as pool:
        echo_results = dict(pool.imap_unordered(echo_case, echo_jobs, chunksize=4))
        print_echo_tables(echo_results)
        print()
        cfo_results = dict(pool.imap_unordered(cfo_case, cfo_jobs, chunksize=2))
        print_cfo_table(cfo_results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
