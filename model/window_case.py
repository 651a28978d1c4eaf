#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# window_case.py: directed top-level case for the ECO window
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import capture
import cases
import sequencer
from cases import CaptureCase
from lte_signal import Cell, Path
from peak_list import ENTRIES, HALF_FRAME_LAGS, Entry, PeakList

LAG_BITS = 14
ECO_RADIUS = 4
BASE_RADIUS = 2
TESTED_PLACES = ENTRIES - 1


# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Root 1 carries the window edges. Each cell's second path lies 3, 4 or 5 lags
# after its first (6, 8 or 10 samples), with the two peaks on either side of a
# carry of the lag bits (127/128, 255/256, 4095/4096, 8191/8192). The cell at
# lag 1 has an early path at lag 9,597, four lags before it across the wrap.
# Roots 0 and 2 place two peaks two lags apart, which only the base rule merges.
# Powers, gains and the seed were chosen so that the pairs 126/130, 4095/4098,
# 1/9597, 8189/8194 and 6000/6002 stand whole in the final list of the rule
# that keeps them apart; lag 258 stays below the ECO list's last entry.
WINDOW_CELLS = [
    Cell(40, 1, 2 * 126, 0, 1100.0, 54.0, [Path(0, 0.0), Path(8, 2.0)]),
    Cell(91, 1, 2 * 253, 5, -1300.0, 53.0, [Path(0, 0.0), Path(10, 0.0)]),
    Cell(7, 1, 2 * 4095, 0, -1200.0, 53.0, [Path(0, 0.0), Path(6, 0.0)]),
    Cell(150, 1, 2 * 8189, 5, 800.0, 53.0, [Path(0, 0.0), Path(10, 0.0)]),
    Cell(101, 1, 2 * 1, 0, -400.0, 53.0, [Path(-8, 0.0), Path(0, -1.0)]),
    Cell(66, 0, 2 * 6000, 0, -500.0, 53.0),
    Cell(112, 2, 2 * 6002, 5, 600.0, 53.0),
]
WINDOW_SEED = 28

WINDOW_CASES = [
    CaptureCase("window_eco", WINDOW_CELLS, seed=WINDOW_SEED, eco=True),
    CaptureCase("window", WINDOW_CELLS, seed=WINDOW_SEED),
]


# ----------------------------------------------------------------------------
# Window tests with stale bits
# ----------------------------------------------------------------------------

def bounds(lag, radius):
    low = (lag - radius) % HALF_FRAME_LAGS
    high = (lag + radius) % HALF_FRAME_LAGS
    return low, high, low > high


def stale_bounds(lag, fault):
    low, high, wrap = bounds(lag, ECO_RADIUS)
    if fault is None:
        return low, high, wrap
    old_low, old_high, old_wrap = bounds(lag, BASE_RADIUS)
    field, bit = fault
    if field == "wrap":
        return low, high, old_wrap
    mask = 1 << bit
    if field == "lo":
        return (low & ~mask) | (old_low & mask), high, wrap
    return low, (high & ~mask) | (old_high & mask), wrap


def window_test(entry_lag, window):
    low, high, wrap = window
    if wrap:
        return entry_lag >= low or entry_lag <= high
    return low <= entry_lag <= high


IDENTITY = list(range(ENTRIES))


class TracedList(PeakList):
    """ECO list whose match bits come from the test instance that made them.

    The test of metric t is made in the cycle of metric t - 1, on each entry at
    its place before that update, or on the metric being applied. The faulty
    instance (a place, or "new") sees a window with one stale bit.
    """

    def __init__(self, instance=None, fault=None):
        super().__init__(eco=True)
        self.instance = instance
        self.fault = fault
        self.origin = IDENTITY

    def matches_at(self, place, lag, root):
        entry = self.entries[place]
        if not entry.valid or entry.root != root:
            return False
        faulty = self.origin[place] == self.instance
        return window_test(entry.lag, stale_bounds(lag, self.fault if faulty else None))

    def apply(self, item):
        if item is None:
            self.origin = IDENTITY
            return
        metric, lag, root = item
        entries = self.entries
        removed = next((place for place in range(ENTRIES) if self.matches_at(place, lag, root)), ENTRIES - 1)
        if not self.below(entries[removed], metric):
            self.origin = IDENTITY
            return
        position = 0
        while position < ENTRIES and not self.below(entries[position], metric):
            position += 1
        new_entry = Entry(True, root, lag, metric)
        self.entries = entries[:position] + [new_entry] + entries[position:removed] + entries[removed + 1:]
        self.origin = IDENTITY[:position] + ["new"] + IDENTITY[position:removed] + IDENTITY[removed + 1:]


