#!/usr/bin/env python3
#------------------------------------------------------------------------------
# mutant_lockstep.py : bench runs with a mutant beside the unchanged top
#------------------------------------------------------------------------------
"""Exits 0 only when every bench run of designs/nwl.json passes and the
mutant differs from the unchanged RTL at no port and in no compared state
(verification description, section 3.3)."""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WRAPPER = "tests/lockstep/nwl_lockstep.sv"

SUMMARY = re.compile(r"^LOCKSTEP differences: ports (\d+), shared state (\d+), phi read (\d+), "
                     r"cfo_seen_q (\d+) in (\d+) cycles$", re.M)
KINDS = ("port", "shared state", "phi read", "cfo_seen_q")


class CheckError(Exception):
    pass


def declared_modules(text):
    return re.findall(r"^\s*module\s+([A-Za-z_]\w*)", text, re.M)


def instantiates(text, names):
    pattern = r"^\s*(%s)\s*(#|[A-Za-z_]\w*\s*\()" % "|".join(map(re.escape, names))
    return re.search(pattern, text, re.M) is not None


def rename(text, names, suffix):
    """Module declarations and instantiations of names take the suffix."""
    alternatives = "|".join(map(re.escape, names))
    text = re.sub(r"^(\s*module\s+)(%s)\b" % alternatives, r"\1\2" + suffix, text, flags=re.M)
    return re.sub(r"^(\s*)(%s)(\s*(?:#|[A-Za-z_]\w*\s*\())" % alternatives, r"\1\2" + suffix + r"\3",
                  text, flags=re.M)


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# -----------------------------------------------------------------------------
# Sources of the lockstep build
# -----------------------------------------------------------------------------

