#!/usr/bin/env bash
#------------------------------------------------------------------------------
# equiv.sh : eqcheck of a netlist of the flow against the RTL
#------------------------------------------------------------------------------
# Usage: tools/equiv.sh NETLIST STAGES_DIR OUT_DIR
# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real OUT_DIR with its inputs one folder below.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "$1")
stages=$(realpath "$2")
mkdir -p "$3"
out=$(realpath "$3")
rm -rf "$out/in"
mkdir -p "$out/in"

# RTL of designs/nwl.json, or the list in NWL_EQUIV_RTL (the ECO revision's patched copy)
if [ -n "${NWL_EQUIV_RTL:-}" ]; then
  rtl_files=$NWL_EQUIV_RTL
else
  rtl_files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/designs/nwl.json'))['files']))")
fi
libs=$(tclsh <<TCL
set ::env(FLOW_HOME) $FLOW_HOME
source $root/flow/settings.tcl
puts [join [corner_libs SS] " "]
TCL
)

# Reference: the RTL without the scan outputs, which only the layout drives
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top nwl "${lib_args[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/in/findings.txt" $rtl_files > "$out/ref.log" 2>&1

# Candidate: the netlist with its scan outputs taken off
python3 "$root/scripts/strip_ports.py" scan_out < "$netlist" > "$out/in/net.v"
cp -r "$stages" "$out/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: nwl"
  echo "verilog_design2_top: nwl"
  echo "liberty_files:"
  for lib in $libs; do
    echo "  - '$lib'"
  done
  echo "coarse_cells: true"
  # Tap cells have no function and no Liberty view
  echo "ignored_cells: [TAPCELL_ASAP7_75t_L]"
  # Out-of-range table reads are x in the RTL and any value in the netlist
  echo "golden_x: dont_care"
  echo "mode: settled"
  echo "clock: [clk, ring_clk]"
  # Two clocks: glitches and crossings are left to the sign-off crossing check
  echo "control_rule: off"
  # Functional mode: scan shift and the reset bypass held off
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict" run.log | tail -1
exit $status
