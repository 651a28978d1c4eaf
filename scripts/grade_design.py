#!/usr/bin/env python3
#------------------------------------------------------------------------------
# grade_design.py : design description of a speed grade
#------------------------------------------------------------------------------
import argparse
import json
import re
import sys


def grade_period_ps(path):
    periods = re.findall(r"^set clk_period\s+(\d+(?:\.\d+)?)\s*$", open(path).read(), re.M)
    if len(periods) != 1:
        sys.exit(f"{path}: {len(periods)} clk_period settings, one expected")
    return float(periods[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("out")
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    design = json.load(open(args.base))
    period_ns = round(grade_period_ps(args.grade) / 1000.0, 6)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"{args.base}: no single clock on port clk")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns

    text = json.dumps(design, indent=2) + "\n"
    try:
        if open(args.out).read() == text:
            return
    except FileNotFoundError:
        pass
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
