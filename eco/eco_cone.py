#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_cone.py : netlist edits of the ECO from two syntheses
# ------------------------------------------------------------------------------
"""Edits of the routed netlist for the ECO, written as Tcl lists.

The kept boundary of nwl_peak_match is the cut. The window bound cone of the
ECO synthesis is copied, and the root term, which that synthesis merges into
each compare, is added at the entry's valid input instead, so the window path
gains no gate level."""

import argparse
import collections
import gzip
import hashlib
import random
import re
import sys

MATCH_MODULE = "nwl_peak_match"
MATCH_PREFIX = "u_peak_list.u_match_"
WINDOW_PORTS = ("window_lo", "window_hi", "window_wrap")
MATCH_REGISTERS = "u_peak_list.match_q["

# Lag registers of the next metric's window and of the compared entries
HALF_FRAME = 9600
LAG_BITS   = 14
AHEAD_LAG  = "u_correlator.lag_q[7]"
ENTRY_LAGS = ["u_correlator.lag_q[8]"] + [f"u_peak_list.lag_q[{entry}]" for entry in range(16)]

# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------


def read_pin_directions(lef_files):
    outputs = {}
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1].startswith("OUTPUT"):
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return outputs


def name_token(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def split_bits(expression):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1])
        return [name_token(part) for part in parts]
    return [name_token(expression)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.cells = {}


def read_netlist(path, port_aliases=False):
    """Modules of a netlist. A routed netlist ties output ports to nets with
    assign statements, which only port_aliases lets pass."""
    modules = {}
    module = None
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    for body in text.split(";"):
        body = body.strip()
        if body.startswith("endmodule"):
            module = None
            body = body[len("endmodule"):].strip()
        if body.startswith("module"):
            name = body.split(None, 1)[1].split("(")[0]
            module = Module(name_token(name))
            modules[module.name] = module
            continue
        if module is None or not body:
            continue
        words = body.split(None, 1)
        if words[0] in ("input", "output"):
            ranged = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", body)
            if ranged:
                high = int(ranged.group(3)) if ranged.group(2) else None
                module.ports[name_token(ranged.group(5))] = (ranged.group(1), high)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign" and port_aliases and re.match(r"assign\s+[\w\[\]]+\s*=\s*\S+$", body):
            continue
        if words[0] in ("assign", "inout"):
            sys.exit(f"eco_cone: {words[0]} statement not read in {path}: {body[:80]}")
        cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", body, re.S)
        if not cell:
            sys.exit(f"eco_cone: unread statement in {path}: {body[:80]}")
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", cell.group(3)):
            pins[pin.group(1)] = split_bits(pin.group(2))
        module.cells[name_token(cell.group(2))] = (cell.group(1), pins)
    return modules


# ------------------------------------------------------------------------------
# Flat view of the top with the kept match modules
# ------------------------------------------------------------------------------


class Flat:
    """Gates of the top and of every match instance, with the names that the
    layout gives them: INSTANCE/NAME inside a kept module."""

    def __init__(self, modules, directions, top="nwl"):
        self.directions = directions
        self.cells = {}
        self.driver = {}
        self.sinks = {}
        self.match_ports = {}
        for name, (master, pins) in modules[top].cells.items():
            if master.split("$")[0] == MATCH_MODULE:
                self.add_instance(name, modules[master], pins)
            else:
                self.add_cell(name, master, {pin: bits[0] for pin, bits in pins.items()})

    def add_instance(self, instance, module, connections):
        binding = {}
        for port, bits in connections.items():
            high = module.ports[port][1]
            if high is None:
                binding[port] = bits[0]
            else:
                for index, net in enumerate(bits):
                    binding[f"{port}[{high - index}]"] = net
        self.match_ports[instance] = connections
        for name, (master, pins) in module.cells.items():
            flat_pins = {}
            for pin, bits in pins.items():
                net = bits[0]
                flat_pins[pin] = binding.get(net, net if net.startswith("1'") else f"{instance}/{net}")
            self.add_cell(f"{instance}/{name}", master, flat_pins)

    def add_cell(self, name, master, pins):
        outputs = self.directions.get(master)
        if outputs is None:
            sys.exit(f"eco_cone: no LEF view of {master} ({name})")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs:
                self.driver[net] = (name, pin)
            else:
                self.sinks.setdefault(net, []).append((name, pin))

    def inputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if pin not in self.directions[master]}

    def outputs(self, cell):
        master, pins = self.cells[cell]
        return {pin: net for pin, net in pins.items() if pin in self.directions[master]}

    def trace(self, net):
        """Source of a net through buffers and inverters, and the inversions."""
        inversions = 0
        while net in self.driver:
            cell, _ = self.driver[net]
            kind = function_of(self.cells[cell][0])
            if kind not in ("BUF", "INV"):
                break
            inversions += kind == "INV"
            net = next(iter(self.inputs(cell).values()))
        return net, inversions % 2


