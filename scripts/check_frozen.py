#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_frozen.py : macros and supply grid of the ECO against the base
# ------------------------------------------------------------------------------
"""Compares a routed DEF with the routed DEF it started from: every macro's name,
master, place and orientation, and every wire, via and pin of the supply nets."""

import argparse
import re
import sys
import tomllib

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path, names):
    """Lines of the named DEF sections."""
    found = {name: [] for name in names}
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in names and current is None:
                current = words[0]
                continue
            if current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
                continue
            if current:
                found[current].append(line.rstrip("\n"))
    for name in names:
        if not found[name]:
            sys.exit(f"check_frozen.py: no {name} section in {path}")
    return found


def macros(lines, masters):
    places = {}
    for line in lines:
        match = COMPONENT.match(line)
        if match and match.group(2) in masters:
            name, master, status, x, y, orientation = match.groups()
            places[name] = (master, status, int(x), int(y), orientation)
    return places


def supply_wires(lines, nets):
    """Each supply net's wires and vias as a set of normalized segments."""
    wires = {net: set() for net in nets}
    net = None
    for line in lines:
        text = line.strip()
        header = re.match(r"-\s+(\S+)", text)
        if header:
            net = header.group(1) if header.group(1) in nets else None
            text = text[header.end():]
            if net is None:
                continue
            # The list of connected cells carries no geometry
            text = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", text)
        if net is None:
            continue
        for part in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", text):
            part = " ".join(part.replace(";", "").split())
            if part and not part.startswith("+ USE") and part != "+":
                wires[net].add(part)
    for name in nets:
        if not wires[name]:
            sys.exit(f"check_frozen.py: no wires of supply net {name}")
    return wires


def supply_pins(lines, nets):
    pins = {}
    name = None
    for line in lines:
        header = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", line)
        if header:
            name = header.group(1) if header.group(2) in nets else None
            if name:
                pins[name] = []
            continue
        if name:
            pins[name].append(" ".join(line.split()))
    return {name: tuple(shapes) for name, shapes in pins.items()}


def apply_edits(path, places, wires):
    """Bad case: move a macro (macro NAME DX DY, in DEF units) or drop a supply net's first wire."""
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "macro":
            master, status, x, y, orientation = places[words[1]]
            places[words[1]] = (master, status, x + int(words[2]), y + int(words[3]), orientation)
        elif words[0] == "supply":
            wires[words[1]].remove(sorted(wires[words[1]])[0])
        else:
            sys.exit(f"check_frozen.py: unknown edit {line.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF of the base")
    parser.add_argument("--final", required=True, help="routed DEF of the ECO")
    parser.add_argument("--config", default="signoff/nwl.common.toml", help="configuration that lists the macros")
    parser.add_argument("--edits", help="edits of the final DEF, for the bad case")
    args = parser.parse_args()

    config = tomllib.load(open(args.config, "rb"))
    masters = {macro["name"] for macro in config.get("macro", [])}
    if not masters:
        sys.exit(f"check_frozen.py: no [[macro]] in {args.config}")
    nets = ("VDD", "VSS")

    names = ("COMPONENTS", "SPECIALNETS", "PINS")
    start = sections(args.start, names)
    final = sections(args.final, names)
    start_places = macros(start["COMPONENTS"], masters)
    final_places = macros(final["COMPONENTS"], masters)
    start_wires = supply_wires(start["SPECIALNETS"], nets)
    final_wires = supply_wires(final["SPECIALNETS"], nets)
    if args.edits:
        apply_edits(args.edits, final_places, final_wires)

    misses = []
    if not start_places:
        sys.exit("check_frozen.py: no macro in " + args.start)
    for name in sorted(set(start_places) | set(final_places)):
        if start_places.get(name) != final_places.get(name):
            misses.append(f"macro {name}: {start_places.get(name)} became {final_places.get(name)}")
    for net in nets:
        lost = start_wires[net] - final_wires[net]
        added = final_wires[net] - start_wires[net]
        if lost or added:
            example = sorted(lost or added)[0]
            misses.append(f"supply {net}: {len(lost)} wires or vias lost, {len(added)} added, such as {example}")
    if supply_pins(start["PINS"], nets) != supply_pins(final["PINS"], nets):
        misses.append("supply pins differ")

    for miss in misses:
        print("MISS  " + miss)
    print(f"frozen: {len(start_places)} macros, "
          + ", ".join(f"{net} {len(start_wires[net])} wires and vias" for net in nets)
          + f"; {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
