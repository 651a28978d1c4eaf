#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gate_netlist.py : simulation copy of a routed netlist, with edits
#------------------------------------------------------------------------------
import argparse
import os
import sys

from scan_flush import Fail, Netlist, cell_models, find_instance

TIE_CELLS = {"low": ("TIELO", "L"), "high": ("TIEHI", "H")}


def tie_net(netlist, level):
    prefix, pin = TIE_CELLS[level]
    for name in sorted(netlist.instances):
        master, pins = netlist.instances[name]
        if master.startswith(prefix) and pins.get(pin):
            return pins[pin]
    raise Fail(f"no {prefix} cell in the netlist")


def apply_edits(netlist, path):
    count = 0
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "tie" or len(words) != 5 or words[4] not in TIE_CELLS:
            raise Fail(f"{path}:{number}: not an edit: {line.strip()}")
        _, pattern, pin, expected, level = words

        # The pin must still be on the net the edit was written for
        name = find_instance(netlist, pattern)
        pins = netlist.instances[name][1]
        if pins.get(pin) != expected:
            raise Fail(f"{path}:{number}: {name} pin {pin} is on {pins.get(pin)}, not {expected}")
        pins[pin] = tie_net(netlist, level)
        print(f"edit: {name.lstrip(chr(92))} {pin} from {expected} to {pins[pin]} ({level})")
        count += 1
    if count == 0:
        raise Fail(f"{path}: no edits")


def main():
    parser = argparse.ArgumentParser(description="Write a simulation copy of a netlist and its cell models.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="edits applied to the netlist as read")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    try:
        netlist = Netlist(options.netlist)
        if options.edits:
            apply_edits(netlist, options.edits)
        copy = os.path.join(options.work, "nwl_sim.v")
        netlist.write(copy)
        models = cell_models(os.path.join(options.work, "cells"), netlist.masters())
    except Fail as fault:
        print(f"FAIL  {fault}")
        return 1

    with open(os.path.join(options.work, "files.f"), "w") as out:
        out.writelines(os.path.abspath(path) + "\n" for path in [copy] + models)
    print(f"simulation netlist {copy}: {len(netlist.instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