def reference_run(stream):
    """States before every cycle of the fault-free list."""
    peaks = TracedList()
    states = []
    for item in stream:
        states.append((peaks.entries, peaks.origin))
        peaks.apply(item)
    return peaks, states


def faulty_final(stream, states, instance, fault, lags):
    # The faulty list follows the reference until a stale bit first changes an update
    peaks = TracedList(instance, fault)
    for cycle, item in enumerate(stream):
        if item is None or item[1] not in lags:
            continue
        entries, origin = states[cycle]
        if instance not in origin:
            continue
        peaks.entries, peaks.origin = entries, origin
        peaks.apply(item)
        if cycle + 1 < len(states) and peaks.entries == states[cycle + 1][0]:
            continue
        for later in stream[cycle + 1:]:
            peaks.apply(later)
        return peaks.entries
    return None


def fault_list():
    faults = [("lo", bit) for bit in range(LAG_BITS)] + [("hi", bit) for bit in range(LAG_BITS)]
    return faults + [("wrap", 0)]


def active_lags(fault):
    return {lag for lag in range(HALF_FRAME_LAGS)
            if stale_bounds(lag, fault) != bounds(lag, ECO_RADIUS)}


def valid_head(entries, count):
    return [entry for entry in entries if entry.valid][:count]


def stale_bit_table(stream, count):
    """For each stale bit, the test instances at which the case's results change."""
    peaks, states = reference_run(stream)
    reference = valid_head(peaks.entries, count)
    table = {}
    for fault in fault_list():
        lags = active_lags(fault)
        if not lags:
            table[fault] = None
            continue
        found = []
        for instance in IDENTITY[:TESTED_PLACES] + ["new"]:
            final = faulty_final(stream, states, instance, fault, lags)
            if final is not None and valid_head(final, count) != reference:
                found.append(instance)
        table[fault] = found
    return table


# ----------------------------------------------------------------------------
# Checks of the case
# ----------------------------------------------------------------------------

def same_root_pairs(entries, distances):
    pairs = []
    for index, first in enumerate(entries):
        for second in entries[index + 1:]:
            forward = (second.lag - first.lag) % HALF_FRAME_LAGS
            distance = min(forward, HALF_FRAME_LAGS - forward)
            if first.root == second.root and distance in distances:
                pairs.append((first.lag, second.lag, first.root, distance))
    return pairs


def search_stream(case):
    normalized = capture.normalize(case.capture())
    return sequencer.metric_stream(normalized)


def generate(output):
    results = {}
    for case in WINDOW_CASES:
        words = case.capture()
        result = sequencer.run(words, case.configuration(), case.timestamp, case.eco)
        cases.write_capture_case(output / case.name, case, words, result)
        results[case.name] = result
    return results


def main():
    parser = argparse.ArgumentParser(description="Write the directed window case and its base twin.")
    parser.add_argument("--output", type=pathlib.Path, default=cases.CASES_DIR)
    parser.add_argument("--faults", action="store_true",
                        help="also list the stale window bits whose fault changes the results")
    args = parser.parse_args()

    results = generate(args.output)
    for case in WINDOW_CASES:
        result = results[case.name]
        print(cases.describe(case, result))
        entries = [entry for entry in result.search.peak_list.entries if entry.valid]
        pairs = ", ".join(f"{first}/{second} root {root} ({distance})"
                          for first, second, root, distance in same_root_pairs(entries, (3, 4, 5)))
        print(f"  same-root pairs 3 to 5 lags apart: {pairs or 'none'}")

    eco_words = results["window_eco"].host_words()
    base_words = results["window"].host_words()
    differing = sum(first != second for first, second in zip(eco_words, base_words))
    print(f"host words differing between the rules: {differing} of {len(eco_words)}")
    if differing == 0 and len(eco_words) == len(base_words):
        print("FAIL: the base rule gives the same results")
        return 1

    if args.faults:
        stream = search_stream(WINDOW_CASES[0])
        traced, _ = reference_run(stream)
        if traced.entries != results["window_eco"].search.peak_list.entries:
            print("FAIL: the traced list differs from the model's ECO list")
            return 1
        count = len(results["window_eco"].candidates)
        for (field, bit), found in stale_bit_table(stream, count).items():
            text = "never differs" if found is None else f"{len(found):2d} of 16 instances {found}"
            print(f"stale {field:4s} bit {bit:2d}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
