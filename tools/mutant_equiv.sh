#!/usr/bin/env bash
#------------------------------------------------------------------------------
# mutant_equiv.sh : eqcheck of a mutated RTL from reset
#------------------------------------------------------------------------------
# Usage: tools/mutant_equiv.sh PATCH NETLIST STAGES_DIR OUT_DIR
# The patch is applied to a copy of rtl/, and that copy is the reference.
# eqcheck takes word-level cells on the reference side only, so the other side
# is the synthesized netlist of the unchanged RTL, which tools/equiv.sh proves
# equal to it. Both start from the reset: a mutant of a reset value or of an
# idle enable differs only in states that the reset never reaches.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(realpath "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
mkdir -p "$4"
out=$(realpath "$4")
rm -rf "$out/in" "$out/rtl"
mkdir -p "$out/in" "$out/rtl"

# Mutated copy of the RTL
cp -r "$root/rtl" "$out/rtl/"
patch -p1 -s -d "$out/rtl" < "$patch_file"
rtl_files=$(python3 -c "import json; print(' '.join('$out/rtl/' + f for f in json.load(open('$root/designs/nwl.json'))['files']))")
libs=$(tclsh <<TCL
set ::env(FLOW_HOME) $FLOW_HOME
source $root/flow/settings.tcl
puts [join [corner_libs SS] " "]
TCL
)

# Reference: the mutant, with scan_out tied low as in the synthesized netlist
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top nwl "${lib_args[@]}" -o "$out/in/mutant.v" --findings "$out/in/findings.txt" \
  $rtl_files > "$out/ref.log" 2>&1

cp "$netlist" "$out/in/net.v"
cp -r "$stages" "$out/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/mutant.v', 'in/mutant.v.boxes']"
  echo "  - ['in/net.v', 'in/mutant.v.boxes']"
  echo "verilog_design1_top: nwl"
  echo "verilog_design2_top: nwl"
  echo "liberty_files:"
  for lib in $libs; do
    echo "  - '$lib'"
  done
  echo "coarse_cells: true"
  # Out-of-range table reads are x in the RTL and any value in the netlist
  echo "golden_x: dont_care"
  echo "mode: reset"
  echo "reset: {rst_n: 0, ring_rst_n: 0}"
  echo "reset_cycles: 8"
  echo "clock: [clk, ring_clk]"
  # Two clocks: glitches and crossings are left to the sign-off crossing check
  echo "control_rule: off"
  # Functional mode: scan shift and the reset bypass held off
  echo "constants: {scan_en: 0, scan_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: ${NWL_MUTANT_BUDGET:-1800}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$out/job.yaml"

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -E "Verdict" run.log | tail -1
exit $status
