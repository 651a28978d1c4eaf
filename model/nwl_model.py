#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# nwl_model.py: run the reference model on one capture
# ----------------------------------------------------------------------------

import argparse
import pathlib
import sys

import numpy as np

import cases
import sequencer


def read_capture(path):
    words = [int(line, 16) for line in path.read_text().split()]
    if len(words) != 20480:
        raise SystemExit(f"nwl_model: {path} holds {len(words)} words, not 20480")
    return np.array(words, dtype=np.int64)


def main():
    parser = argparse.ArgumentParser(description="Host-out words of one search.")
    parser.add_argument("capture", type=pathlib.Path, help="capture.hex, one 39-bit word a line")
    parser.add_argument("--config", default=f"{sequencer.config_word(3):x}",
                        help="ring configuration word of the search, hex")
    parser.add_argument("--timestamp", type=int, default=0)
    parser.add_argument("--eco", action="store_true", help="match rule of the ECO revision")
    parser.add_argument("--trace", type=pathlib.Path,
                        help="folder for metrics.hex and trace.hex of the whole search")
    parser.add_argument("--verbose", action="store_true", help="print the candidates' decisions")
    args = parser.parse_args()

    words = read_capture(args.capture)
    result = sequencer.run(words, int(args.config, 16), args.timestamp, args.eco,
                           keep_trace=args.trace is not None)
    for last, word in result.host_words():
        print(f"{last:01x}{word:016x}")
    if args.verbose:
        case = cases.CaptureCase(args.capture.parent.name, [], 0)
        print(cases.describe(case, result), file=sys.stderr)
    if args.trace is not None:
        cases.write_list_case(args.trace, result.search.metrics, result.search.trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
