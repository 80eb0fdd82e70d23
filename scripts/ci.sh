#!/bin/bash
# The project's test command: lock, bench, coverage and mutants at both
# levels, then the layout flow at full size with its own checks. Each step's
# outcome is counted, and the last line gives the totals.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name="$1"
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "--- $name passed in $((SECONDS - start)) s"
    passed=$((passed + 1))
  else
    echo "--- $name FAILED in $((SECONDS - start)) s"
    failed=$((failed + 1))
  fi
}

# A sign-off run passes on SIGNOFF PASS, OPEN or PARTIAL, and fails on
# anything else, including a run that printed no verdict.
signoff_step() {
  local out="$1"
  shift
  local log="$out.log"
  mkdir -p "$(dirname "$out")"
  local start=$SECONDS
  signoff run "$@" -j "$SIGNOFF_CORES" --out "$out" > "$log" 2>&1
  local status=$?
  echo "took $((SECONDS - start)) s"
  tail -40 "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [ $status -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# A step started in the background is counted when it ends, with its output.
finish() {
  local pid="$1"
  local output="$2"
  wait "$pid"
  local status=$?
  cat "$output"
  return $status
}

# FUNCTION
# The two levels' function checks run side by side at 7 cores each, because
# the partition's mutants are the longest step of CI. In the last whole
# sign-off runs at 8 cores its bench, coverage and mutants took 192 s, 780 s
# and 2,168 s, and the top's 300 s, 405 s and 1,498 s. In turn they would
# take about 90 minutes before the flow starts. Side by side the partition's
# 52 minutes set the pace, so CI stays near an hour when the flow reuses its
# stages.
SIGNOFF_CORES=7
mkdir -p build/ci
signoff_step build/ci/annecy_rdc_function signoff/annecy_rdc.toml \
  --only lock,design,bench,coverage,mutants > build/ci/annecy_rdc_function.out 2>&1 &
top_function=$!
signoff_step build/ci/rdc_pair_function signoff/rdc_pair.toml \
  --only lock,design,bench,coverage,mutants > build/ci/rdc_pair_function.out 2>&1 &
pair_function=$!
step "top bench, coverage and mutants" finish $top_function build/ci/annecy_rdc_function.out
step "partition bench, coverage and mutants" finish $pair_function build/ci/rdc_pair_function.out

# LAYOUT AND NETLISTS
# Equivalence has a step of its own, so the simulations are named one by one
# instead of sim-checks, which would prove it a second time.
step "layout flow and its checks" make --no-print-directory ci-flow
step "netlist simulations, loop latency and unit benches" make -k --no-print-directory loop-latency scan-shift netlist-bist unit-benches
step "equivalence of the last netlist" make --no-print-directory equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
