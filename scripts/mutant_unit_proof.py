#!/usr/bin/env python3
#------------------------------------------------------------------------------
# mutant_unit_proof.py : proof of a mutant on one unit of the block
#------------------------------------------------------------------------------
"""Proves a mutated copy of the RTL equal to the RTL on one unit, with every
input of the unit free and every output compared in every cycle (verification
description, section 3.3). Exits 0 on a proof, 1 on a counterexample, 2 without
an answer within the limits and 3 on a set-up error.

    scripts/mutant_unit_proof.py PATCH OUT_DIR --unit u_fft,u_sss,u_crs
        [--reset rst=1] [--timeout 2400] [--mem-gb 10]
"""

import argparse
import json
import os
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

FORMAL_CLOCK_GATE = """\
// Formal model of nwl_clock_gate: the gated clock is marked by a black box,
// which mutant_unit_proof.py replaces by an enable on each register it clocks.
module nwl_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  nwl_formal_icg u_icg (.clk(clk), .en(enable | test_enable), .gclk(gated_clk));
endmodule

(* blackbox *)
module nwl_formal_icg (
  input  logic clk,
  input  logic en,
  output logic gclk
);
endmodule
"""

# Top-level logic that may drive a unit input and so belongs to the unit
COMB = ",".join("$" + t for t in (
    "not pos neg and or xor xnor reduce_and reduce_or reduce_xor reduce_xnor "
    "reduce_bool shl shr sshl sshr shift shiftx lt le eq ne eqx nex ge gt add sub "
    "mul logic_not logic_and logic_or mux pmux bmux demux bwmux").split())

FF_TYPES = {"$dff", "$adff", "$dffsr", "$aldff", "$sdff", "$dffe", "$adffe",
            "$sdffe", "$sdffce", "$dffsre", "$aldffe", "$ff", "$dlatch",
            "$adlatch", "$dlatchsr", "$_DFF_P_", "$_DFF_N_"}


def log(msg):
    print(msg, flush=True)


def group_rss_kb(pgid):
    """Resident memory of all processes of a process group, in kB."""
    total = 0
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            if os.getpgid(int(pid)) != pgid:
                continue
            with open("/proc/%s/status" % pid) as f:
                for line in f:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except (OSError, ValueError):
            pass
    return total


def run(cmd, logfile, cwd, limits=None, timeout=None):
    """Run cmd with output to logfile, in its own process group.
    Return (exit code, or None when stopped at the timeout; wall s; peak RSS kB)."""
    start = time.time()
    peak = 0
    with open(logfile, "w") as out:
        proc = subprocess.Popen(cmd, cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                preexec_fn=limits, start_new_session=True)
        code = None
        while True:
            pid, status, usage = os.wait4(proc.pid, os.WNOHANG)
            if pid:
                code = os.waitstatus_to_exitcode(status)
                peak = max(peak, usage.ru_maxrss)
                break
            peak = max(peak, group_rss_kb(proc.pid))
            if timeout is not None and time.time() - start > timeout:
                os.killpg(proc.pid, 9)
                proc.wait()
                code = None
                break
            time.sleep(0.2 if time.time() - start < 10 else 2)
    return code, time.time() - start, peak


# -----------------------------------------------------------------------------
# Netlist helpers on Yosys JSON
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, module):
        self.doc = json.load(open(path))
        self.name = module
        self.mod = self.doc["modules"][module]
        self.cells = self.mod["cells"]
        bits = [b for c in self.cells.values() for v in c["connections"].values()
                for b in v if isinstance(b, int)]
        bits += [b for n in self.mod["netnames"].values() for b in n["bits"]
                 if isinstance(b, int)]
        bits += [b for p in self.mod["ports"].values() for b in p["bits"]
                 if isinstance(b, int)]
        self.next_bit = max(bits) + 1
        self.count = 0

    def new_bits(self, n):
        out = list(range(self.next_bit, self.next_bit + n))
        self.next_bit += n
        return out

    def add_cell(self, ctype, params, conns, dirs):
        self.count += 1
        name = "$unit_proof$%s$%d" % (ctype.strip("$"), self.count)
        self.cells[name] = {
            "hide_name": 1, "type": ctype, "parameters": params, "attributes": {},
            "port_directions": dirs, "connections": conns,
        }
        return name

    def add_wire(self, name, bits, attrs=None):
        self.mod["netnames"][name] = {"hide_name": 0, "bits": bits,
                                      "attributes": attrs or {}}

    def mux(self, a, b, s):
        """Y = s ? b : a, for bit lists a and b and one select bit s."""
        y = self.new_bits(len(a))
        self.add_cell("$mux", {"WIDTH": bin_param(len(a))},
                      {"A": a, "B": b, "S": [s], "Y": y},
                      {"A": "input", "B": "input", "S": "input", "Y": "output"})
        return y

    def and2(self, a, b):
        y = self.new_bits(1)
        self.add_cell("$and", {"A_SIGNED": bin_param(0), "B_SIGNED": bin_param(0),
                               "A_WIDTH": bin_param(1), "B_WIDTH": bin_param(1),
                               "Y_WIDTH": bin_param(1)},
                      {"A": [a], "B": [b], "Y": y},
                      {"A": "input", "B": "input", "Y": "output"})
        return y[0]

    def write(self, path):
        json.dump(self.doc, open(path, "w"), indent=1)


