#!/usr/bin/env bash
# =============================================================================
# ci.sh: the checks of continuous integration
# =============================================================================
# Two groups run side by side: the function checks and the flow through
# placement. Each step's log is kept in build/ci; the last line counts them.
set -uo pipefail

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s): see $logs/$name.log" | tee "$logs/$name.result"
    tail -20 "$logs/$name.log"
  fi
}

function_group() {
  step model-tables python3 model/tables.py --check
  step model-checks python3 model/test_model.py
  step peak-list-bench make peak-list-bench
  step signoff-function signoff run signoff/nwl.toml --only lock,design,bench,coverage,mutants \
    -j 4 --out build/signoff/ci-function
  step eco-function eco_function
  step grade-function grade_function
}

# The ECO revision's patched RTL and benches, with the directed window case
eco_function() {
  make eco-design && make eco-window-rtl && signoff run signoff/nwl_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci-eco-function
}

# The speed grade's design description and bench
grade_function() {
  make grade-design && signoff run signoff/nwl_1100.toml --only lock,design,bench -j 4 --out build/signoff/ci-grade-function
}

flow_group() {
  step flow-placement make ci-flow
  step equivalence make equiv-place
  step signoff-early signoff run signoff/nwl.toml --early build/place/10_place.def \
    --out build/signoff/ci-early
  step grade-placement make GRADE=1100 ci-flow
  step grade-early grade_early
}

grade_early() {
  make grade-design && signoff run signoff/nwl_1100.toml --early build/grade_1100/place/10_place.def \
    --out build/signoff/ci-grade-early
}

function_group &
flow_group &
wait

passed=$(grep -l '^PASS' "$logs"/*.result 2>/dev/null | wc -l)
failed=$(grep -l '^FAIL' "$logs"/*.result 2>/dev/null | wc -l)
expected=11
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