def prepare_sources(design, patch, work):
    """Write the renamed tops and the mutated modules; return the file list."""
    rtl_files = list(design["files"])
    macros = sorted(os.path.join("rtl/macros", name) for name in os.listdir(os.path.join(ROOT, "rtl/macros"))
                    if name.endswith(".v"))
    top = design["top"]
    top_file = next(path for path in rtl_files if top in declared_modules(read(os.path.join(ROOT, path))))

    # Patched copy of the RTL
    tree = os.path.join(work, "tree")
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(tree, "rtl"))
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-s", "--batch", "-d", tree], stdin=handle,
                                capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("the patch does not apply: " + (result.stdout + result.stderr).strip())

    changed = [path for path in rtl_files + macros
               if not filecmp.cmp(os.path.join(ROOT, path), os.path.join(tree, path), shallow=False)]
    if not changed:
        raise CheckError("the patch changes no file of the design")

    # Mutated modules and every module above them
    texts = {path: read(os.path.join(tree, path)) for path in rtl_files + macros}
    renamed_files = set(changed)
    renamed = {name for path in changed for name in declared_modules(texts[path])}
    if not renamed:
        raise CheckError("the patch changes only packages, which the lockstep build can't rename: "
                         + ", ".join(changed))
    growing = True
    while growing:
        growing = False
        for path, text in texts.items():
            if path not in renamed_files and instantiates(text, sorted(renamed)):
                renamed_files.add(path)
                renamed.update(declared_modules(text))
                growing = True
    if top not in renamed:
        raise CheckError("no mutated module is instantiated under " + top)

    generated = os.path.join(work, "lockstep")
    shutil.rmtree(generated, ignore_errors=True)
    os.makedirs(generated)

    original_top = os.path.join(generated, top + "_original.sv")
    write(original_top, rename(read(os.path.join(ROOT, top_file)), [top], "_original"))

    mutant_files = []
    for path in sorted(renamed_files):
        name = os.path.splitext(os.path.basename(path))[0] + "_mutant.sv"
        mutant_files.append(os.path.join(generated, name))
        write(mutant_files[-1], rename(texts[path], sorted(renamed), "_mutant"))

    files = [os.path.join(ROOT, path) for path in rtl_files if path != top_file]
    files += [original_top] + mutant_files + [os.path.join(ROOT, WRAPPER)]
    files += [os.path.join(ROOT, path) for path in macros]
    files += sorted(os.path.join(ROOT, "tb/cells", name) for name in os.listdir(os.path.join(ROOT, "tb/cells")))
    files += [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    return files, sorted(renamed)


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------

def build(design, files, work, threads, timeout):
    obj = os.path.join(work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", str(threads),
               "--top-module", design["bench"]["top"], "-Mdir", obj, "-o", "bench"] + files
    start = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the build ran past {timeout} s (build.log)")
    if result.returncode != 0 or not os.path.isfile(os.path.join(obj, "bench")):
        raise CheckError(f"the build failed with exit {result.returncode} (build.log)")
    return time.time() - start


def run_name(plusargs):
    return "_".join(argument.lstrip("+").replace("=", "-") for argument in plusargs.split())


def run_one(work, plusargs, timeout):
    """Return (passed, message, wall time) of one bench run."""
    log_path = os.path.join(work, "runs", run_name(plusargs) + ".log")

    # The error limit lets a run with differences go on to its summary
    command = [os.path.join(work, "obj", "bench")] + plusargs.split() + ["+verilator+error+limit+1000000"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return False, f"time-out after {timeout} s", time.time() - start
    wall = time.time() - start
    text = read(log_path)

    summary = SUMMARY.findall(text)
    if len(summary) != 1:
        return False, f"exit {code}, no lockstep summary", wall
    counts = [int(value) for value in summary[0][:4]]
    cycles = int(summary[0][4])
    differences = ", ".join(f"{kind} differences {count}" for kind, count in zip(KINDS, counts) if count)

    problems = []
    if code != 0:
        problems.append(f"exit {code}")
    if re.search(r"^BENCH FAIL", text, re.M):
        problems.append("BENCH FAIL")
    elif not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("no bench verdict")
    if differences:
        problems.append(differences)
    other_errors = [line for line in text.splitlines() if "%Error" in line and "LOCKSTEP" not in line]
    if other_errors:
        problems.append(f"{len(other_errors)} other error lines")
    if problems:
        return False, ", ".join(problems) + f" in {cycles} cycles", wall
    return True, f"no difference in {cycles} cycles", wall


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="mutant patch of rtl/")
    parser.add_argument("work", help="build folder")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time, and build threads")
    parser.add_argument("--timeout", type=int, default=120, help="wall time of one run, s")
    parser.add_argument("--build-timeout", type=int, default=1200, help="wall time of the build, s")
    args = parser.parse_args()

    patch = os.path.abspath(args.patch)
    label = os.path.splitext(os.path.basename(patch))[0]
    work = os.path.abspath(args.work)
    os.makedirs(os.path.join(work, "runs"), exist_ok=True)
    with open(os.path.join(ROOT, "designs/nwl.json")) as handle:
        design = json.load(handle)
    plusargs = design["bench"]["plusargs"]
    if not plusargs:
        print(f"mutant lockstep {label}: FAIL, the design description lists no bench run")
        return 1
    start = time.time()

    # Sources and build
    try:
        files, renamed = prepare_sources(design, patch, work)
        write(os.path.join(work, "files.f"), "\n".join(files) + "\n")
        build_time = build(design, files, work, args.jobs, args.build_timeout)
    except CheckError as error:
        print(f"FAIL  build  {error}")
        print(f"mutant lockstep {label}: FAIL, no run made ({time.time() - start:.0f} s)")
        return 1
    print(f"build  {', '.join(renamed)} renamed, {build_time:.0f} s")

    # Runs, one thread each
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(work, run, args.timeout), plusargs))

    passed = 0
    for run, (ok, message, wall) in zip(plusargs, results):
        passed += ok
        print(f"{'PASS' if ok else 'FAIL'}  {run:<45} {message} ({wall:.1f} s)")

    total = time.time() - start
    if passed == len(plusargs):
        print(f"mutant lockstep {label}: PASS, {passed} of {len(plusargs)} runs with no difference ({total:.0f} s)")
        return 0
    print(f"mutant lockstep {label}: FAIL, {passed} of {len(plusargs)} runs passed, "
          f"{len(plusargs) - passed} failed ({total:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
