#!/usr/bin/env python3
#------------------------------------------------------------------------------
# scan_flush.py : scan shift simulation of the routed netlist
#------------------------------------------------------------------------------
import argparse
import glob
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
LIB_FLAVOURS = ["LVT", "SLVT", "RVT"]
CHAINS = 17
CORE_CHAINS = 16
MARGIN = 256

ICG_MODEL = """
module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
"""


class Fail(Exception):
    pass


#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
class Netlist:
    """Instances, their pin connections and the port assigns of a flat netlist."""

    STATEMENT = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
    CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*([^()]*?)\s*\)")
    ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)

    def __init__(self, path):
        self.path = path
        self.head = []
        self.body = []
        self.instances = {}
        self.assigns = {}
        text = open(path).read()
        if not re.search(r"^\s*endmodule\b", text, re.M):
            raise Fail(f"{path}: no endmodule")
        started = False
        for statement in text.split(";"):
            if "endmodule" in statement:
                self.tail = statement
                break
            match = self.STATEMENT.match(statement)
            keyword = statement.split(None, 1)[0] if statement.strip() else ""
            if match and keyword not in ("module", "input", "output", "inout", "wire", "assign"):
                master, name, connections = match.groups()
                name = name.strip()
                pins = dict(self.CONNECTION.findall(connections))
                self.instances[name] = (master, pins)
                self.body.append(("inst", name))
                started = True
                continue
            assign = self.ASSIGN.match(statement)
            if assign:
                self.assigns[assign.group(1)] = assign.group(2)
                self.body.append(("text", statement))
                continue
            (self.body if started else self.head).append(("text", statement))

    def masters(self):
        """Masters of the instances that the simulation copy keeps."""
        return {master for master, pins in self.instances.values() if pins}

    def write(self, path):
        """Writes a simulation copy without the cells that have no pins."""
        # An instance that shares its name with a net (the spare ties) is
        # renamed, because a simulator takes one name for one object only
        nets = set(re.findall(r"^\s*wire\s+(?:\[[^]]*\]\s*)?(\S+)", "".join(text for _, text in self.head), re.M))
        nets |= {net for _, pins in self.instances.values() for net in pins.values()}
        with open(path, "w") as out:
            for _, statement in self.head:
                out.write(statement + ";")
            for kind, item in self.body:
                if kind == "text":
                    out.write(item + ";")
                    continue
                master, pins = self.instances[item]
                if not pins:
                    continue
                connections = ",\n    ".join(f".{pin}({net} )" for pin, net in pins.items())
                name = f"{item}_cell" if item in nets else item
                out.write(f"\n {master} {name} ({connections});")
            out.write(self.tail)


def edit_netlist(netlist, path):
    """Applies the edits of a bad case to the parsed netlist."""
    extra_wires = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "bypass":
            # the flop drops out of its chain: its scan input net takes over
            # the loads of its output, and it shifts its own output
            name = find_instance(netlist, words[1])
            master, pins = netlist.instances[name]
            source, output = pins["SI"], pins["QN"]
            for other, (other_master, other_pins) in netlist.instances.items():
                for pin, net in other_pins.items():
                    if net == output and other != name:
                        other_pins[pin] = source
            for port, net in netlist.assigns.items():
                if net == output:
                    netlist.assigns[port] = source
            netlist.body = [(kind, re.sub(rf"=\s*{re.escape(output)}\s*$", f"= {source}", item) if kind == "text" else item)
                            for kind, item in netlist.body]
            pins["SI"] = output
        elif words[0] == "float":
            # the pin goes to a wire that nothing drives
            name = find_instance(netlist, words[1])
            wire = f"floating_{len(extra_wires)}"
            netlist.instances[name][1][words[2]] = wire
            extra_wires.append(wire)
        else:
            raise Fail(f"unknown edit: {line.strip()}")
    for wire in extra_wires:
        netlist.head.append(("text", f"\n wire {wire}"))


