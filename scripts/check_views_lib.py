#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_views_lib.py : block Liberty against sign-off's port timing
#------------------------------------------------------------------------------
import argparse
import os
import re
import sys

# Sign-off's records are in ns, the block's Liberty and constraints in ps
NS = 1000.0


def liberty_ports(path):
    """Ports of the one cell: name -> (direction, set of (related pin, timing type))."""
    text = open(path).read()
    widths = {}
    for match in re.finditer(r'type \("([^"]+)"\) \{[^}]*bit_from : (\d+);\s*bit_to : (\d+);', text):
        widths[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    ports = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\) \{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        direction = re.search(r"^\s*direction : (\w+);", body, re.M).group(1)
        arcs = set(re.findall(r'related_pin : "([^"]+)";\s*timing_type : (\w+);', body))
        ports[match.group(1)] = (direction, arcs)
    return ports, widths


def signoff_records(timing_dir):
    """Constraints, reference latencies and port slacks of one sign-off timing run."""
    path = os.path.join(timing_dir, "sta.tsv")
    constraints = []
    references = {}
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "sdc":
            constraints.append(fields[1:])
        elif fields[0] == "reference":
            references[fields[1]] = float(fields[3])
        elif fields[0] == "slack":
            side, kind, value = fields[1], fields[2], float(fields[4])
            endpoint, startpoint = fields[5], fields[6]
            if kind.startswith("output"):
                key = (endpoint, "setup" if side == "max" else "hold")
            elif "/" not in startpoint:
                key = (startpoint, "setup" if side == "max" else "hold")
            else:
                continue
            slacks[key] = min(value, slacks.get(key, value))
    if not constraints or not references:
        sys.exit(f"{path}: no constraints or reference latencies")
    return constraints, references, slacks


def object_name(field):
    return field.split(":", 1)[1]


def prepare(args):
    ports, widths = liberty_ports(args.liberty)
    constraints, references, _ = signoff_records(args.signoff)
    os.makedirs(args.work, exist_ok=True)

    # Wrapper with one instance of the block
    buses = {}
    scalars = []
    for name, (direction, _) in ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        if match and match.group(1) in widths:
            buses[match.group(1)] = direction
        else:
            scalars.append((name, direction))
    declarations = [f"  {direction} {name};" for name, direction in scalars]
    declarations += [f"  {direction} [{widths[name][0]}:{widths[name][1]}] {name};" for name, direction in buses.items()]
    names = [name for name, _ in scalars] + list(buses)
    with open(os.path.join(args.work, "wrapper.v"), "w") as out:
        out.write(f"module {args.cell}_wrapper ({', '.join(names)});\n")
        out.write("\n".join(declarations) + "\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        out.write(f"  {args.cell} u_block ({connections});\nendmodule\n")

    # Sign-off's constraints as the top sees them: the clocks propagate through
    # the model's clock tree arcs, and port delays that count from the
    # reference register's clock arrival count from the clock edge instead
    lines = []
    for fields in constraints:
        command = fields[0]
        target = fields[-1]
        if command == "create_clock":
            name, period = fields[2], float(fields[4]) * NS
            lines.append(f"create_clock -name {name} -period {period:.4f} [get_ports {{{object_name(target)}}}]")
            lines.append(f"set_propagated_clock [get_clocks {{{name}}}]")
        elif command == "set_clock_uncertainty":
            lines.append(f"set_clock_uncertainty {fields[1]} {float(fields[2]) * NS:.4f} [get_clocks {{{fields[3]}}}]")
        elif command == "set_case_analysis":
            lines.append(f"set_case_analysis {fields[1]} [get_ports {{{object_name(target)}}}]")
        elif command == "set_driving_cell":
            lines.append(f"set_driving_cell -lib_cell {fields[2]} -pin {fields[4]} [get_ports {{{object_name(target)}}}]")
        elif command == "set_load":
            lines.append(f"set_load {float(fields[2]):.4f} [get_ports {{{object_name(target)}}}]")
        elif command in ("set_input_delay", "set_output_delay"):
            value = float(fields[1])
            clock = object_name(fields[3])
            side = fields[4]
            shift = references[clock] if command == "set_input_delay" else -references[clock]
            lines.append(f"{command} {(value + shift) * NS:.4f} -clock {clock} {side} -add_delay "
                         f"[get_ports {{{object_name(target)}}}]")
        elif command in ("set_max_delay", "set_false_path") and fields[-2 if command == "set_max_delay" else -1].startswith("clocks:"):
            text = " ".join(object_name(word) if ":" in word else word for word in fields[1:])
            text = re.sub(r"-(from|to) (\w+)", r"-\1 [get_clocks {\2}]", text)
            if command == "set_max_delay":
                words = text.rsplit(" ", 1)
                text = f"{words[0]} {float(words[1]) * NS:.4f}"
            lines.append(f"{command} {text}")
    with open(os.path.join(args.work, "wrapper.sdc"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"wrapper of {len(ports)} pins, {len(lines)} constraints, reference latencies "
          + ", ".join(f"{clock} {value * NS:.1f} ps" for clock, value in references.items()))


def compare(args):
    ports, _ = liberty_ports(args.liberty)
    _, references, signoff = signoff_records(args.signoff)
    model = {}
    for line in open(args.slacks):
        port, kind, value = line.split()
        model[(port, kind)] = None if value == "none" else float(value)

    # Tolerance. Sign-off derates the reference register's clock and the
    # block's own path by 5% each way. The model is written at the corner
    # without that derate, and the wrapper times the reference at its mean
    # arrival. The block's own path is its clock latency, about the
    # reference's, and a data path no longer than that, since every port is
    # registered beside its pin, so the two differ by at most three times the
    # derate of the reference latency. The margin covers the two extractions,
    # the clock pin's driving cell and the model's table steps.
    tolerance = {clock: args.span * args.derate * value * NS + args.margin for clock, value in references.items()}
    clock_of = {}
    for fields in signoff_records(args.signoff)[0]:
        if fields[0] in ("set_input_delay", "set_output_delay"):
            clock_of[object_name(fields[-1])] = object_name(fields[3])

    # Sign-off keeps the worst path of each endpoint only, so an input's own
    # worst path can be missing from its records when another port is worse
    # at that endpoint. Such an input may lie below its record, though not
    # below the worst record of its clock's inputs.
    floor = {}
    for (port, kind), reference in signoff.items():
        if port not in ports or ports[port][0] != "input" or port in args.skip:
            continue
        key = (clock_of[port], kind)
        floor[key] = min(reference * NS, floor.get(key, reference * NS))

    misses = 0
    compared = 0
    print(f"{'port':28s} {'check':6s} {'sign-off':>9s} {'model':>9s} {'delta':>8s} {'limit':>7s}")
    for (port, kind), reference in sorted(signoff.items()):
        if port in args.skip:
            continue
        reference_ps = reference * NS
        limit = tolerance[clock_of[port]]
        value = model.get((port, kind))
        if port not in ports:
            verdict, text = "MISS", "no such pin in the Liberty"
        elif value is None:
            verdict, text = "MISS", "no path through the model"
        else:
            delta = value - reference_ps
            verdict = "ok" if abs(delta) <= limit else "MISS"
            if verdict == "MISS" and delta < 0 and ports[port][0] == "input" \
                    and value >= floor[(clock_of[port], kind)] - limit:
                verdict = "below"
            text = f"{reference_ps:9.1f} {value:9.1f} {delta:+8.1f} {limit:7.1f}"
            if verdict == "below":
                text += "  below its record, within its clock's worst"
        compared += 1
        if verdict == "MISS":
            misses += 1
            print(f"MISS  {port:22s} {kind:6s} {text}")
        elif args.verbose or verdict == "below":
            print(f"{port:28s} {kind:6s} {text}")
    print(f"liberty {args.liberty}: {compared} port checks against sign-off, {misses} misses, "
          f"limits " + ", ".join(f"{clock} {value:.1f} ps" for clock, value in tolerance.items()))
    return 1 if misses or not compared else 0


def edit(args):
    """Bad case: a copy of the Liberty with the listed arcs shifted."""
    text = open(args.liberty).read()
    for line in open(args.edits):
        words = line.split()
        if words[:1] != ["shift_arc"]:
            continue
        pin, timing_type, shift = words[1], words[2], float(words[3])
        start = text.find(f'pin("{pin}") {{')
        group = re.compile(r"timing_type : " + timing_type + r";.*?\n      }\n", re.S).search(text, start)
        if start < 0 or not group or f'pin("' in text[start + 1:group.start()]:
            sys.exit(f"{args.liberty}: no {timing_type} arc on {pin}")
        shifted = re.sub(r"-?\d+(\.\d+)?(?=[,\"])", lambda number: f"{float(number.group()) + shift:g}",
                         text[group.start():group.end()])
        text = text[:group.start()] + shifted + text[group.end():]
        print(f"edit: {timing_type} of {pin} shifted by {shift:g} ps")
    with open(args.out, "w") as out:
        out.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "compare", "edit"])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off timing folder of one mode and corner")
    parser.add_argument("--work", default=".")
    parser.add_argument("--cell", default="nwl")
    parser.add_argument("--slacks", help="port slacks of the wrapper, port check ps")
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--span", type=float, default=3.0, help="path over reference latency")
    parser.add_argument("--margin", type=float, default=5.0, help="ps for extraction and table lookup")
    parser.add_argument("--skip", nargs="*", default=["rst_n"], help="asynchronous ports")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--edits", help="bad case: edits for the edit step")
    parser.add_argument("--out", help="bad case: Liberty copy that the edit step writes")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    if args.step == "edit":
        return edit(args)
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
