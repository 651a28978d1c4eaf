#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_targets.py : targets of the routed block that sign-off leaves
#------------------------------------------------------------------------------
import argparse
import os
import re
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import NORTH_ORDER, WEST_RING, WEST_SCAN, Check, Layout, lef_sizes, settings  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+(?:\\\S+|\S+)\s*\(\s*(\))?", re.M)
UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.03


def read_edits(path):
    edits = []
    if path:
        for line in open(path):
            words = line.split()
            if words and not words[0].startswith("#"):
                edits.append(words)
    known = {"core_scale", "die", "swap_pins", "retype", "flatten_clock"}
    unknown = [" ".join(words) for words in edits if words[0] not in known]
    if unknown:
        raise SystemExit(f"unknown edits: {unknown}")
    return edits


def layout_without_wires(path, work):
    """The routed DEF less its nets, which the outline and pin checks don't need."""
    trimmed = os.path.join(work, "routed_outline.def")
    skipping = False
    with open(path) as source, open(trimmed, "w") as out:
        for line in source:
            if re.match(r"^(SPECIALNETS|NETS) \d+ ;", line):
                skipping = True
            if not skipping:
                out.write(line)
            if skipping and re.match(r"^END (SPECIALNETS|NETS)", line):
                skipping = False
    layout = Layout(trimmed)
    text = open(trimmed).read()
    layout.supplies = set(re.findall(r"^\s*- (\S+) \+ NET \S+ \+ SPECIAL[^;]*\+ USE (?:POWER|GROUND)", text, re.M))
    return layout


def core_area(layout, row_height):
    left = min(row[0] for row in layout.rows)
    bottom = min(row[1] for row in layout.rows)
    right = max(row[2] for row in layout.rows)
    top = max(row[1] for row in layout.rows) + row_height
    return (right - left) * (top - bottom)


def cell_area(layout, sizes):
    missing = sorted({master for master, _ in layout.components.values() if master not in sizes})
    if missing:
        raise SystemExit(f"no LEF size for {missing[:5]}")
    return sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values()
               if not PHYSICAL.match(master))


def flavour_counts(path, edits):
    retype = {words[1]: words[2] for words in edits if words[0] == "retype"}
    counts = {"L": 0, "SL": 0, "R": 0}
    pinless = 0
    for master, empty in INSTANCE.findall(open(path).read()):
        if empty:
            pinless += 1
            continue
        flavour = FLAVOUR.search(master).group(1)
        counts[retype.get(flavour, flavour)] += 1
    return counts, pinless


