#!/usr/bin/env python3
#------------------------------------------------------------------------------
# under.py : timing facts with one hold endpoint at 9.5 ps
#------------------------------------------------------------------------------
"""Writes sign-off's timing facts of one mode and corner to stdout with the
first hold endpoint set to 9.5 ps, and the worst hold slack to match."""

import sys

SLACK_NS = 0.0095

lines = open(sys.argv[1]).read().splitlines()
edited = None
worst = None
for index, line in enumerate(lines):
    fields = line.split("\t")
    if edited is None and fields[:2] == ["slack", "min"]:
        fields[4] = f"{SLACK_NS:.6f}"
        lines[index] = "\t".join(fields)
        edited = fields[5]
    elif fields[:2] == ["worst", "min"]:
        worst = index
if edited is None or worst is None:
    sys.exit(f"{sys.argv[1]}: no hold endpoint or worst hold slack to edit")
slacks = [float(line.split("\t")[4]) for line in lines if line.startswith("slack\tmin\t")]
lines[worst] = f"worst\tmin\t{min(slacks):.6f}"
print("\n".join(lines))
print(f"edit: {edited} at {SLACK_NS * 1000:.1f} ps", file=sys.stderr)