def function_of(master):
    """Cell function without drive strength and threshold flavour."""
    base = master.rsplit("_ASAP7", 1)[0]
    return re.sub(r"(x[0-9p]+f?)+$", "", base)


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "fake"))


def cone_of(flat, nets):
    """Gates behind the given nets, back to registers, ports and ties."""
    cone = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net not in flat.driver:
            continue
        cell, _ = flat.driver[net]
        if cell in seen or is_register(flat.cells[cell][0]):
            continue
        seen.add(cell)
        cone.append(cell)
        stack.extend(flat.inputs(cell).values())
    return cone


# ------------------------------------------------------------------------------
# Signal values
# ------------------------------------------------------------------------------
# Layout splits a net with buffers, clones its drivers and swaps like pins, so
# a signal of the routed netlist is found by its value on random register
# states and port values, not by its net


def compile_function(text):
    code = text.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', code)
    code = re.sub(r"\b1\b", "-1", code)
    return eval("lambda v: " + code)


def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def lag_stimulus(width, seed=1):
    """Lags for each of the parallel runs: the next metric's lag takes every
    value of its register in turn, so that window bits that differ for any lag
    tell apart, and each entry's lag lies within seven of it (across the wrap
    too) in three runs out of four."""
    generator = random.Random(seed)
    buses = collections.defaultdict(int)
    for run in range(width):
        ahead = run % (1 << LAG_BITS)
        lags = {AHEAD_LAG: ahead}
        for bus in ENTRY_LAGS:
            kind = generator.randrange(4)
            offset = generator.randrange(-7, 8)
            if kind < 2:
                lags[bus] = (ahead + offset) % (1 << LAG_BITS)
            elif kind == 2:
                lags[bus] = (ahead + offset + generator.choice((-HALF_FRAME, HALF_FRAME))) % (1 << LAG_BITS)
            else:
                lags[bus] = generator.randrange(1 << LAG_BITS)
        for bus, lag in lags.items():
            for bit in range(LAG_BITS):
                if lag >> bit & 1:
                    buses[f"{bus}[{bit}]"] |= 1 << run
    return buses


