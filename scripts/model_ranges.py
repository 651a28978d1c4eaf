#!/usr/bin/env python3
#------------------------------------------------------------------------------
# model_ranges.py : delay profile and CFO ranges measured with the model
#------------------------------------------------------------------------------
import argparse
import functools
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
import crs  # noqa: E402
import lte_signal  # noqa: E402
import sequencer  # noqa: E402
from lte_signal import Cell  # noqa: E402
from peak_list import HALF_FRAME_LAGS, in_window  # noqa: E402

MAX_PROCESSES = 4
GAINS = np.full(capture.CAPTURE_WORDS, cases.CAPTURE_GAIN, dtype=np.int64)
POWER_DB = 52.0
MATCH_LAGS = 2

# PSS on an even or an odd capture sample
TIMINGS = (0, 1)
TIMING_NAMES = ("even", "odd")

# Delay profile with a second path
ECHO_CELLS = (
    # n_id_1  n_id_2  lag   subframe
    (17,      0,      1234, 5),
    (107,     2,      49,   0),
    (3,       1,      2871, 0),
    (58,      0,      4410, 5),
    (72,      2,      5903, 0),
    (131,     1,      7488, 5),
    (90,      1,      8256, 0),
    (164,     0,      9077, 5),
)
ECHO_DELAYS = range(1, 81)
ECHO_GAINS_DB = (0.0, -3.0, -6.0)
ECHO_PHASES = 12
WINDOW_ADVANCE = 8
READ_RADIUS = 3
WRAP_BINS = 2

# Search rank against CFO
CFO_KHZ = (8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 20, 22)
CFO_CAPTURES = 60
CFO_DATA = (False, True)
SUBCARRIERS = 72


class FixedPhases:
    """Replaces the generator of lte_signal.cell_signal, which draws one phase
    for each path of port 0, then of port 1, then the carrier phase."""

    def __init__(self, phases):
        self.phases = iter(phases)

    def random(self):
        return next(self.phases)


# The echo sweep builds the same few cells thousands of times, so each worker keeps
# their transmitted signals. Only the path gains and phases differ between cases.
@functools.lru_cache(maxsize=64)
def cached_port_signal(n_id_1, n_id_2, subframe, port, frame_start, length):
    cell = Cell(n_id_1, n_id_2, 0, subframe, 0.0, 0.0)
    signal = model_port_signal(cell, port, frame_start, length)
    signal.flags.writeable = False
    return signal


data_rng = None


def port_signal(cell, port, frame_start, length):
    if data_rng is not None:
        return model_port_signal(cell, port, frame_start, length)
    return cached_port_signal(cell.n_id_1, cell.n_id_2, cell.subframe, port, frame_start, length)


# QPSK data, while data_rng is set, on every resource element of the 72 subcarriers
# that no pilot of either port takes. The PSS and SSS symbols keep their guard bins empty.
def symbol_spectrum(cell, port, slot, l):
    spectrum = model_symbol_spectrum(cell, port, slot, l)
    if data_rng is None or (slot in (0, 10) and l in (5, 6)):
        return spectrum
    pilots = set()
    if l in (0, 4):
        for pilot_port in range(2):
            pilots.update(crs.pilot_subcarriers(pilot_port, l, cell.cell_id))
    bits = 1 - 2 * data_rng.integers(2, size=(SUBCARRIERS, 2))
    for k in range(SUBCARRIERS):
        if k not in pilots:
            spectrum[crs.subcarrier_bin(k)] = (bits[k, 0] + 1j * bits[k, 1]) / 2
    return spectrum


model_port_signal = lte_signal.port_signal
model_symbol_spectrum = lte_signal.symbol_spectrum
lte_signal.port_signal = port_signal
lte_signal.symbol_spectrum = symbol_spectrum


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
    cell_index, timing, delay, gain_db, phase = job
    n_id_1, n_id_2, lag, subframe = ECHO_CELLS[cell_index]
    paths = [lte_signal.Path(0, 0.0)]
    turns = [0.0]
    if delay is not None:
        paths.append(lte_signal.Path(delay, gain_db))
        turns.append(phase / ECHO_PHASES)
    cell = Cell(n_id_1, n_id_2, 2 * lag + timing, subframe, 0.0, POWER_DB, paths)

    # No noise, same echo phase on both ports
    samples = lte_signal.cell_signal(cell, FixedPhases(turns + turns + [0.0]))
    normalized = capture.normalize(lte_signal.quantize(samples, GAINS))
    entries = valid_entries(normalized)
    rank = cell_rank(entries, cell)
    if rank is None:
        return job, None
    candidate = sequencer.replay(normalized, rank, entries[rank])
    profile = candidate.profile
    if profile is None:
        return job, None

    # The replayed PSS is the next one, in the other subframe
    half_frame = 0 if subframe == 5 else 1
    if candidate.decision.cell_id != cell.cell_id or candidate.decision.half_frame != half_frame:
        return job, "wrong cell"

    # Bins count from the candidate's own PSS timing, which a second path can move by a lag
    start = 2 * entries[rank].lag - WINDOW_ADVANCE - cell.position
    late = None
    if delay is not None:
        expected = delay - start
        around = profile.bins[expected - READ_RADIUS:expected + READ_RADIUS + 1]
        late = int(np.argmax(around)) - READ_RADIUS
    return job, (entries[rank].lag - cell.lag, profile.first_bin, start + profile.first_bin,
                 start + profile.peak_bin, late)


