#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# unit_cells.py : synthesized cells and registers by unit
# ------------------------------------------------------------------------------

import argparse
import re
import sys

# Units of the top in the order of the specification's table
UNITS = [
    ("FFT",                "u_fft",         "nwl_fft"),
    ("PSS correlator",     "u_correlator",  "nwl_pss_correlator"),
    ("SSS detector",       "u_sss",         "nwl_sss_detector"),
    ("CRS delay profile",  "u_crs",         "nwl_crs_profile"),
    ("peak list",          "u_peak_list",   "nwl_peak_list"),
    ("derotator",          "u_derotator",   "nwl_derotator"),
    ("CFO estimator",      "u_cfo",         "nwl_cfo_estimator"),
    ("host out",           "u_host",        "nwl_host_stream"),
    ("sequencer",          "u_sequencer",   "nwl_sequencer"),
    ("capture",            "u_capture",     "nwl_capture"),
    ("replay mux",         "u_replay",      "nwl_replay_mux"),
    ("halfband decimator", "u_halfband",    "nwl_halfband"),
    ("configuration ring", "u_ring",        "nwl_ring"),
    ("clocks and resets",  "u_clock_reset", "nwl_clock_reset"),
]
TOP = "nwl"

# Memory wrappers hold their macro alone and get no row
WRAPPERS = {"nwl_sram_2048x39": 10}
MACROS = {"fakeram7_2048x39", "fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
REGISTER_NAME = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")

# Variants of one module by parameters or by place (m__hash, m$1)
VARIANT = re.compile(r"^(\w+?)(__[0-9a-f]+)?(\$\w+)?$")

SECTION = re.compile(r"^=== (\S+|design hierarchy) ===$")
PORTS = re.compile(r"^\s+\d+\s+-\s(ports|port bits)$")
CELLS = re.compile(r"^\s+(\d+)\s+[\d.]+\s+cells$")
MASTER = re.compile(r"^\s+(\d+)\s+[\d.]+\s{3}(\S+)$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+-\s+submodules$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s{3}(\S+)$")
AREA = re.compile(r"^\s+Chip area for (top )?module '\\(\S+)': [\d.]+$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: [\d.]+ \([\d.]+%\)$")


class ReportError(Exception):
    pass


def parse(path):
    modules = {}
    hierarchy = None
    current = None
    top = None

    with open(path) as report:
        lines = report.read().splitlines()
    if not any(line.strip() for line in lines):
        raise ReportError("empty report")

    for number, line in enumerate(lines, 1):
        where = f"line {number}"
        section = SECTION.match(line)
        if section:
            if current is not None and not current["closed"]:
                raise ReportError(f"{where}: section {current['name']} ends without its area line")
            name = section.group(1)
            current = {"name": name, "cells": None, "masters": {}, "declared": None,
                       "submodules": {}, "closed": False}
            if name == "design hierarchy":
                hierarchy = current
            elif name in modules:
                raise ReportError(f"{where}: module {name} reported twice")
            else:
                modules[name] = current
            continue
        if not line.strip():
            continue
        if current is None:
            raise ReportError(f"{where}: text before the first section: {line.strip()}")
        if current["closed"]:
            if SEQUENTIAL.match(line):
                continue
            raise ReportError(f"{where}: text after the area line of {current['name']}: {line.strip()}")

        if PORTS.match(line):
            continue
        match = CELLS.match(line)
        if match and current["cells"] is None:
            current["cells"] = int(match.group(1))
            continue
        match = SUBMODULES.match(line)
        if match:
            current["declared"] = int(match.group(1))
            continue
        match = SUBMODULE.match(line)
        if match and current["declared"] is not None:
            current["submodules"][match.group(2)] = int(match.group(1))
            continue
        match = MASTER.match(line)
        if match and current["cells"] is not None and current["declared"] is None:
            master = match.group(2)
            if master not in MACROS and not CELL_NAME.match(master):
                raise ReportError(f"{where}: {master} is neither a kit cell nor a known macro")
            current["masters"][master] = current["masters"].get(master, 0) + int(match.group(1))
            continue
        match = AREA.match(line)
        if match:
            is_top = match.group(1) is not None
            if is_top != (current is hierarchy):
                raise ReportError(f"{where}: area line out of place in {current['name']}")
            if not is_top and match.group(2) != current["name"]:
                raise ReportError(f"{where}: area line of {match.group(2)} in section {current['name']}")
            if is_top:
                top = match.group(2)
            current["closed"] = True
            continue
        raise ReportError(f"{where}: line not understood: {line.strip()}")

    if current is not None and not current["closed"]:
        raise ReportError(f"report ends inside section {current['name']}")
    if hierarchy is None:
        raise ReportError("no design hierarchy section")
    if top != TOP:
        raise ReportError(f"top module is {top}, {TOP} expected")
    if TOP not in modules:
        raise ReportError(f"no section for the top module {TOP}")

    for section in list(modules.values()) + [hierarchy]:
        listed = sum(section["masters"].values())
        if section["cells"] is not None and listed != section["cells"]:
            raise ReportError(f"{section['name']}: cell lines add to {listed}, its total says {section['cells']}")
        if section["declared"] is not None and sum(section["submodules"].values()) != section["declared"]:
            raise ReportError(f"{section['name']}: {sum(section['submodules'].values())} submodule instances "
                              f"listed, its total says {section['declared']}")
        for name in section["submodules"]:
            if name not in modules:
                raise ReportError(f"{section['name']}: submodule {name} has no section")
    return modules, hierarchy


def expand(modules, name, seen=()):
    if name in seen:
        raise ReportError(f"module {name} contains itself")
    total = dict(modules[name]["masters"])
    for sub, count in modules[name]["submodules"].items():
        for master, number in expand(modules, sub, seen + (name,)).items():
            total[master] = total.get(master, 0) + count * number
    return total


def base_name(module):
    return VARIANT.match(module).group(1)


def count(masters):
    cells = sum(n for master, n in masters.items() if master not in MACROS)
    registers = sum(n for master, n in masters.items() if REGISTER_NAME.match(master))
    macros = sum(n for master, n in masters.items() if master in MACROS)
    return cells, registers, macros


def unit_table(modules, hierarchy):
    top = modules[TOP]
    by_base = {}
    for sub, instances in top["submodules"].items():
        by_base.setdefault(base_name(sub), []).append((sub, instances))

    known = {module for _, _, module in UNITS} | set(WRAPPERS)
    unknown = sorted(set(by_base) - known)
    if unknown:
        raise ReportError("modules at the top without a row: " + ", ".join(unknown))
    for label, instance, module in UNITS:
        if module not in by_base:
            raise ReportError(f"unit {label} ({instance}, {module}) is missing from the top")
        if sum(n for _, n in by_base[module]) != 1:
            raise ReportError(f"unit {module} is placed more than once at the top")

    rows = []
    macros = 0
    for label, instance, module in UNITS:
        sub = by_base[module][0][0]
        cells, registers, unit_macros = count(expand(modules, sub))
        rows.append((label, instance, cells, registers))
        macros += unit_macros
    for wrapper, expected in WRAPPERS.items():
        placed = sum(n for _, n in by_base.get(wrapper, []))
        if placed != expected:
            raise ReportError(f"{placed} instances of {wrapper} at the top, {expected} expected")
        for sub, instances in by_base[wrapper]:
            cells, registers, wrapper_macros = count(expand(modules, sub))
            if cells:
                raise ReportError(f"{sub} holds {cells} cells beside its macro")
            macros += instances * wrapper_macros
    cells, registers, top_macros = count(top["masters"])
    rows.append(("top level", "", cells, registers))
    macros += top_macros

    whole = expand(modules, TOP)
    if whole != hierarchy["masters"]:
        differ = sorted(m for m in set(whole) | set(hierarchy["masters"])
                        if whole.get(m, 0) != hierarchy["masters"].get(m, 0))
        raise ReportError(f"modules and design hierarchy disagree on {len(differ)} cells, first {differ[0]}")
    total_cells = sum(row[2] for row in rows)
    total_registers = sum(row[3] for row in rows)
    if total_cells + macros != hierarchy["cells"]:
        raise ReportError(f"units add to {total_cells} cells and {macros} macros, "
                          f"design hierarchy says {hierarchy['cells']}")
    return rows, total_cells, total_registers, macros


def main():
    parser = argparse.ArgumentParser(description="Cells and registers by unit from a hierarchical "
                                                 "cell usage report of the synthesis kept by module.")
    parser.add_argument("report", help="usage.rpt of make unit-cells")
    args = parser.parse_args()

    try:
        modules, hierarchy = parse(args.report)
        rows, total_cells, total_registers, macros = unit_table(modules, hierarchy)
    except (OSError, ReportError) as error:
        print(f"unit_cells.py: {args.report}: {error}", file=sys.stderr)
        return 1

    rule = "=" * 23 + "  " + "=" * 15 + "  " + "=" * 11 + "  " + "=" * 11
    print(rule)
    print(f"{'Unit':23s}  {'Instance':15s}  {'Cells':>11s}  {'Registers':>11s}")
    print(rule)
    for label, instance, cells, registers in rows:
        print(f"{label:23s}  {instance:15s}  {cells:>11,d}  {registers:>11,d}")
    print(f"{'grouped total':23s}  {'':15s}  {total_cells:>11,d}  {total_registers:>11,d}")
    print(rule)
    print(f"macros left out: {macros}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
