#!/usr/bin/env python3
#------------------------------------------------------------------------------
# hold_margin.py : block hold margin from sign-off's FF timing
#------------------------------------------------------------------------------
"""Fails when a hold endpoint at FF, in any mode, leaves less than the
block's margin in sign-off's timing of a revision."""

import argparse
import math
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNER = "FF"


def read_mode(folder, mode):
    path = Path(folder) / "timing" / mode / CORNER / "sta.tsv"
    if not path.is_file():
        raise SystemExit(f"FAIL  {mode}: no timing facts {path}")
    ends = []
    worst = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "worst" and len(fields) >= 3 and fields[1] == "min":
            worst = float(fields[2])
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "min":
            continue
        if len(fields) != 7:
            raise SystemExit(f"FAIL  {mode}: line {number} of {path} is not an endpoint record: {line!r}")
        try:
            slack_ns = float(fields[4])
        except ValueError:
            raise SystemExit(f"FAIL  {mode}: line {number} of {path} has no slack: {line!r}")
        if not math.isfinite(slack_ns):
            raise SystemExit(f"FAIL  {mode}: line {number} of {path} has slack {fields[4]}")
        ends.append((slack_ns * 1000.0, fields[3], fields[5], fields[6]))
    if not ends:
        raise SystemExit(f"FAIL  {mode}: {path} holds no hold endpoint")
    if worst is None:
        raise SystemExit(f"FAIL  {mode}: {path} is cut short, it has no worst hold slack")
    lowest = min(ends)[0]
    if abs(lowest - worst * 1000.0) > 0.05:
        raise SystemExit(f"FAIL  {mode}: the endpoints' lowest slack {lowest:+.2f} ps is not the timer's "
                         f"worst {worst * 1000.0:+.2f} ps; {path} is incomplete")
    return ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off output folder of one revision")
    parser.add_argument("--limit", type=float, default=10.0, help="least hold slack in ps")
    parser.add_argument("--show", type=int, default=10, help="endpoints listed for each mode")
    options = parser.parse_args()

    misses = 0
    for mode in MODES:
        ends = sorted(read_mode(options.signoff, mode))
        under = [end for end in ends if end[0] < options.limit]
        misses += len(under)
        worst = ends[0]
        verdict = "pass" if not under else "MISS"
        print(f"{verdict}  hold at {CORNER}, mode {mode}: {len(ends)} endpoints, worst {worst[0]:+.1f} ps "
              f"at {worst[2]}, {len(under)} under {options.limit:+.1f} ps")
        for slack, _, end, start in under[:options.show]:
            print(f"      {slack:+6.1f}  {start} -> {end}")
    if misses:
        print(f"hold margin: {misses} endpoints under {options.limit:+.1f} ps")
        return 1
    print(f"hold margin: every endpoint at or above {options.limit:+.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