def span(values):
    if not values:
        return "-"
    low, high = min(values), max(values)
    return f"{low}" if low == high else f"{low}..{high}"


def print_echo_tables(results):
    alone = {}
    print(f"Delay profile, {len(ECHO_CELLS)} cells at both sample timings, no noise, CFO 0, "
          f"second path over {ECHO_PHASES} echo phases")
    print(f"{'cell':>5}  {'n_id_1':>6}  {'n_id_2':>6}  {'PSS at':>6}  {'subframe':>8}  "
          f"{'sample':<6}  first path alone")
    for cell_index, (n_id_1, n_id_2, lag, subframe) in enumerate(ECHO_CELLS):
        for timing in TIMINGS:
            row = results[(cell_index, timing, None, None, 0)]
            alone[(cell_index, timing)] = row
            if row is None or row == "wrong cell":
                text = row or "no profile"
            else:
                lag_shift, first_bin, first, peak, _ = row
                text = (f"lag {lag + lag_shift}, first bin {first_bin}, "
                        f"first at {first:+d} and peak at {peak:+d} samples")
            print(f"{3 * n_id_1 + n_id_2:>5}  {n_id_1:>6}  {n_id_2:>6}  {2 * lag + timing:>6}  "
                  f"{subframe:>8}  {TIMING_NAMES[timing]:<6}  {text}")
    print("Positions are in samples from the first path, taken as 2 x lag + bin - 8.")
    print("no profile: cases without the cell's entry or without a valid SSS decision")
    print("wrong cell: cases whose SSS decision names another cell or half-frame")
    print("The other columns count the cases with the right cell.")
    print("lag moved: cases in which the cell's entry has another lag than with the first path alone")
    print("early: cases with the first path before its position with the first path alone")
    print("samples early: how far the first path moves in those cases")
    print(f"wrapped: cases with the first bin below {WRAP_BINS}")
    print("peak moved: cases with the peak off its position with the first path alone")
    print("late: bins by which the second path is read after its delay")

    cases_per_delay = len(ECHO_CELLS) * len(TIMINGS) * ECHO_PHASES
    for gain_db in ECHO_GAINS_DB:
        print()
        print(f"second path {gain_db:+.0f} dB, {cases_per_delay} cases at each delay")
        print(f"{'delay':>6}  {'no profile':>10}  {'wrong cell':>10}  {'lag moved':>9}  {'early':>7}  "
              f"{'samples early':<13}  {'wrapped':>7}  {'peak moved':>10}  late")
        for delay in ECHO_DELAYS:
            missing, wrong, lag_moved, early, moves, wrapped, peak_moved, lates = 0, 0, 0, 0, [], 0, 0, []
            for cell_index in range(len(ECHO_CELLS)):
                for timing in TIMINGS:
                    reference = alone[(cell_index, timing)]
                    for phase in range(ECHO_PHASES):
                        row = results[(cell_index, timing, delay, gain_db, phase)]
                        if row is None or not isinstance(reference, tuple):
                            missing += 1
                            continue
                        if row == "wrong cell":
                            wrong += 1
                            continue
                        lag_shift, first_bin, first, peak, late = row
                        lag_moved += lag_shift != reference[0]
                        if first < reference[2]:
                            early += 1
                            moves.append(reference[2] - first)
                        wrapped += first_bin < WRAP_BINS
                        peak_moved += peak != reference[3]
                        lates.append(late)
            print(f"{delay:>6}  {missing:>10}  {wrong:>10}  {lag_moved:>9}  {early:>3}/{cases_per_delay:<3}  "
                  f"{span(moves):<13}  {wrapped:>7}  {peak_moved:>10}  {span(lates)}")


