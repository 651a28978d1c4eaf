#!/usr/bin/env python3
# =============================================================================
# strip_ports.py: take output ports off a flat Verilog netlist
# =============================================================================
"""Reads a netlist on stdin, writes it on stdout with the named ports turned into wires."""

import re
import sys


def main():
    names = set(sys.argv[1:])
    if not names:
        sys.exit("usage: strip_ports.py PORT... < netlist.v > netlist.v")
    text = sys.stdin.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_ports.py: no module header")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(kept) == len(ports):
        sys.exit("strip_ports.py: no port named " + " ".join(sorted(names)))
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The declaration of each removed port becomes a wire
    found = set()
    for name in names:
        pattern = re.compile(r"\boutput\b(\s*(?:\[[^\]]*\])?\s*)" + re.escape(name) + r"\s*;")
        text, count = pattern.subn(lambda match: "wire" + match.group(1) + name + ";", text)
        if count:
            found.add(name)
    missing = names - found
    if missing:
        sys.exit("strip_ports.py: no output declaration of " + " ".join(sorted(missing)))
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
