#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_views_lef.py : block abstract against the interface and the GDS
#------------------------------------------------------------------------------
import argparse
import re
import sys

TOLERANCE = 0.002
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
SUPPLY_LAYER = "M9"
WEST_PREFIXES = ("ring_", "scan_")


def interface_ports(path):
    """Rows of the port table in section 1: (name, direction, width), in order."""
    lines = open(path).read().split("\n")
    start = next(index for index, line in enumerate(lines) if line.startswith("Port ") and "Dir" in line)
    rows = []
    for line in lines[start + 2:]:
        if line.startswith("===="):
            break
        words = re.split(r"\s{2,}", line.strip())
        rows.append((words[0], words[1], int(words[2])))
    if not rows:
        sys.exit(f"{path}: no port table")
    return rows


def expected_edges(rows):
    """North pins west to east and west pins north to south, as the floorplan places them.

    Buses on the north edge run from their top bit, so that each field keeps
    the interconnect block's order; buses on the west edge run from bit 0."""
    north, west, directions = [], [], {}
    for name, direction, width in rows:
        on_west = name.startswith(WEST_PREFIXES)
        if width == 1:
            bits = [name]
        else:
            order = range(width) if on_west else range(width - 1, -1, -1)
            bits = [f"{name}[{bit}]" for bit in order]
        for bit in bits:
            directions[bit] = {"in": "INPUT", "out": "OUTPUT"}[direction]
        (west if on_west else north).extend(bits)
    return north, west, directions


def pin_layers(path):
    text = open(path).read()
    found = dict(re.findall(r"^set (north|west)_pin_layer\s+(\S+)", text, re.M))
    if set(found) != {"north", "west"}:
        sys.exit(f"{path}: no north and west pin layers")
    return found["north"], found["west"]