class Values:
    """Values of a netlist's nets, 16,384 runs at once. A register or port gets
    the same value in every netlist, from the lag stimulus or its name."""

    WIDTH = 1 << LAG_BITS

    def __init__(self, flat, functions, stimulus):
        self.flat = flat
        self.functions = functions
        self.stimulus = stimulus
        self.mask = (1 << self.WIDTH) - 1
        self.memo = {}

    def leaf(self, key):
        register = re.match(r"register (.*\[\d+\])\$", key)
        if register and register.group(1) in self.stimulus:
            return self.stimulus[register.group(1)]
        digest = b"".join(hashlib.sha256(f"{key}#{index}".encode()).digest() for index in range(self.WIDTH // 256))
        return int.from_bytes(digest, "big") & self.mask

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"1'[bh]0", net):
            return 0
        if re.fullmatch(r"1'[bh]1", net):
            return self.mask
        driver = self.flat.driver.get(net)
        if driver is None:
            result = self.leaf("port " + net)
        else:
            cell, pin = driver
            master, pins = self.flat.cells[cell]
            function = self.functions.get(master, {}).get(pin)
            if is_register(master) and pin in ("Q", "QN"):
                state = self.leaf("register " + cell)
                result = state ^ self.mask if pin == "QN" else state
            elif is_register(master) or function is None:
                result = self.leaf(f"pin {cell}/{pin}")
            else:
                inputs = {}
                for input_pin, input_net in self.flat.inputs(cell).items():
                    inputs[input_pin] = self.value(input_net)
                try:
                    result = function(inputs) & self.mask
                except KeyError as error:
                    sys.exit(f"eco_cone: {cell} ({master}) has no net on pin {error}")
        self.memo[net] = result
        return result



# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------


class Edits:
    def __init__(self, base, eco, routed, functions):
        self.base = base
        self.eco = eco
        self.routed = routed
        self.functions = functions
        self.stimulus = lag_stimulus(Values.WIDTH)
        self.base_values = Values(base, functions, self.stimulus)
        self.eco_values = Values(eco, functions, self.stimulus)
        self.routed_values = Values(routed, functions, self.stimulus)
        self.cells = []
        self.reconnects = []
        self.moves = []
        self.net_map = {}
        self.inverters = {}

    def routed_net(self, cell, pin):
        """Net of a routed cell pin, the cell found by its synthesis name."""
        if cell not in self.routed.cells:
            return None
        return self.routed.cells[cell][1].get(pin)

    def register_pin(self, cell, pin):
        """Routed net of a register pin, with the base net on that pin."""
        net = self.routed_net(cell, pin)
        if net is None:
            sys.exit(f"eco_cone: register {cell} has no pin {pin} in the routed netlist")
        return ("db", net, self.base.cells.get(cell, (None, {}))[1].get(pin))

    def base_twin(self, function, inputs):
        """Routed and base nets of a base gate with this function on these inputs."""
        for cell, _ in self.base.sinks.get(next(iter(inputs.values())), []):
            master = self.base.cells[cell][0]
            if cell.startswith(MATCH_PREFIX) or function_of(master) != function:
                continue
            if self.base.inputs(cell) != inputs:
                continue
            outputs = self.base.outputs(cell)
            if len(outputs) != 1:
                continue
            pin = next(iter(outputs))
            net = self.routed_net(cell, pin)
            if net is not None:
                return ("db", net, outputs[pin])
        return None

    def map_input(self, net):
        """Routed counterpart of an ECO netlist net, (kind, name, base net), or
        None while its driver is not mapped yet."""
        if net in self.net_map:
            return self.net_map[net]
        driver = self.eco.driver.get(net)
        if driver and is_register(self.eco.cells[driver[0]][0]):
            return self.register_pin(*driver)
        if net.startswith("1'"):
            sys.exit(f"eco_cone: constant {net} in the window cone")
        if driver is None:
            sys.exit(f"eco_cone: {net} has no driver in the ECO netlist")
        return None

    def copy_cone(self, window):
        cone = cone_of(self.eco, [bits["eco"] for bits in window.values()])
        pending = list(reversed(cone))
        twins = 0
        while pending:
            progress = False
            for cell in list(pending):
                master, _ = self.eco.cells[cell]
                inputs = {pin: self.map_input(net) for pin, net in self.eco.inputs(cell).items()}
                if any(value is None for value in inputs.values()):
                    continue
                pending.remove(cell)
                progress = True
                outputs = self.eco.outputs(cell)
                base_inputs = {pin: value[2] for pin, value in inputs.items()}
                twin = None
                if all(base_inputs.values()) and len(outputs) == 1:
                    twin = self.base_twin(function_of(master), base_inputs)
                if twin:
                    twins += 1
                    (pin, net), = outputs.items()
                    self.net_map[net] = twin
                    continue
                name = f"eco_window_{len(self.cells)}"
                for pin, net in outputs.items():
                    self.net_map[net] = ("new", f"{name}_{pin}", None)
                self.cells.append((name, master, [(pin, *inputs[pin][:2]) for pin in sorted(inputs)] +
                                   [(pin, "new", f"{name}_{pin}") for pin in sorted(outputs)], cell))
            if not progress:
                sys.exit(f"eco_cone: {len(pending)} gates of the cone are not reached, such as {pending[0]}")
        return len(cone), twins

    def inverter(self, key, target):
        """Output of one new inverter of a window bit, shared by its inverted readers."""
        if key not in self.inverters:
            name = f"eco_window_{len(self.cells)}"
            self.cells.append((name, "INVx1_ASAP7_75t_R", [("A", *target), ("Y", "new", f"{name}_Y")],
                               f"inverse of {key}"))
            self.inverters[key] = f"{name}_Y"
        return self.inverters[key]

    def move_window_pins(self, window):
        """Every match pin that carries an old window bit moves to the new bit.
        Bits that were equal must stay equal. A pin that reads an old bit inverted
        (layout may drive it through an inverter of its own) moves to an inverter
        of the new bit."""
        targets = {}
        for key, bits in window.items():
            old = self.base_values.value(bits["base"])
            new = self.eco_values.value(bits["eco"])
            target = None if new == old else (self.net_map.get(bits["eco"]) or self.map_input(bits["eco"]))[:2]
            if old in targets and targets[old][0] != new:
                sys.exit(f"eco_cone: {key} equals {targets[old][2]} in the base, but not in the ECO")
            targets.setdefault(old, (new, target, key))
        mask = self.routed_values.mask
        moved = collections.Counter()
        for cell in self.routed.cells:
            if not cell.startswith(MATCH_PREFIX):
                continue
            for pin, net in self.routed.inputs(cell).items():
                value = self.routed_values.value(net)
                if value ^ mask in targets and value not in targets and targets[value ^ mask][1]:
                    _, target, key = targets[value ^ mask]
                    self.reconnects.append((cell, pin, net, "new", self.inverter(key, target)))
                    moved[key] += 1
                    continue
                if value not in targets:
                    continue
                _, target, key = targets[value]
                if target and target != ("db", net):
                    self.reconnects.append((cell, pin, net, *target))
                    moved[key] += 1
        for key, bits in window.items():
            old = self.base_values.value(bits["base"])
            if targets[old][1] and not moved[targets[old][2]]:
                sys.exit(f"eco_cone: no match pin carries {key} in the routed netlist")

    def root_terms(self):
        for instance in sorted(self.eco.match_ports, key=lambda name: (len(name), name)):
            ports = self.eco.match_ports[instance]
            compares = []
            for bit in (1, 0):
                sides = []
                for port in ("entry_root", "window_root"):
                    net, inversion = self.eco.trace(ports[port][1 - bit])
                    driver = self.eco.driver.get(net)
                    if not driver or not is_register(self.eco.cells[driver[0]][0]):
                        sys.exit(f"eco_cone: {instance}.{port}[{bit}] does not come from a register")
                    sides.append((self.register_pin(*driver), inversion))
                if sides[0][1] != sides[1][1]:
                    sys.exit(f"eco_cone: {instance} root bit {bit} is read in two polarities")
                name = f"eco_root_{instance.rsplit('_', 1)[1]}_{bit}"
                self.cells.append((name, "XNOR2", [("A", *sides[0][0][:2]), ("B", *sides[1][0][:2]),
                                                   ("Y", "new", f"{name}_Y")],
                                   f"{instance} root bit {bit}"))
                compares.append(f"{name}_Y")
            suffix = instance.rsplit("_", 1)[1]
            same = f"eco_same_{suffix}"
            self.cells.append((same, "AND2", [("A", "new", compares[0]), ("B", "new", compares[1]),
                                              ("Y", "new", f"{same}_Y")], f"{instance} same root"))
            valid = self.base.match_ports[instance]["entry_valid"][0]
            if valid.startswith("1'") or self.base_values.value(valid) == self.base_values.mask:
                self.gate_output(instance, suffix, same)
            else:
                self.gate_valid(instance, suffix, same, valid)

    def gate_valid(self, instance, suffix, same, valid):
        """The root term joins the entry's valid bit, which enters the
        compare at its last gates, so the window path gains no gate level."""
        state = self.base_values.value(valid)
        mask = self.routed_values.mask
        pins = []
        roots = set()
        for cell in self.routed.cells:
            if not cell.startswith(instance + "/"):
                continue
            for pin, net in self.routed.inputs(cell).items():
                value = self.routed_values.value(net)
                if value == state ^ mask:
                    sys.exit(f"eco_cone: {cell}/{pin} reads the valid bit of {instance} inverted")
                if value == state:
                    pins.append((cell, pin, net))
                    roots.add(self.routed.trace_buffers(net))
        if len(roots) != 1:
            sys.exit(f"eco_cone: valid input of {instance} is on {sorted(roots)} in the routed netlist")
        root = roots.pop()
        gate = f"eco_valid_{suffix}"
        self.cells.append((gate, "AND2", [("A", "db", root), ("B", "new", f"{same}_Y"),
                                          ("Y", "new", f"{gate}_Y")], f"{instance} valid and same root"))
        for cell, pin, net in pins:
            self.reconnects.append((cell, pin, net, "new", f"{gate}_Y"))

    def gate_output(self, instance, suffix, same):
        """A match test without a valid input gets the term at its output."""
        driver = self.base.driver[self.base.match_ports[instance]["in_window"][0]]
        old = self.routed_net(*driver)
        if old is None:
            sys.exit(f"eco_cone: output gate {driver[0]} of {instance} is not in the routed netlist")
        gate = f"eco_match_{suffix}"
        self.cells.append((gate, "AND2", [("A", "db", old), ("B", "new", f"{same}_Y"),
                                          ("Y", "new", f"{gate}_Y")], f"{instance} output"))
        self.moves.append((old, f"{gate}_Y", gate))


    def match_registers(self):
        """The registered match bits, the only registers whose next state the ECO changes."""
        registers = [cell for cell, (master, _) in self.eco.cells.items()
                     if cell.startswith(MATCH_REGISTERS) and is_register(master)]
        missing = [cell for cell in registers if cell not in self.routed.cells]
        if not registers or missing:
            sys.exit(f"eco_cone: match registers missing from the routed netlist: {missing[:3]}")
        return registers

    def check(self, default_masters):
        """Next state of the match registers in the edited routed netlist
        against the ECO synthesis, on the same runs."""
        cells = dict(self.routed.cells)
        for cell, pin, old, kind, new in self.reconnects:
            master, pins = cells[cell]
            cells[cell] = (master, {**pins, pin: new})
        for old, new, gate in self.moves:
            for cell, pin in self.routed.sinks.get(old, []):
                master, pins = cells[cell]
                cells[cell] = (master, {**pins, pin: new})
        edited = Flat.__new__(Flat)
        edited.directions = self.routed.directions
        edited.cells = {}
        edited.driver = {}
        edited.sinks = {}
        for cell, (master, pins) in cells.items():
            edited.add_cell(cell, master, pins)
        for name, master, connections, _ in self.cells:
            master = default_masters.get(master, master)
            edited.add_cell(name, master, {pin: net for pin, kind, net in connections})
        registers = {re.sub(r"\$.*", "", cell) for cell in self.eco.cells if "$" in cell}
        missing = [bit for bit in self.stimulus if bit not in registers]
        if missing:
            sys.exit(f"eco_cone: no register {missing[0]} in the ECO synthesis")
        values = Values(edited, self.functions, self.stimulus)
        expected_values = self.eco_values
        failed = []
        for register in self.match_registers():
            expected = expected_values.value(self.eco.cells[register][1]["D"])
            if values.value(cells[register][1]["D"]) != expected:
                failed.append(register)
        if failed:
            sys.exit(f"eco_cone: the edited next state differs from the ECO synthesis in {', '.join(failed)}")
        return len(failed) if failed else len(self.match_registers())


def add_buffer_trace(flat):
    def trace_buffers(net):
        while net in flat.driver:
            cell, _ = flat.driver[net]
            if function_of(flat.cells[cell][0]) != "BUF":
                break
            net = next(iter(flat.inputs(cell).values()))
        return net
    flat.trace_buffers = trace_buffers


def tcl_list(items):
    def word(item):
        if isinstance(item, (list, tuple)):
            return "{" + " ".join(word(part) for part in item) + "}"
        text = str(item)
        return "{" + text + "}" if re.search(r"[\s\[\]$\\{}\"]", text) or not text else text
    return "\n".join("    " + word(item) for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--routed", required=True, help="routed netlist of the base revision")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    base = Flat(read_netlist(args.base), directions)
    eco = Flat(read_netlist(args.eco), directions)
    routed = Flat(read_netlist(args.routed, port_aliases=True), directions)
    add_buffer_trace(routed)
    if not base.match_ports or set(base.match_ports) != set(eco.match_ports):
        sys.exit("eco_cone: the match instances differ between the netlists")

    # Window bits at the cut, the same nets for every match instance once
    # synthesis's non-inverting buffers on them are traced back
    window = {}
    for netlist, label in ((base, "base"), (eco, "eco")):
        for instance, ports in netlist.match_ports.items():
            for port in WINDOW_PORTS:
                bits = ports[port]
                for index, net in enumerate(bits):
                    source, inverted = netlist.trace(net)
                    net = net if inverted else source
                    key = f"{port}[{len(bits) - 1 - index}]" if len(bits) > 1 else port
                    previous = window.setdefault(key, {}).setdefault(label, net)
                    if previous != net:
                        sys.exit(f"eco_cone: {label} {instance}.{key} is on {net}, elsewhere on {previous}")

    edits = Edits(base, eco, routed, read_functions(args.lib))
    cone, twins = edits.copy_cone(window)
    edits.move_window_pins(window)
    window_cells = len(edits.cells)
    edits.root_terms()
    checked = edits.check({"XNOR2": "XNOR2x1_ASAP7_75t_L", "AND2": "AND2x2_ASAP7_75t_L"})

    with open(args.out, "w") as out:
        out.write("# Edits of the routed netlist, written by eco/eco_cone.py\n\n")
        out.write("# Gates: name, master or function, connections {pin kind net}, origin\n")
        out.write("set eco_gates {\n" + tcl_list(edits.cells) + "\n}\n\n")
        out.write("# Match pins moved from an old window bit: gate, pin, old net, kind, new net\n")
        out.write("set eco_reconnects {\n" + tcl_list(edits.reconnects) + "\n}\n\n")
        out.write("# Match outputs: old net, new net, the gate that reads the old net\n")
        out.write("set eco_moves {\n" + tcl_list(edits.moves) + "\n}\n")
    print(f"eco_cone: window cone of {cone} gates, {twins} found in the base, {window_cells} copied; "
          f"{len(edits.reconnects)} match pins move; {len(edits.cells) - window_cells} root term gates; "
          f"next state of {checked} match registers equals the ECO synthesis's in {Values.WIDTH} runs")


if __name__ == "__main__":
    main()
