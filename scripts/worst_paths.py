#!/usr/bin/env python3
#------------------------------------------------------------------------------
# worst_paths.py : worst setup and hold endpoints by path group
#------------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

# Path groups by start and end pin, first match wins. The peak list's group
# takes every path into the list; its list-to-list paths come from the loop report.
MACRO_PIN = r"u_bank_\d+\.u_macro/"
OTHER_MACRO_PIN = r"(u_crs\.u_tone_\d|u_crs\.u_profile|u_fft\.u_delay_\d+)\.u_macro/"
GROUPS = [
    ("ports", lambda start, end: "/" not in start or "/" not in end),
    ("bank reads and writes", lambda start, end: re.match(MACRO_PIN, start) or re.match(MACRO_PIN, end)),
    ("macro inputs", lambda start, end: re.match(OTHER_MACRO_PIN, end)),
    ("peak list loop", lambda start, end: end.startswith("u_peak_list.")),
    ("FFT", lambda start, end: end.startswith("u_fft.")),
    ("CFO", lambda start, end: end.startswith(("u_cfo.", "u_derotator."))),
    ("CRS", lambda start, end: end.startswith("u_crs.")),
    ("other", lambda start, end: True),
]

SIDES = [("setup", "SS"), ("hold", "FF")]


class Unreadable(Exception):
    pass


def group_of(start, end):
    for name, test in GROUPS:
        if test(start, end):
            return name
    raise AssertionError("no group")


def read_paths(path, scale):
    """Start, end pin and slack (ps) of each path in a timing report; scale is ps per report unit."""
    if not os.path.exists(path):
        raise Unreadable(f"no report {path}")
    paths = []
    block = None
    previous = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if line.startswith("Startpoint:"):
            if block is not None:
                raise Unreadable(f"{path}:{number}: path without a slack line")
            block = {"start": words[1], "line": number}
        elif block is None:
            continue
        elif words[-3:] == ["data", "arrival", "time"] and "end" not in block:
            pin = re.search(r"[v^]\s+(\S+)(?:\s+\(\S+\))?\s*$", previous or "")
            if not pin:
                raise Unreadable(f"{path}:{number}: no endpoint pin above the data arrival")
            block["end"] = pin.group(1)
        elif words[-2:] in (["slack", "(MET)"], ["slack", "(VIOLATED)"]):
            if "end" not in block:
                raise Unreadable(f"{path}:{block['line']}: path without an endpoint pin")
            block["slack"] = float(words[0]) * scale
            paths.append(block)
            block = None
        if words:
            previous = line
    if block is not None:
        raise Unreadable(f"{path}:{block['line']}: path without a slack line (report cut short)")
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths


def read_endpoints(path):
    """Every endpoint's worst path, as the timing session wrote it (ps)."""
    if not os.path.exists(path):
        raise Unreadable(f"no endpoint list {path}")
    endpoints = []
    declared = None
    for number, line in enumerate(open(path), 1):
        if line.startswith("# end "):
            declared = int(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise Unreadable(f"{path}:{number}: unparsed line")
        try:
            slack, capture, margin, arrival = (float(value) for value in fields[0:1] + fields[2:5])
            launch = None if fields[1] == "-" else float(fields[1])
        except ValueError:
            raise Unreadable(f"{path}:{number}: unparsed number")
        endpoints.append({"slack": slack, "launch": launch, "capture": capture, "margin": margin,
                          "arrival": arrival, "check": fields[5], "start": fields[6], "end": fields[7]})
    if declared is None or declared != len(endpoints):
        raise Unreadable(f"{path}: {len(endpoints)} endpoints, the list declares {declared}")
    if not endpoints:
        raise Unreadable(f"{path}: no endpoint")
    return endpoints


def strip_pin(name):
    return name.rsplit("/", 1)[0] if "/" in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder, e.g. build/signoff/nwl")
    parser.add_argument("--session", required=True, help="folder of the timing session's endpoint lists")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps between sign-off and the session")
    options = parser.parse_args()

    try:
        figures_path = os.path.join(options.signoff, "report.json")
        if not os.path.exists(figures_path):
            raise Unreadable(f"no {figures_path}")
        figures = json.load(open(figures_path))["figures"]
        tables = []
        for side, corner in SIDES:
            report = os.path.join(options.signoff, "timing", options.mode, corner, f"{side}.rpt")
            signoff_paths = read_paths(report, 1000.0)
            endpoints = read_endpoints(os.path.join(options.session, f"endpoints_{corner}_{side}.txt"))

            # The report's worst path is sign-off's figure
            key = f"{side}_slack_{options.mode}_{corner}_ns"
            if key not in figures:
                raise Unreadable(f"{figures_path}: no figure {key}")
            worst_report = min(path["slack"] for path in signoff_paths)
            if abs(worst_report - 1000.0 * figures[key]) > 0.1:
                raise Unreadable(f"{report}: worst slack {worst_report:.2f} ps, sign-off's figure {1000.0 * figures[key]:.2f} ps")

            # Every path that sign-off reports is timed alike in the session. An
            # endpoint can stand once in each path group that reaches it.
            by_pair = {(strip_pin(entry["start"]), entry["end"]): entry for entry in endpoints}
            for path in signoff_paths:
                entry = by_pair.get((path["start"], path["end"]))
                if entry is None:
                    raise Unreadable(f"{report}:{path['line']}: {path['start']} -> {path['end']} not in the session's list")
                if abs(entry["slack"] - path["slack"]) > options.tolerance:
                    raise Unreadable(f"{report}:{path['line']}: {path['end']} at {path['slack']:.2f} ps, "
                                     f"session {entry['slack']:.2f} ps")
            worst = {}
            for entry in endpoints:
                if entry["end"] not in worst or entry["slack"] < worst[entry["end"]]["slack"]:
                    worst[entry["end"]] = entry
            endpoints = list(worst.values())
            loop = read_paths(os.path.join(options.session, f"loop_{corner}_{side}.rpt"), 1.0)
            tables.append((side, corner, signoff_paths, endpoints, loop))
    except Unreadable as error:
        print(f"worst paths: {error}", file=sys.stderr)
        return 1

    # Tables by group
    for side, corner, signoff_paths, endpoints, loop in tables:
        print(f"{side.capitalize()} at {corner}, mode {options.mode}: {len(endpoints)} endpoints, "
              f"{len(signoff_paths)} paths of sign-off's report agree within {options.tolerance} ps")
        print("Times in ps; launch and capture are the clock arrivals at the two registers "
              f"({'late and early' if side == 'setup' else 'early and late'}), before the common path's credit.")
        grouped = {name: [] for name, _ in GROUPS}
        for entry in endpoints:
            grouped[group_of(entry["start"], entry["end"])].append(entry)
        for name, _ in GROUPS:
            members = sorted(grouped[name], key=lambda entry: entry["slack"])
            if not members:
                print(f"\n{name}: no endpoint")
                continue
            print(f"\n{name}: {len(members)} endpoints, worst {members[0]['slack']:+.1f}")
            if name == "peak list loop":
                inner = min(loop, key=lambda path: path["slack"])
                print(f"  from list register to list register: worst {inner['slack']:+.1f}, "
                      f"{inner['start']} -> {inner['end']}")
            print(f"  {'slack':>7} {'launch':>7} {'capture':>7}  start -> end")
            for entry in members[:options.count]:
                launch = "-" if entry["launch"] is None else f"{entry['launch']:.1f}"
                print(f"  {entry['slack']:+7.1f} {launch:>7} {entry['capture']:7.1f}  "
                      f"{entry['start']} -> {entry['end']}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