def find_instance(netlist, pattern):
    found = [name for name in netlist.instances if re.fullmatch(pattern, name.lstrip("\\"))]
    if len(found) != 1:
        raise Fail(f"edit names {len(found)} instances for '{pattern}'")
    return found[0]


#------------------------------------------------------------------------------
# Chains traced from the scan inputs
#------------------------------------------------------------------------------
def trace_chains(netlist):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads.setdefault(net, []).append((name, master, pin))
    port_of = {net: port for port, net in netlist.assigns.items()}

    def successor(net):
        """The flop or scan output behind a net, through buffers and inverters, with the inversions."""
        pending = [(net, 0)]
        seen = set()
        found = []
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for target in (current, port_of.get(current)):
                if target and target.startswith("scan_out["):
                    found.append((target, inversions))
            for name, master, pin in loads.get(current, []):
                if pin == "SI" and master.startswith("SDF"):
                    found.append((name, inversions))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    output = netlist.instances[name][1].get("Y")
                    if output:
                        pending.append((output, inversions + (1 if "INV" in master else 0)))
        return found

    chains = []
    used = set()
    for index in range(CHAINS):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        end = None
        while True:
            found = successor(net)
            if len(found) != 1:
                raise Fail(f"chain {index}: {len(found)} scan successors after {flops[-1] if flops else net}")
            target, count = found[0]
            inversions += count
            if target.startswith("scan_out["):
                end = target
                break
            if target in used:
                raise Fail(f"chain {index}: {target} is met twice")
            used.add(target)
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][1].get("QN")
            if net is None:
                raise Fail(f"chain {index}: {target} has no QN connection")
        if end != f"scan_out[{index}]":
            raise Fail(f"chain {index} ends on {end}")
        chains.append({"index": index, "flops": flops, "length": len(flops), "inverted": inversions % 2})
    scan_flops = {name for name, (master, _) in netlist.instances.items() if master.startswith("SDF")}
    return chains, scan_flops - used


def read_chain_report(path):
    """Lengths and end flops of the chains as the flow wrote them."""
    chains = {}
    for line in open(path):
        if not line.strip():
            continue
        match = re.match(r"^chain\s+(\d+)\s+(?:(?:clk|ring_clk)\s+)?(\d+)(?:\s+flops\s+\d+\s+leaves)?\s+(\S+)\s+(\S+)\s*$", line)
        if not match:
            raise Fail(f"{path}: unparsed line: {line.rstrip()}")
        index, length, first, last = match.groups()
        unescape = lambda name: name.replace("\\", "")
        chains[int(index)] = (int(length), unescape(first), unescape(last))
    if sorted(chains) != list(range(CHAINS)):
        raise Fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


#------------------------------------------------------------------------------
# Cell models
#------------------------------------------------------------------------------
def cell_models(out_dir, masters):
    os.makedirs(out_dir, exist_ok=True)
    models = os.path.join(out_dir, "cells.v")
    libs = []
    for flavour in LIB_FLAVOURS:
        for group in LIB_GROUPS:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*")))
            if group == "SIMPLE":
                found = [path for path in found if "211120" in path]
            if not found:
                raise Fail(f"no {group} {flavour} TT Liberty in {LIB_DIR}")
            libs.append(found[0])
    if not os.path.exists(models) or os.path.getmtime(models) < max(os.path.getmtime(lib) for lib in libs):
        script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {lib}\n" for lib in libs)
        script += f"write_verilog -noattr {models}.tmp\n"
        run(["yosys", "-q", "-s", "/dev/stdin"], os.path.join(out_dir, "yosys.log"), stdin=script)
        os.replace(models + ".tmp", models)

    text = open(models).read()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    icg = os.path.join(out_dir, "icg.v")
    with open(icg, "w") as out:
        for master in sorted(masters):
            if master.startswith("ICG") and master not in defined:
                out.write(ICG_MODEL.format(name=master))
                defined.add(master)
    macros = sorted(glob.glob(os.path.join(ROOT, "rtl/macros/*.v")))
    defined |= {os.path.basename(path)[:-2] for path in macros}
    missing = sorted(master for master in masters if master not in defined)
    if missing:
        raise Fail(f"no simulation model for {', '.join(missing)}")
    return [models, icg] + macros