def read_lef(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"{path}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, [float(value) for value in words[1:5]]))
        pins[match.group(1)] = (direction, use.group(1) if use else "SIGNAL", shapes)
    obstruction = re.search(r"^\s*OBS\n(.*?)^\s*END\n", text, re.M | re.S)
    covered = set()
    if obstruction:
        layer = None
        for line in obstruction.group(1).split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                covered.add(layer)
    return (float(size.group(1)), float(size.group(2))), pins, covered


def def_die(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                break
            unit = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if unit:
                scale = float(unit.group(1))
        else:
            sys.exit(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) / scale for value in match.groups())
    return x1 - x0, y1 - y0


def gds_labels(path, lyt):
    """Texts of the top cell on each metal's label layer: name -> [(layer, x, y)]."""
    import klayout.db as db

    text = open(lyt).read()
    numbers = {}
    for name, layer, datatype in re.findall(r"'(M\d)\.LABEL : (\d+)/(\d+)'", text):
        numbers[name] = (int(layer), int(datatype))
    if not numbers:
        sys.exit(f"{lyt}: no label layers")
    options = db.LoadLayoutOptions()
    mapping = db.LayerMap()
    for index, (layer, datatype) in enumerate(numbers.values()):
        mapping.map(db.LayerInfo(layer, datatype), index)
    options.set_layer_map(mapping, False)
    layout = db.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    labels = {}
    for name, (layer, datatype) in numbers.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(db.Shapes.STexts):
            point = shape.text
            labels.setdefault(point.string, []).append((name, point.x * layout.dbu, point.y * layout.dbu))
    return top.name, labels


def apply_edits(pins, path):
    """Bad case: swap the shapes of two pins."""
    for line in open(path):
        words = line.split()
        if words[:1] == ["swap_pins"]:
            first, second = words[1], words[2]
            one, two = pins[first], pins[second]
            pins[first] = (one[0], one[1], two[2])
            pins[second] = (two[0], two[1], one[2])
            print(f"edit: shapes of {first} and {second} swapped")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the revision")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--top", default="nwl")
    parser.add_argument("--edits")
    args = parser.parse_args()

    misses = []
    north, west, directions = expected_edges(interface_ports(args.interface))
    north_layer, west_layer = pin_layers(args.settings)
    (width, height), pins, covered = read_lef(args.lef)
    if args.edits:
        apply_edits(pins, args.edits)

    # Outline
    die_width, die_height = def_die(args.def_file)
    if abs(width - die_width) > TOLERANCE or abs(height - die_height) > TOLERANCE:
        misses.append(f"size {width} x {height} um, the routed die is {die_width} x {die_height} um")

    # Signal pins: names, directions, edges, layers and order
    signals = {name: pin for name, pin in pins.items() if pin[1] == "SIGNAL"}
    for name in sorted(set(directions) - set(signals)):
        misses.append(f"{name}: in the interface, not in the abstract")
    for name in sorted(set(signals) - set(directions)):
        misses.append(f"{name}: in the abstract, not in the interface")
    placed = {"north": [], "west": []}
    for name, (direction, _, shapes) in signals.items():
        if name not in directions:
            continue
        if direction != directions[name]:
            misses.append(f"{name}: {direction}, the interface has {directions[name]}")
        if len(shapes) != 1:
            misses.append(f"{name}: {len(shapes)} shapes")
            continue
        layer, (x0, y0, x1, y1) = shapes[0]
        if abs(y1 - height) <= TOLERANCE:
            placed["north"].append(((x0 + x1) / 2, name, layer))
        elif abs(x0) <= TOLERANCE:
            placed["west"].append((-(y0 + y1) / 2, name, layer))
        else:
            misses.append(f"{name}: not on the north or west edge ({x0}, {y0})")
    for edge, expected, pin_layer in (("north", north, north_layer), ("west", west, west_layer)):
        found = sorted(placed[edge])
        for _, name, layer in found:
            if layer != pin_layer:
                misses.append(f"{name}: on {layer}, the {edge} edge's pins are on {pin_layer}")
        order = [name for _, name, _ in found]
        if order != expected:
            wrong = [(index, have, want) for index, (have, want) in enumerate(zip(order, expected)) if have != want]
            detail = ", ".join(f"{have} where {want} belongs" for _, have, want in wrong[:4])
            misses.append(f"{edge} edge order: {len(order)} pins, {len(expected)} expected; {detail}")

    # Supply pins and obstructions
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name][1] != use:
            misses.append(f"{name}: no {use} pin")
        elif {layer for layer, _ in pins[name][2]} != {SUPPLY_LAYER}:
            misses.append(f"{name}: shapes on {sorted({layer for layer, _ in pins[name][2]})}, not on {SUPPLY_LAYER} alone")
    for layer in ROUTING_LAYERS:
        if layer not in covered:
            misses.append(f"obstruction: none on {layer}")

    # Labels of the GDS that sign-off judges
    top, labels = gds_labels(args.gds, args.lyt)
    if top != args.top:
        misses.append(f"GDS top cell {top}, not {args.top}")
    for name, (_, _, shapes) in sorted(pins.items()):
        found = labels.get(name, [])
        inside = [label for label in found for layer, (x0, y0, x1, y1) in shapes
                  if label[0] == layer and x0 - TOLERANCE <= label[1] <= x1 + TOLERANCE
                  and y0 - TOLERANCE <= label[2] <= y1 + TOLERANCE]
        if not inside:
            where = ", ".join(f"{layer} ({x:.3f}, {y:.3f})" for layer, x, y in found) or "no label"
            misses.append(f"{name}: no GDS label on its abstract shape; GDS has {where}")
    for name in sorted(set(labels) - set(pins)):
        misses.append(f"{name}: labelled in the GDS, not a pin of the abstract")

    for miss in misses:
        print(f"MISS  {miss}")
    print(f"abstract {args.lef}: {len(signals)} signal pins, {len(north)} north and {len(west)} west expected, "
          f"{sum(len(found) for found in labels.values())} GDS labels, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
