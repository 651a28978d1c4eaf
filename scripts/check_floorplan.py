#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_floorplan.py : placed layout against the floorplan and scan targets
#------------------------------------------------------------------------------
import argparse
import glob
import math
import os
import re
import sys
import tomllib

NORTH_ORDER = (
    [f"m_axis_host_tdata[{bit}]" for bit in range(63, -1, -1)]
    + ["m_axis_host_tlast", "m_axis_host_tvalid", "m_axis_host_tready", "clk", "rst_n"]
    + [f"s_axis_host_tdata[{bit}]" for bit in range(63, -1, -1)]
    + ["s_axis_host_tlast", "s_axis_host_tvalid", "s_axis_host_tready"]
    + [f"s_axis_fe_tdata[{bit}]" for bit in range(23, -1, -1)]
    + ["s_axis_fe_tvalid", "s_axis_fe_tready"]
)
WEST_RING = ["ring_clk", "ring_rst_n", "ring_data_in", "ring_data_out", "ring_shift", "ring_update"]
WEST_SCAN = ["scan_en", "scan_mode"] + [f"scan_in[{i}]" for i in range(17)] + [f"scan_out[{i}]" for i in range(17)]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
BANK = "fakeram7_2048x39"
TOLERANCE = 0.002
DEF_ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Layout:
    """Components, pins, nets and rows of one DEF."""

    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
        self.die = [int(value) / self.unit for value in box]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        self.components = {}
        for entry in self.section(text, "COMPONENTS"):
            words = entry.split()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            location = None
            if place:
                orientation = DEF_ORIENTATION.get(place.group(4), place.group(4))
                location = (int(place.group(2)) / self.unit, int(place.group(3)) / self.unit, orientation)
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for entry in self.section(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", entry)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if layer and place:
                self.pins[name] = (layer.group(1), int(place.group(2)) / self.unit, int(place.group(3)) / self.unit)
        self.nets = {}
        for entry in self.section(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]

    def edit(self, path):
        """Applies the edits of a bad case: pin swaps and macro orientations."""
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "swap_pins":
                self.pins[words[1]], self.pins[words[2]] = self.pins[words[2]], self.pins[words[1]]
            elif words[0] == "orient":
                master, (x, y, _) = self.components[words[1]]
                self.components[words[1]] = (master, (x, y, words[2]))
            elif words[0] == "move":
                master, (x, y, orientation) = self.components[words[1]]
                self.components[words[1]] = (master, (x + float(words[2]), y + float(words[3]), orientation))
            else:
                raise SystemExit(f"unknown edit: {line.strip()}")


def lef_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")) + glob.glob(os.path.join(lef_dir, "fake*.lef"))
    if not files:
        raise SystemExit(f"no LEF files in {lef_dir}")
    for path in files:
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def settings(path):
    values = {}
    for match in re.finditer(r"^set (\w+)\s+(\S+)\s*$", open(path).read(), re.M):
        values[match.group(1)] = match.group(2)
    return values


class Check:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, text):
        print(("pass  " if condition else "MISS  ") + text)
        if not condition:
            self.misses += 1


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--edits", help="edits applied to the placed layout as read")
    options = parser.parse_args()

    flow = settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    sizes = lef_sizes(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    floorplan = Layout(options.floorplan)
    placed = Layout(options.placed)
    if options.edits:
        placed.edit(options.edits)
    check = Check()

    # Outline
    core_left = min(row[0] for row in floorplan.rows)
    core_bottom = min(row[1] for row in floorplan.rows)
    core_right = max(row[2] for row in floorplan.rows)
    core_top = max(row[1] for row in floorplan.rows) + float(flow["row_height"])
    core_area = (core_right - core_left) * (core_top - core_bottom)
    # Each flop counts with its scan twin, which replaces it after the floorplan
    area = 0.0
    for master, _ in floorplan.components.values():
        flop = re.match(r"DFFHQNx(\d)_ASAP7_75t_L$", master)
        if flop:
            master = f"SDFHx{flop.group(1)}_ASAP7_75t_L"
        area += sizes[master][0] * sizes[master][1]
    target = float(flow["utilization"])
    utilization = area / core_area
    check.expect(abs(utilization - target) < 0.01, f"utilization at the floorplan {utilization:.3f} (target {target})")
    width = placed.die[2] - placed.die[0]
    height = placed.die[3] - placed.die[1]
    check.expect(width > height, f"long edge north: die {width:.3f} x {height:.3f} um")
    check.expect(abs(width / height - 1.5) < 0.03, f"aspect {width / height:.3f} (3:2)")

    # Macros
    macros = {name: (master, location) for name, (master, location) in placed.components.items() if master.startswith("fake")}
    check.expect(len(macros) == 15, f"{len(macros)} macros placed (15)")
    halo = float(flow["macro_halo"])
    boxes = {}
    for name, (master, location) in macros.items():
        if location is None:
            check.expect(False, f"{name} is placed")
            continue
        x, y, orientation = location
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        check.expect(x >= core_left - TOLERANCE and y >= core_bottom - TOLERANCE and x + w <= core_right + TOLERANCE
                     and y + h <= core_top + TOLERANCE, f"{name} inside the core")
        check.expect(on_grid(x, 0.001) and on_grid(y, 0.048), f"{name} on the manufacturing and M4 track grid ({x:.3f}, {y:.3f})")
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE
            if overlap:
                check.expect(False, f"{first} and {second} do not overlap")

    # Banks: flush south, two groups of five, pairs facing across a channel
    banks = sorted((location[0], name, location[2]) for name, (master, location) in macros.items() if master == BANK and location)
    check.expect(len(banks) == 10, f"{len(banks)} banks (10)")
    check.expect(all(abs(macros[name][1][1] - core_bottom) < TOLERANCE for _, name, _ in banks), "banks flush with the south edge")
    channel = float(flow["bank_channel"])
    west_pattern = ["MY", "R0", "MY", "R0", "MY"]
    east_pattern = ["R0", "MY", "R0", "MY", "R0"]
    orientations = [orientation for _, _, orientation in banks]
    check.expect(orientations[:5] == west_pattern, f"west group orientations {orientations[:5]}")
    check.expect(orientations[5:] == east_pattern, f"east group orientations {orientations[5:]}")
    check.expect(abs(boxes[banks[0][1]][0] - core_left) < TOLERANCE, "west group flush with the west edge")
    check.expect(abs(boxes[banks[-1][1]][2] - core_right) < TOLERANCE, "east group flush with the east edge")
    for left, right in zip(banks, banks[1:]):
        gap = boxes[right[1]][0] - boxes[left[1]][2]
        if left[2] == "MY" and right[2] == "R0" and (left, right) != (banks[4], banks[5]):
            check.expect(gap >= channel - TOLERANCE, f"channel {left[1]} | {right[1]} {gap:.3f} um (at least {channel})")
        elif (left, right) == (banks[4], banks[5]):
            check.expect(gap >= 40.0, f"central column {gap:.3f} um")
        else:
            check.expect(gap < 14.0 - 2 * halo, f"back to back {left[1]} | {right[1]} {gap:.3f} um, no rows between")

    # North band: CRS west, FFT east, flush with the north edge
    middle = (core_left + core_right) / 2
    for name, (master, location) in macros.items():
        if master == BANK or location is None:
            continue
        side = "west" if name.startswith("u_crs.") else "east"
        inside = boxes[name][2] <= middle if side == "west" else boxes[name][0] >= middle
        check.expect(inside, f"{name} in the north band {side}")
        check.expect(core_top - boxes[name][3] < 0.048 + TOLERANCE, f"{name} flush with the north edge")

    # Keep-outs: no cell within the halo of a macro
    intruders = 0
    for name, (master, location) in placed.components.items():
        if master.startswith("fake") or location is None or master not in sizes:
            continue
        x, y, _ = location
        w, h = sizes[master]
        for box in boxes.values():
            if x < box[2] + halo - TOLERANCE and box[0] - halo < x + w - TOLERANCE and y < box[3] + halo - TOLERANCE and box[1] - halo < y + h - TOLERANCE:
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside a macro keep-out of {halo} um")

    # Rows beside macros: none narrower than the tap limit
    narrow = [row for row in placed.rows if row[2] - row[0] < float(flow["row_min_width"]) - TOLERANCE]
    check.expect(not narrow, f"{len(narrow)} rows under {flow['row_min_width']} um")

    # Pins
    north = [name for name, (layer, x, y) in placed.pins.items() if abs(y - placed.die[3]) < 0.1]
    west = [name for name, (layer, x, y) in placed.pins.items() if abs(x - placed.die[0]) < 0.1]
    north_sorted = sorted(north, key=lambda name: placed.pins[name][1])
    west_sorted = sorted(west, key=lambda name: -placed.pins[name][2])
    check.expect(north_sorted == NORTH_ORDER, f"north edge holds {len(north_sorted)} pins in the interconnect order")
    check.expect(west_sorted == WEST_RING + WEST_SCAN, f"west edge holds {len(west_sorted)} pins, ring then scan")
    layers = {placed.pins[name][0] for name in north_sorted} | {placed.pins[name][0] for name in west_sorted}
    check.expect(layers <= {flow["north_pin_layer"], flow["west_pin_layer"]}, f"pin layers {sorted(layers)}")

    # Routing layers
    top = limits["routing"]["top_layer"]
    check.expect(flow["max_layer"] == top, f"signal layers up to {flow['max_layer']} (limit {top})")
    number = lambda layer: int(layer[1:])
    check.expect(all(number(layer) <= number(top) for layer in layers), "pins at or below the top signal layer")

    # Scan chains
    pin_nets = {}
    loads = {}
    driver = {}
    for net, terminals in placed.nets.items():
        for component, pin in terminals:
            if component == "PIN":
                pin_nets[pin] = net
            elif pin in OUTPUT_PINS:
                driver[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))
    pin_of = {}
    for net, terminals in placed.nets.items():
        for component, pin in terminals:
            if component != "PIN":
                pin_of[(component, pin)] = net
    master_of = {name: master for name, (master, _) in placed.components.items()}

    def clock_port(flop):
        net = pin_of.get((flop, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [pin for component, pin in placed.nets[net] if component == "PIN"]
            if ports:
                return ports[0]
            source = driver.get(net)
            if source is None:
                return None
            master = master_of[source[0]]
            net = pin_of.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    def repeated(net):
        """The net and every net behind buffers and inverters on it."""
        found = []
        pending = [net]
        while pending and len(found) < 256:
            net = pending.pop()
            if net is None or net in found:
                continue
            found.append(net)
            for component, pin in loads.get(net, []):
                if pin == "A" and re.match(r"(BUF|INV|HB)", master_of[component]):
                    pending.append(pin_of.get((component, "Y")))
        return found

    def next_in_chain(net):
        """The scan flop whose SI the net reaches, through buffers and inverters."""
        for each in repeated(net):
            found = [component for component, pin in loads.get(each, []) if pin == "SI"]
            if found:
                return found[0]
        return None

    def reaches_port(net, port):
        return pin_nets.get(port) in repeated(net)

    flops = {name for name, master in master_of.items() if master.startswith("SDFH")}
    plain = [name for name, master in master_of.items() if master.startswith("DFF")]
    check.expect(not plain, f"{len(plain)} flops without scan")
    chained = set()
    lengths = []
    chain_count = int(flow["core_chains"]) + 1
    for index in range(chain_count):
        port_net = pin_nets.get(f"scan_in[{index}]")
        flop = next_in_chain(port_net) if port_net else None
        chain = []
        while flop and flop not in chained:
            chained.add(flop)
            chain.append(flop)
            flop = next_in_chain(pin_of.get((flop, "QN")))
        ends = bool(chain) and reaches_port(pin_of.get((chain[-1], "QN")), f"scan_out[{index}]")
        clocks = {clock_port(flop) for flop in chain}
        expected = "clk" if index < int(flow["core_chains"]) else "ring_clk"
        check.expect(ends, f"chain {index}: {len(chain)} flops from scan_in[{index}] to scan_out[{index}]")
        check.expect(clocks == {expected}, f"chain {index} on {sorted(clocks, key=str)} ({expected})")
        check.expect(bool(chain) and "stage1_q" not in chain[-1], f"chain {index} ends off a synchronizer's first stage")
        if index < int(flow["core_chains"]):
            lengths.append(len(chain))
    check.expect(bool(lengths) and max(lengths) - min(lengths) <= 1, f"core chains of equal length {min(lengths, default=0)} to {max(lengths, default=0)}")
    check.expect(chained == flops, f"{len(chained)} of {len(flops)} scan flops in chains")

    print(f"{check.misses} misses")
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