def bin_param(v, width=32):
    return format(v, "0%db" % width)


def clock_gates_to_enables(path, module):
    """Replace each nwl_formal_icg by an enable on the registers of its clock."""
    net = Netlist(path, module)
    gates = {}
    for name, cell in list(net.cells.items()):
        if cell["type"] == "nwl_formal_icg":
            c = cell["connections"]
            gates[c["gclk"][0]] = (c["clk"][0], c["en"][0])
            del net.cells[name]

    def resolve(bit):
        enables = []
        while bit in gates:
            bit, en = gates[bit]
            enables.append(en)
        return bit, enables

    converted = 0
    for name, cell in list(net.cells.items()):
        conns = cell["connections"]
        if cell["type"] in FF_TYPES and "CLK" in conns and conns["CLK"][0] in gates:
            if cell["type"] != "$dff":
                sys.exit("gated clock on a %s (%s): not handled" % (cell["type"], name))
            clk, enables = resolve(conns["CLK"][0])
            en = enables[0]
            for extra in enables[1:]:
                en = net.and2(en, extra)
            conns["CLK"] = [clk]
            conns["D"] = net.mux(conns["Q"], conns["D"], en)
            converted += 1
        else:
            for port, bits in conns.items():
                if cell["port_directions"].get(port) == "input" and \
                        any(b in gates for b in bits if isinstance(b, int)):
                    sys.exit("gated clock used as data by %s.%s" % (name, port))
    for pname, port in net.mod["ports"].items():
        if port["direction"] == "output" and any(b in gates for b in port["bits"]):
            sys.exit("gated clock on output port %s" % pname)

    # All registers step together in the proof. With more than one clock, each
    # clock's registers load only in the cycles where a free input tick_<clock>
    # is high, so the clocks' edges come in any order, together or apart.
    ffs = [c for c in net.cells.values() if c["type"] in FF_TYPES]
    for c in ffs:
        if c["type"] != "$dff" or int(c["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit("register of type %s or on a falling edge: not handled" % c["type"])
    clocks = sorted({c["connections"]["CLK"][0] for c in ffs}, key=str)
    ticks = []
    if len(clocks) > 1:
        port_of = {}
        for pname, port in net.mod["ports"].items():
            if port["direction"] == "input" and len(port["bits"]) == 1:
                port_of[port["bits"][0]] = pname
        for clk in clocks:
            if clk not in port_of:
                sys.exit("clock %s is not an input of the unit" % clk)
            tname = "tick_" + port_of[clk]
            tick = net.new_bits(1)
            net.mod["ports"][tname] = {"direction": "input", "bits": tick}
            net.add_wire(tname, tick)
            ticks.append(tname)
            for c in ffs:
                if c["connections"]["CLK"][0] == clk:
                    c["connections"]["D"] = net.mux(c["connections"]["Q"],
                                                    c["connections"]["D"], tick[0])
                    c["connections"]["CLK"] = [clocks[0]]
    net.doc["modules"] = {module: net.mod}
    net.write(path)
    return converted, len(gates), ticks


def finish_miter(path, out_path, resets, outputs):
    """Add the reset of the first cycle, the equal initial state and one
    mismatch output per unit output to the flattened miter."""
    net = Netlist(path, "miter")
    mod = net.mod

    init = net.new_bits(1)
    net.add_cell("$initstate", {}, {"Y": init}, {"Y": "output"})
    net.add_wire("unit_proof_initstate", init)
    init = init[0]

    # Reset inputs: forced to their active level in the first cycle.
    for rname, level in resets.items():
        port = "in_" + rname
        if port not in mod["ports"]:
            sys.exit("reset %s is not an input of the unit" % rname)
        old = mod["ports"][port]["bits"]
        new = net.new_bits(len(old))
        remap = dict(zip(old, new))
        for cell in net.cells.values():
            for p, bits in cell["connections"].items():
                if cell["port_directions"].get(p) == "input":
                    cell["connections"][p] = [remap.get(b, b) for b in bits]
        forced = net.mux(old, [str(level)] * len(old), init)
        # connect forced -> new through a buffer cell
        net.add_cell("$pos", {"A_SIGNED": bin_param(0), "A_WIDTH": bin_param(len(old)),
                              "Y_WIDTH": bin_param(len(old))},
                     {"A": forced, "Y": new}, {"A": "input", "Y": "output"})

    # Equal initial state. Each register bit is stored zero-initialised and
    # read through a multiplexer that gives a free value in cycle 0; a gate
    # register and its gold twin share that value. Both twins then have the
    # same structure, so their equality can be found by signal correspondence.
    bit_name = {}
    for wname, w in mod["netnames"].items():
        if w.get("hide_name"):
            continue
        for i, b in enumerate(w["bits"]):
            if isinstance(b, int) and b not in bit_name:
                bit_name[b] = (wname, i)

    def side_key(b):
        key = bit_name.get(b)
        if key and key[0][:5] in ("gold.", "gate."):
            return key[0][:4], (key[0][5:], key[1])
        return None, None

    ffs = [c for c in net.cells.values() if c["type"] in FF_TYPES]
    gold_keys = {}
    for cell in ffs:
        for b in cell["connections"]["Q"]:
            side, key = side_key(b)
            if side == "gold":
                gold_keys[key] = True
    free_of = {}
    free_bits = []

    def free_value(key):
        if key is not None and key in free_of:
            return free_of[key]
        v = net.new_bits(1)[0]
        free_bits.append(v)
        if key is not None:
            free_of[key] = v
        return v

    paired = unpaired = 0
    for cell in ffs:
        q = cell["connections"]["Q"]
        raw = net.new_bits(len(q))
        values = []
        for b in q:
            side, key = side_key(b)
            if side == "gate" and key in gold_keys:
                paired += 1
            elif side == "gate":
                unpaired += 1
            values.append(free_value(key if key in gold_keys else None))
        cell["connections"]["Q"] = raw
        net.add_wire("$unit_proof$raw%d" % raw[0], raw, {"init": "0" * len(raw)})
        net.mod["netnames"]["$unit_proof$raw%d" % raw[0]]["hide_name"] = 1
        y = net.mux(raw, values, init)
        net.add_cell("$pos", {"A_SIGNED": bin_param(0), "A_WIDTH": bin_param(len(q)),
                              "Y_WIDTH": bin_param(len(q))},
                     {"A": y, "Y": q}, {"A": "input", "Y": "output"})
    net.add_cell("$anyseq", {"WIDTH": bin_param(len(free_bits))}, {"Y": free_bits},
                 {"Y": "output"})

    # One mismatch output per unit output.
    for p in list(mod["ports"]):
        if mod["ports"][p]["direction"] == "output":
            del mod["ports"][p]
    for oname in outputs:
        g = mod["netnames"]["gold." + oname]["bits"]
        t = mod["netnames"]["gate." + oname]["bits"]
        y = net.new_bits(1)
        net.add_cell("$ne", {"A_SIGNED": bin_param(0), "B_SIGNED": bin_param(0),
                             "A_WIDTH": bin_param(len(g)), "B_WIDTH": bin_param(len(t)),
                             "Y_WIDTH": bin_param(1)},
                     {"A": g, "B": t, "Y": y},
                     {"A": "input", "B": "input", "Y": "output"})
        mod["ports"]["differ_" + oname] = {"direction": "output", "bits": y}
        net.add_wire("differ_" + oname, y)
    net.write(out_path)
    return paired, unpaired


def decode_cex(pdir):
    """Write the inputs of the counterexample, one line per cycle, to cex_inputs.txt."""
    names = {}
    for line in open(os.path.join(pdir, "miter.aim")):
        f = line.split()
        if f and f[0] == "input" and len(f) >= 4:
            names[int(f[1])] = (f[3], int(f[2]))
    frames = {}
    for line in open(os.path.join(pdir, "cex.txt")):
        m = re.match(r"pi(\d+)@(\d+)=([01])", line)
        if m and int(m.group(1)) in names:
            sig, bit = names[int(m.group(1))]
            word = frames.setdefault(int(m.group(2)), {}).setdefault(sig, 0)
            frames[int(m.group(2))][sig] = word | (int(m.group(3)) << bit)
    with open(os.path.join(pdir, "cex_inputs.txt"), "w") as f:
        f.write("# cycle: unit inputs (hex), cycle 0 is the forced reset\n")
        for t in sorted(frames):
            f.write("%d: %s\n" % (t, " ".join("%s=%x" % (k[3:], v)
                                             for k, v in sorted(frames[t].items()))))


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("patch")
    ap.add_argument("out")
    ap.add_argument("--unit", required=True,
                    help="instances of nwl that form the unit, comma separated")
    ap.add_argument("--reset", default="rst=1",
                    help="reset inputs of the unit and their active level, e.g. rst=1")
    ap.add_argument("--timeout", type=int, default=2400, help="wall time of the proof, s")
    ap.add_argument("--mem-gb", type=float, default=10.0, help="address space of the proof")
    args = ap.parse_args()

    patch = os.path.abspath(args.patch)
    out = os.path.abspath(args.out)
    units = [u for u in args.unit.split(",") if u]
    resets = {}
    for item in args.reset.split(","):
        if item:
            k, v = item.split("=")
            resets[k] = int(v)
    os.makedirs(out, exist_ok=True)
    for d in ("gold", "gate", "proof"):
        shutil.rmtree(os.path.join(out, d), ignore_errors=True)
    result_path = os.path.join(out, "result.json")
    if os.path.exists(result_path):
        os.remove(result_path)
    t0 = time.time()

    # Copies of the RTL, the gate one patched
    for side in ("gold", "gate"):
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(out, side, "rtl"))
    r = subprocess.run(["patch", "-p1", "-s", "-d", os.path.join(out, "gate")],
                       stdin=open(patch), capture_output=True, text=True)
    if r.returncode != 0:
        log(r.stdout + r.stderr)
        sys.exit(3)
    if subprocess.run(["diff", "-rq", os.path.join(out, "gold", "rtl"),
                       os.path.join(out, "gate", "rtl")],
                      capture_output=True).returncode == 0:
        log("the patch changes nothing")
        sys.exit(3)

    design = json.load(open(os.path.join(ROOT, "designs", "nwl.json")))
    cells = [os.path.join(ROOT, "tb", "cells", c + ".v")
             for c in ("INVx1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L", "OR2x2_ASAP7_75t_L")]
    keep = " ".join("nwl/c:" + u for u in units)

    # Unit of each copy
    for side in ("gold", "gate"):
        sdir = os.path.join(out, side)
        with open(os.path.join(sdir, "nwl_clock_gate_formal.sv"), "w") as f:
            f.write(FORMAL_CLOCK_GATE)
        files = [os.path.join(sdir, f) for f in design["files"]
                 if not f.endswith("nwl_clock_gate.sv")]
        macros = sorted(os.path.join(sdir, "rtl", "macros", m)
                        for m in os.listdir(os.path.join(sdir, "rtl", "macros")))
        script = f"""
read_slang --keep-hierarchy --top nwl {' '.join(files + macros + cells)} nwl_clock_gate_formal.sv
hierarchy -top nwl
proc
opt_clean
select -set keep {keep}
select -set unit @keep @keep %ci1 %ci*:+{COMB} %u
submod -name unit @unit
hierarchy -top unit
flatten
proc
memory -nomap
memory_map
opt_clean
select -assert-count 1 unit/w:scan_en
cd unit
delete -port scan_en
connect -set scan_en 1'b0
cd ..
delete t:$scopeinfo
opt_clean
dffunmap
rename unit {side}
write_json {side}.json
tee -o {side}_outputs.txt select -list {side}/o:*
stat
"""
        open(os.path.join(sdir, "unit.ys"), "w").write(script)
        code, _, _ = run(["yosys", "-q", "-l", "unit.log", "unit.ys"], os.path.join(sdir, "null.log"), sdir)
        if code != 0:
            log("yosys failed on the %s unit: see %s/unit.log" % (side, sdir))
            sys.exit(3)
        conv, ngates, ticks = clock_gates_to_enables(os.path.join(sdir, side + ".json"), side)
        log("%s: %d clock gates, %d registers on gated clocks turned into enables"
            % (side, ngates, conv))
        if ticks:
            log("%s: %d clocks, each register loads on its clock's free tick: %s"
                % (side, len(ticks), " ".join(ticks)))
    # Every clock ticks in the first cycle, so the forced reset takes effect
    for t in ticks:
        resets[t] = 1

    def port_list(side, what):
        lines = open(os.path.join(out, side, "%s_%s.txt" % (side, what))).read().split()
        return sorted(l.split("/", 1)[1] for l in lines if "/" in l)

    outputs = port_list("gold", "outputs")
    if outputs != port_list("gate", "outputs"):
        log("the two units have different outputs")
        sys.exit(3)
    log("unit outputs (%d): %s" % (len(outputs), " ".join(outputs)))

    # Miter
    pdir = os.path.join(out, "proof")
    os.makedirs(pdir)
    script = f"""
read_json ../gold/gold.json
read_json ../gate/gate.json
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
write_json miter_raw.json
"""
    open(os.path.join(pdir, "miter.ys"), "w").write(script)
    code, _, _ = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], os.path.join(pdir, "null.log"), pdir)
    if code != 0:
        log("yosys failed on the miter: see %s/miter.log" % pdir)
        sys.exit(3)
    paired, unpaired = finish_miter(os.path.join(pdir, "miter_raw.json"),
                                    os.path.join(pdir, "miter.json"), resets, outputs)
    log("register bits of gate started equal to gold: %d (without a twin: %d)"
        % (paired, unpaired))

    script = """
read_json miter.json
hierarchy -top miter
async2sync
setundef -undriven -anyseq
setundef -zero
opt -fast
delete t:$scopeinfo
techmap
opt -fast
dffunmap
aigmap
setundef -zero
opt_clean
stat
write_aiger -zinit -map miter.aim miter.aig
"""
    open(os.path.join(pdir, "aig.ys"), "w").write(script)
    code, _, _ = run(["yosys", "-q", "-l", "aig.log", "aig.ys"], os.path.join(pdir, "null.log"), pdir)
    if code != 0:
        log("yosys failed on the AIGER: see %s/aig.log" % pdir)
        sys.exit(3)

    # Mismatch outputs in AIGER order
    po_names = {}
    for line in open(os.path.join(pdir, "miter.aim")):
        f = line.split()
        if f and f[0] == "output":
            po_names[int(f[1])] = f[3]

    mem_bytes = int(args.mem_gb * (1 << 30))

    def limits():
        resource.setrlimit(resource.RLIMIT_AS, (mem_bytes, mem_bytes))

    # dprove without retiming, so that the registers of the two copies stay
    # as they are for signal correspondence; its own PDR step gets what is left
    # of the wall time
    abc = ("read_aiger miter.aig; print_stats; "
           "dprove -v -r -m -A 40 -T %d; print_status; write_cex -n cex.txt; testcex -a -O 0"
           % max(60, args.timeout - 600))
    tstart = time.time()
    code, wall, peak_kb = run(["yosys-abc", "-c", abc], os.path.join(pdir, "abc.log"), pdir,
                              limits=limits, timeout=args.timeout)
    text = open(os.path.join(pdir, "abc.log")).read()
    peak_mb = peak_kb / 1024 if peak_kb else None

    if code is None:
        verdict = "undecided: stopped at the wall-time limit"
    elif "Networks are equivalent" in text:
        verdict = "equivalent"
    elif "NOT EQUIVALENT" in text or "Networks are not equivalent" in text:
        verdict = "not equivalent"
    elif re.search(r"std::bad_alloc|Cannot allocate|out of memory", text, re.I):
        verdict = "undecided: stopped at the memory limit"
    else:
        verdict = "undecided"
    failing = []
    if verdict == "not equivalent":
        for m in re.finditer(r"[Oo]utput\s+(\d+)[^\n]*(?:asserted|failed)[^\n]*frame\s+(\d+)", text):
            failing.append((po_names.get(int(m.group(1)), m.group(1)), int(m.group(2))))
    if verdict == "not equivalent" and os.path.exists(os.path.join(pdir, "cex.txt")):
        decode_cex(pdir)
    result = {
        "patch": os.path.relpath(patch, ROOT) if patch.startswith(ROOT) else patch,
        "unit": units,
        "outputs": outputs,
        "gate_registers_started_equal": paired,
        "gate_registers_without_twin": unpaired,
        "verdict": verdict,
        "failing_outputs": failing,
        "proof_wall_s": round(wall, 1),
        "total_wall_s": round(time.time() - t0, 1),
        "peak_rss_mb": round(peak_mb) if peak_mb else None,
        "limits": {"wall_s": args.timeout, "address_space_gb": args.mem_gb, "threads": 1},
    }
    json.dump(result, open(result_path, "w"), indent=1)
    log(json.dumps(result, indent=1))
    log("VERDICT: %s" % verdict)
    sys.exit(0 if verdict == "equivalent" else (1 if verdict == "not equivalent" else 2))


if __name__ == "__main__":
    main()
