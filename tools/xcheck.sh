#!/usr/bin/env bash
#------------------------------------------------------------------------------
# xcheck.sh : four-state reset run of the RTL or a netlist
#------------------------------------------------------------------------------
# Usage: tools/xcheck.sh rtl OUT_DIR
#        tools/xcheck.sh netlist OUT_DIR NETLIST MODELS_FILE
# Registers start unknown in poppy's four-state run. The netlist runs with
# cell models listed one a line in MODELS_FILE and no specify blocks.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
mode=$1
out=$2
mkdir -p "$out"
files=$out/files.f

case $mode in
  rtl)
    python3 -c "import json; print('\n'.join('$root/' + f for f in json.load(open('$root/designs/nwl.json'))['files']))" > "$files"
    ls "$root"/rtl/macros/*.v >> "$files"
    ls "$root"/tb/cells/*.v >> "$files"
    ;;
  netlist)
    realpath "$3" > "$files"
    cat "$4" >> "$files"
    ;;
  *)
    echo "xcheck: mode is rtl or netlist, not '$mode'"
    exit 2
    ;;
esac
echo "$root/tb/nwl_xcheck_tb.sv" >> "$files"

start=$(date +%s)
status=0
poppy sim -f "$files" --top nwl_xcheck_tb --seed 1 -nospecify --threads 4 > "$out/xcheck.log" 2>&1 || status=$?
grep -E "^(pass|FAIL) |^      [^ ]|passed, .* failed" "$out/xcheck.log" || true
echo "xcheck $mode: exit $status, $(( $(date +%s) - start )) s"
echo "FIGURE xcheck_${mode}_unknown_outputs $(grep -cE '^FAIL ' "$out/xcheck.log" || true)"

# A run that printed no closing line has not checked anything
if ! grep -qE "^[0-9]+ passed, 0 failed$" "$out/xcheck.log"; then
  [ $status -ne 0 ] || status=1
  grep -iE "error" "$out/xcheck.log" | head -10 || true
fi
exit $status
