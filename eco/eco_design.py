#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_design.py : design description of the patched revision
#------------------------------------------------------------------------------
"""Writes the design description of nwl_eco from designs/nwl.json: the RTL and bench
files point at the patched copies, and each run takes the ECO twin of its case."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", default="designs/nwl.json")
    parser.add_argument("--folder", required=True, help="folder of the patched rtl/ and tb/ copies")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.base))

    def patched(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return args.folder + "/" + path
        return path

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]

    # Each case's expected results follow the ECO rule where the model wrote
    # a twin of it; a run that names its case by the test name gets +case=
    plusargs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        named = [word for word in words if word.startswith("+case=")]
        if named:
            case = named[0][len("+case="):]
            if os.path.isdir(os.path.join(args.cases, case + "_eco")):
                words[words.index(named[0])] = "+case=" + case + "_eco"
        else:
            test = [word for word in words if word.startswith("+test=")]
            case = test[0][len("+test="):] if test else ""
            if case and os.path.isdir(os.path.join(args.cases, case + "_eco")):
                words.insert(words.index(test[0]) + 1, "+case=" + case + "_eco")
        plusargs.append(" ".join(words))
    if not any("+case=workload_eco" in entry for entry in plusargs):
        sys.exit("eco_design.py: no run of the workload case in " + args.base)
    design["bench"]["plusargs"] = plusargs

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


if __name__ == "__main__":
    main()