#------------------------------------------------------------------------------
# Simulation
#------------------------------------------------------------------------------
BENCH = """
`timescale 1ns/1ps
module scan_flush_tb;
  localparam int    ENABLE_LOW    = 4;
  localparam int    SHORT_EDGE    = {short_edge};
  localparam int    LATE_ENABLE   = {late_enable};
  localparam real   SHIFT_HALF    = 5.0;
  localparam real   SHORT_HALF    = 0.5;
  localparam real   LAUNCH_MAX    = 0.010;
  localparam real   ENABLE_CYCLE  = 10.0;
  localparam real   TOLERANCE     = 0.0005;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;
  logic [16:0] pattern [0:{cycles}-1];
  integer      cycle;
  integer      result;
  integer      edges = 0;

  nwl dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .m_axis_host_tdata(), .m_axis_host_tlast(), .m_axis_host_tvalid(), .m_axis_host_tready(1'b1),
    .s_axis_host_tdata(64'd0), .s_axis_host_tlast(1'b0), .s_axis_host_tvalid(1'b0), .s_axis_host_tready(),
    .s_axis_fe_tdata(24'd0), .s_axis_fe_tvalid(1'b0), .s_axis_fe_tready(),
    .ring_data_in(1'b0), .ring_data_out(), .ring_shift(1'b0), .ring_update(1'b0),
    .scan_en(scan_en), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Both clocks run in phase at the shift period, and a bad case makes one cycle short
  real half = SHIFT_HALF;

  initial begin
    #(SHIFT_HALF);
    forever begin
      clk = 1'b1;
      ring_clk = 1'b1;
      edges = edges + 1;
      half = (edges == SHORT_EDGE) ? SHORT_HALF : SHIFT_HALF;
      #(half);
      clk = 1'b0;
      ring_clk = 1'b0;
      #(half);
    end
  end

  // Scan enable check
  // The layout flow times scan_en with a multicycle of ten core periods from
  // the clk edge that launches it, so a change must follow a rising edge of clk
  // within the port's 10 ps input delay, and neither clock may rise again
  // until ten core periods after that edge.
  real    clk_rise = -1.0;
  real    launch = 0.0;
  logic   pending_clk = 1'b0;
  logic   pending_ring = 1'b0;
  integer enable_changes = 0;
  integer enable_faults = 0;

  // The simulator may report the start value at time 0, which is no change
  always @(scan_en) if ($realtime > 0.0) begin
    enable_changes = enable_changes + 1;
    if (clk_rise < 0.0 || $realtime <= clk_rise || $realtime - clk_rise > LAUNCH_MAX + TOLERANCE) begin
      enable_faults = enable_faults + 1;
      $display("scan_en fault: change at %0.3f ns is not launched by a rising edge of clk (last at %0.3f ns)",
               $realtime, clk_rise);
    end
    launch = clk_rise;
    pending_clk = 1'b1;
    pending_ring = 1'b1;
  end

  always @(posedge clk) begin
    if (pending_clk && $realtime - launch < ENABLE_CYCLE - TOLERANCE) begin
      enable_faults = enable_faults + 1;
      $display("scan_en fault: clk rises at %0.3f ns, %0.3f ns after the edge that launched scan_en",
               $realtime, $realtime - launch);
    end
    pending_clk = 1'b0;
    clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    if (pending_ring && $realtime - launch < ENABLE_CYCLE - TOLERANCE) begin
      enable_faults = enable_faults + 1;
      $display("scan_en fault: ring_clk rises at %0.3f ns, %0.3f ns after the edge that launched scan_en",
               $realtime, $realtime - launch);
    end
    pending_ring = 1'b0;
  end

  task automatic set_enable(input logic value);
    @(posedge clk);
    if (LATE_ENABLE != 0) begin
      #(SHIFT_HALF);
    end else begin
      #0.001;
    end
    scan_en = value;
  endtask

  // A few capture cycles from the unknown start, the shift, then one capture
  // cycle and a return to shift, so that scan_en rises and falls in the run.
  // Inputs change and outputs are read on the falling edge, so each line is
  // the state after that many shift edges.
  initial begin
    $readmemh("{pattern}", pattern);
    result = $fopen("{result}", "w");
    repeat (ENABLE_LOW - 1) @(posedge clk);
    set_enable(1'b1);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(result, "%05x", scan_out);
      scan_in = pattern[cycle];
    end
    set_enable(1'b0);
    set_enable(1'b1);
    repeat (2) @(posedge clk);
    $fdisplay(result, "scan_en changes %0d faults %0d", enable_changes, enable_faults);
    $fclose(result);
    $finish;
  end
endmodule
"""

