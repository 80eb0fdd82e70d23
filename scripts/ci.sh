#!/bin/bash
# The project's test command: bench, mutants and lock at both levels, then the
# layout flow at full size with its own checks. Each step's outcome is
# counted, and the last line gives the totals.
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
  signoff run "$@" -j 8 --out "$out" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  local verdict
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log" | tail -1)
  [ $status -eq 0 ] && [[ "$verdict" =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

step "top bench and mutants" signoff_step build/ci/annecy_rdc_bench \
  signoff/annecy_rdc.toml --only lock,design,bench,mutants
step "partition bench" signoff_step build/ci/rdc_pair_bench \
  signoff/rdc_pair.toml --only lock,design,bench
step "layout flow and its checks" make --no-print-directory ci-flow
step "netlist simulations and loop latency" make --no-print-directory sim-checks
step "equivalence of the last netlist" make --no-print-directory equivalence

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