# ----------------------------------------------------------------------------
# Search rank against CFO
# ----------------------------------------------------------------------------

def cfo_case(job):
    global data_rng
    cfo_khz, data, timing, index = job
    root = index % 3
    sign = 1 if (index // 3) % 2 == 0 else -1

    # Both timings draw the same cells, so the two rows of an offset differ only in timing
    seed = 1000 * cfo_khz + index
    rng = np.random.default_rng(seed)
    cell = Cell(int(rng.integers(168)), root, 2 * int(rng.integers(HALF_FRAME_LAGS)) + timing,
                int(rng.choice((0, 5))), sign * cfo_khz * 1000.0, POWER_DB)

    data_rng = np.random.default_rng([seed, 1]) if data else None
    words = lte_signal.make_capture([cell], cases.NOISE_DB, GAINS, seed)
    data_rng = None
    entries = valid_entries(capture.normalize(words))
    rank = cell_rank(entries, cell)
    offset = (entries[0].lag - cell.lag + HALF_FRAME_LAGS // 2) % HALF_FRAME_LAGS - HALF_FRAME_LAGS // 2
    return job, (root, sign, rank, offset)


def print_cfo_table(results):
    print("Search rank of one cell, one path, 32 dB above the noise, "
          f"{CFO_CAPTURES} captures at each CFO and timing, roots and signs in turn")
    print("data: QPSK on the resource elements that no pilot, PSS or SSS takes, or none")
    print("sample: PSS on an even or an odd capture sample, same cells for both")
    print("first: captures in which the cell is entry 0")
    print("entry 0 offset: lag of entry 0 less the cell's, when it is not the cell")
    print()
    names = [f"r{root}{'+' if sign > 0 else '-'}" for root in range(3) for sign in (1, -1)]
    header = "".join(f"  {name:>5}" for name in names)
    print(f"{'CFO kHz':>8}  {'data':<4}  {'sample':<6}  {'first':>6}{header}  "
          f"{'cell rank':<18}  entry 0 offset")
    for cfo_khz in CFO_KHZ:
        for data, timing in [(data, timing) for data in CFO_DATA for timing in TIMINGS]:
            rows = [results[(cfo_khz, data, timing, index)] for index in range(CFO_CAPTURES)]
            first = sum(rank == 0 for _, _, rank, _ in rows)
            groups = ""
            for root in range(3):
                for sign in (1, -1):
                    group = [rank for r, s, rank, _ in rows if r == root and s == sign]
                    count = f"{sum(rank == 0 for rank in group)}/{len(group)}"
                    groups += f"  {count:>5}"
            ranks = Counter("none" if rank is None else rank for _, _, rank, _ in rows if rank != 0)
            offsets = Counter(offset for _, _, rank, offset in rows if rank != 0)
            rank_text = ",".join(f"{key}:{count}" for key, count in sorted(ranks.items(), key=str)) or "-"
            offset_text = ",".join(f"{key}:{count}" for key, count in sorted(offsets.items())) or "-"
            data_name = "QPSK" if data else "none"
            print(f"{cfo_khz:>8}  {data_name:<4}  {TIMING_NAMES[timing]:<6}  {first:>3}/{len(rows):<2}"
                  f"{groups}  {rank_text:<18}  {offset_text}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Delay profile and CFO ranges measured with the model.")
    parser.add_argument("--processes", type=int, default=MAX_PROCESSES)
    args = parser.parse_args()
    processes = max(1, min(args.processes, MAX_PROCESSES))

    echo_jobs = []
    for cell_index in range(len(ECHO_CELLS)):
        for timing in TIMINGS:
            echo_jobs.append((cell_index, timing, None, None, 0))
            echo_jobs += [(cell_index, timing, delay, gain_db, phase) for gain_db in ECHO_GAINS_DB
                          for delay in ECHO_DELAYS for phase in range(ECHO_PHASES)]
    cfo_jobs = [(cfo_khz, data, timing, index) for cfo_khz in CFO_KHZ for data in CFO_DATA
                for timing in TIMINGS for index in range(CFO_CAPTURES)]

    with Pool(processes) as pool:
        echo_results = dict(pool.imap_unordered(echo_case, echo_jobs, chunksize=4))
        print_echo_tables(echo_results)
        print()
        cfo_results = dict(pool.imap_unordered(cfo_case, cfo_jobs, chunksize=2))
        print_cfo_table(cfo_results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