ENABLE_FAULTS = {"short": "one clock cycle of one core period right after scan_en rises",
                 "late": "scan_en changes at the falling edge, half a shift cycle after its launching edge"}


def run(command, log, stdin=None, cwd=None, timeout=3600):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, input=stdin, text=True,
                                    cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Fail(f"{command[0]} ran past {timeout} s, see {log}")
        except FileNotFoundError:
            raise Fail(f"{command[0]} not found")
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Fail(f"{command[0]} exited {status}, see {log}:\n" + "\n".join(tail))


def simulate(work, netlist_copy, models, cycles, seed, threads, enable_fault=None):
    rng = random.Random(seed)
    pattern = [rng.getrandbits(CHAINS) for _ in range(cycles)]
    pattern_file = os.path.join(work, "pattern.hex")
    with open(pattern_file, "w") as out:
        out.writelines(f"{word:05x}\n" for word in pattern)
    result_file = os.path.join(work, "scan_out.hex")
    if os.path.exists(result_file):
        os.remove(result_file)
    bench = os.path.join(work, "scan_flush_tb.sv")
    with open(bench, "w") as out:
        out.write(BENCH.format(cycles=cycles, pattern=pattern_file, result=result_file,
                               short_edge=4 if enable_fault == "short" else 0,
                               late_enable=1 if enable_fault == "late" else 0))

    obj = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_flush_tb", "-Mdir", obj,
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--output-split", "20000", "-j", str(threads),
               "-O1", "-CFLAGS", "-O1", bench, netlist_copy] + models
    start = time.time()
    run(command, os.path.join(work, "verilator.log"))
    built = time.time() - start
    start = time.time()
    run([os.path.join(obj, "Vscan_flush_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
        os.path.join(work, "run.log"))
    ran = time.time() - start
    if not os.path.exists(result_file):
        raise Fail(f"the simulation wrote no {result_file}")
    outputs = []
    enable = None
    for number, line in enumerate(open(result_file), 1):
        summary = re.fullmatch(r"scan_en changes (\d+) faults (\d+)", line.strip())
        if summary and number == cycles + 1:
            enable = tuple(int(value) for value in summary.groups())
            continue
        if not re.fullmatch(r"[0-9a-f]{5}", line.strip()):
            raise Fail(f"{result_file}:{number}: unparsed line '{line.strip()}'")
        outputs.append(int(line, 16))
    if len(outputs) != cycles:
        raise Fail(f"{result_file}: {len(outputs)} lines, expected {cycles}")
    if enable is None:
        raise Fail(f"{result_file}: no scan_en summary after the last cycle")
    faults = [line.strip() for line in open(os.path.join(work, "run.log")) if line.startswith("scan_en fault")]
    return pattern, outputs, enable, faults, built, ran


def measured_delay(bits_in, bits_out, limit):
    """The shortest delay and polarity at which the output repeats the input, or None."""
    for delay in range(limit):
        for polarity in (0, 1):
            if all(bits_out[t] == bits_in[t - delay] ^ polarity for t in range(delay, len(bits_out))):
                return delay, polarity
    return None


#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--chains", required=True, help="scan chain report of the flow")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--edits", help="edits applied to the netlist as read")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--prepare-only", action="store_true", help="write the simulation netlist and cell models only")
    parser.add_argument("--enable-fault", choices=sorted(ENABLE_FAULTS), help="stimulus that breaks the scan_en rule")
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    start = time.time()

    try:
        netlist = Netlist(options.netlist)
        if options.edits:
            edit_netlist(netlist, options.edits)
        netlist_copy = os.path.join(options.work, "nwl_sim.v")
        netlist.write(netlist_copy)
        models = cell_models(os.path.join(options.work, "cells"), netlist.masters())
        with open(os.path.join(options.work, "models.f"), "w") as out:
            out.writelines(path + "\n" for path in models)
        if options.prepare_only:
            print(f"simulation netlist {netlist_copy}, models in {options.work}/models.f")
            return 0

        traced, unchained = trace_chains(netlist)
        expected = read_chain_report(options.chains)
    except Fail as fault:
        print(f"FAIL  {fault}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0

    def verdict(condition, text):
        nonlocal passed, failed
        print(("pass  " if condition else "FAIL  ") + text)
        if condition:
            passed += 1
        else:
            failed += 1

    # Structure against the flow's report
    for chain in traced:
        length, first, last = expected[chain["index"]]
        flops = chain["flops"]
        verdict(chain["length"] == length and flops[0].lstrip("\\") == first and flops[-1].lstrip("\\") == last,
                f"chain {chain['index']:2d} traced: {chain['length']} flops, inverted {chain['inverted']} "
                f"(report: {length} flops, {first} to {last})")
    verdict(not unchained, f"{len(unchained)} scan flops on no chain")

    # Shift simulation
    longest = max(length for length, _, _ in expected.values())
    cycles = 2 * longest + MARGIN
    try:
        pattern, outputs, enable, faults, built, ran = simulate(options.work, netlist_copy, models, cycles, options.seed,
                                                                options.threads, options.enable_fault)
    except Fail as fault:
        verdict(False, f"shift simulation: {fault}")
        print(f"{passed} passed, {failed} failed")
        return 1
    print(f"shift simulation: {cycles} cycles, build {built:.0f} s, run {ran:.0f} s")
    if options.enable_fault:
        print(f"scan_en stimulus broken on purpose: {ENABLE_FAULTS[options.enable_fault]}")

    # Scan enable changes against the multicycle of the layout constraints
    changes, fault_count = enable
    for line in faults:
        print(f"      {line}")
    verdict(changes >= 2 and fault_count == 0 and len(faults) == fault_count,
            f"scan_en: {changes} changes, {fault_count} faults (a change must follow a rising edge of clk by at most "
            f"10 ps, and no clock may rise again within ten core periods of that edge)")

    shifting = 0
    for chain in traced:
        index = chain["index"]
        length = expected[index][0]
        link_inversions = chain["inverted"] - chain["length"]
        inverted = (length + link_inversions) % 2
        bits_in = [(word >> index) & 1 for word in pattern]
        bits_out = [(word >> index) & 1 for word in outputs]
        wrong = sum(bits_out[t] != bits_in[t - length] ^ inverted for t in range(length, cycles))
        found = measured_delay(bits_in, bits_out, cycles - MARGIN)
        seen = f"seen {found[0]} cycles, inverted {found[1]}" if found else "no delay repeats the pattern"
        shifting += wrong == 0
        verdict(wrong == 0, f"chain {index:2d} shift: {cycles - length} bits after {length} cycles, inverted {inverted}, "
                f"{wrong} wrong ({seen})")
        print(f"FIGURE scan_chain_{index}_length {found[0] if found else 'none'}")

    print(f"FIGURE scan_chains_shifting {shifting}/{CHAINS}")
    print(f"FIGURE scan_flush_seconds {time.time() - start:.0f}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