def read_clock_report(path):
    """Tree lines, and the latency and skew tables of each scene."""
    if not os.path.exists(path):
        raise SystemExit(f"no clock tree report {path}")
    trees = {}
    latency = {}
    skew = {}
    scene = None
    table = None
    clock = None
    edge = None
    low = high = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "tree":
            values = dict(zip(words[2::2], (int(value) for value in words[3::2])))
            trees[words[1]] = values
        elif words[0] in ("latency", "skew") and len(words) == 2:
            table, scene = words
        elif words[0] == "Clock" and len(words) == 2:
            clock = words[1]
        elif words[0] in ("rise", "fall") and len(words) == 3:
            edge = words[0]
        elif table == "latency" and edge == "rise" and len(words) == 3 and words[2] == "latency":
            low, high = float(words[0]), float(words[1])
        elif table == "latency" and edge == "rise" and len(words) == 2 and words[1] == "skew":
            latency.setdefault((scene, clock), (low, high, float(words[0])))
        elif table == "skew" and len(words) >= 3 and words[1:3] == ["setup", "skew"]:
            skew[(scene, clock)] = float(words[0])
    return trees, latency, skew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--swapped", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--routed", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--clock-report", required=True, help="clock tree report of the timing session")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--edits", help="edits applied to the inputs as read")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    edits = read_edits(options.edits)
    flow = settings(options.settings)
    sizes = lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    check = Check()

    # Starting utilization: synthesized cells with their scan twins, and the macros
    floorplan = Layout(options.floorplan)
    swapped = Layout(options.swapped)
    row_height = float(flow["row_height"])
    area = core_area(floorplan, row_height)
    for words in edits:
        if words[0] == "core_scale":
            area *= float(words[1])
    target = float(flow["utilization"])
    plain = cell_area(floorplan, sizes) / area
    with_scan = cell_area(swapped, sizes) / area
    check.expect(abs(with_scan - target) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan with scan flops {with_scan:.3f} (target {target}, "
                 f"{plain:.3f} before the scan swap)")
    print(f"FIGURE start_utilization_pct {100 * with_scan:.1f}")

    # Outline
    routed = layout_without_wires(options.routed, options.work)
    outline = list(routed.die)
    for words in edits:
        if words[0] == "die":
            outline = [0.0, 0.0, float(words[1]), float(words[2])]
    width = outline[2] - outline[0]
    height = outline[3] - outline[1]
    aspect = float(flow["aspect_width"]) / float(flow["aspect_height"])
    check.expect(width > height, f"long edge north: die {width:.3f} x {height:.3f} um")
    check.expect(abs(width / height - aspect) <= ASPECT_TOLERANCE, f"aspect {width / height:.3f} ({aspect:.3f})")
    print(f"FIGURE die_um {width:.3f}x{height:.3f}")
    print(f"FIGURE aspect {width / height:.3f}")

    # Pin sides and the north order
    swaps = [words for words in edits if words[0] == "swap_pins"]
    if swaps:
        with tempfile.NamedTemporaryFile("w", suffix=".txt", dir=options.work, delete=False) as pin_edits:
            pin_edits.writelines(" ".join(words) + "\n" for words in swaps)
        routed.edit(pin_edits.name)
        os.remove(pin_edits.name)
    sides = {}
    for name, (layer, x, y) in routed.pins.items():
        if name in routed.supplies:
            continue
        if abs(y - routed.die[3]) < 0.1:
            sides[name] = "north"
        elif abs(x - routed.die[0]) < 0.1:
            sides[name] = "west"
        elif abs(y - routed.die[1]) < 0.1:
            sides[name] = "south"
        else:
            sides[name] = "east"
    north = sorted((name for name in sides if sides[name] == "north"), key=lambda name: routed.pins[name][1])
    west = sorted((name for name in sides if sides[name] == "west"), key=lambda name: -routed.pins[name][2])
    elsewhere = sorted(name for name in sides if sides[name] not in ("north", "west"))
    print(f"      supply pins left out: {' '.join(sorted(routed.supplies))}")
    check.expect(not elsewhere, f"{len(elsewhere)} pins off the north and west edges {' '.join(elsewhere[:4])}".rstrip())
    check.expect(north == NORTH_ORDER, f"north edge: {len(north)} pins in the interconnect order")
    if north != NORTH_ORDER:
        first = next((index for index, (seen, wanted) in enumerate(zip(north, NORTH_ORDER)) if seen != wanted), None)
        print(f"      first difference at position {first}: {north[first] if first is not None else '-'}")
    check.expect(set(west) == set(WEST_RING + WEST_SCAN), f"west edge: {len(west)} pins, ring and scan")

    # Threshold voltage mix of the final netlist
    counts, pinless = flavour_counts(options.netlist, edits)
    cells = sum(counts.values())
    share = counts["SL"] / cells if cells else 1.0
    limit = float(flow["slvt_share_max"])
    check.expect(cells > 0 and share <= limit,
                 f"SLVT {counts['SL']} of {cells} cells, {100 * share:.1f}% (at most {100 * limit:.0f}%), "
                 f"LVT {counts['L']}, RVT {counts['R']}, {pinless} fill and tap cells left out")
    print(f"FIGURE slvt_share_pct {100 * share:.1f}")

    # Clock tree, both corners
    trees, latency, skew = read_clock_report(options.clock_report)
    for clock in ("clk", "ring_clk"):
        tree = trees.get(clock)
        present = bool(tree) and tree["sinks"] > 0 and tree["buffers"] > 0 and tree["direct"] == 0
        text = (f"{tree['sinks']} sinks, {tree['buffers']} buffers, {tree['gates']} gates, "
                f"depth {tree['depth_min']} to {tree['depth_max']}, {tree['direct']} on the port net") if tree else "no tree line"
        check.expect(present, f"{clock} tree: {text}")
        for scene in ("ss", "ff"):
            found = (scene, clock) in latency and (scene, clock) in skew
            check.expect(found, f"{clock} at {scene}: latency and skew reported")
            if not found:
                continue
            low, high, spread = latency[(scene, clock)]
            print(f"      {clock} {scene}: insertion delay {low:.1f} to {high:.1f} ps, skew at the registers {spread:.1f} ps, "
                  f"setup skew with uncertainty and clock gates {skew[(scene, clock)]:.1f} ps")
            print(f"FIGURE {clock}_insertion_{scene}_ps {low:.1f}-{high:.1f}")
            print(f"FIGURE {clock}_skew_{scene}_ps {spread:.1f}")
            print(f"FIGURE {clock}_setup_skew_{scene}_ps {skew[(scene, clock)]:.1f}")

    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
