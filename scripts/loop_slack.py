#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# loop_slack.py : peak list setup slack at SS against its limit
# ------------------------------------------------------------------------------
"""Reads the worst path table of scripts/worst_paths.py and holds the peak list's
update loop (list register to list register) to the specification's setup slack at SS.
The worst path into the list, from the correlator's registers through the window test,
lies outside the loop; it is printed beside it and judged by sign-off's slack alone."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="output of scripts/worst_paths.py")
    parser.add_argument("--limit", type=float, default=60.0, help="ps")
    args = parser.parse_args()

    text = open(args.table).read()
    setup = re.search(r"^Setup at SS.*?(?=^Hold at|\Z)", text, re.S | re.M)
    if not setup:
        sys.exit("loop_slack.py: no setup section at SS in " + args.table)
    into = re.search(r"^peak list loop: \d+ endpoints, worst ([+-][\d.]+)", setup.group(0), re.M)
    loop = re.search(r"^\s+from list register to list register: worst ([+-][\d.]+), (\S+) -> (\S+)",
                     setup.group(0), re.M)
    if not into or not loop:
        sys.exit("loop_slack.py: no peak list figures in the setup section of " + args.table)

    slack = float(loop.group(1))
    verdict = "pass" if slack >= args.limit else "MISS"
    print(f"{verdict:5s} peak list loop: {slack:+.1f} ps at SS (limit {args.limit:+.1f}), "
          f"{loop.group(2)} -> {loop.group(3)}")
    print(f"info  peak list, worst path into the list: {float(into.group(1)):+.1f} ps at SS")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
