#!/bin/bash
# Loop latency of the timing loop, measured by the front end's unit testbench.
#
#   scripts/loop_latency.sh [--edit SED_FILE]
#
# The latency run counts, for a changed sample, the cycles from its entry to
# the first phase correction that it causes. The older sample of the
# interpolated pair entered two cycles before, so the figure adds two. The
# run at the integrator's limit counts every symbol from its older sample to
# its phase update, at RATIO 1.10 with the integrator saturated. The limit of
# 11 cycles is the specification's. --edit applies a sed script to a copy of
# the RTL, for the bad case.
set -u
cd "$(dirname "$0")/.."

LIMIT=11
INTERPOLATOR_DELAY=2

edit=
while [ $# -gt 0 ]; do
  case "$1" in
    --edit) edit=$2; shift 2 ;;
    *) echo "loop_latency: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "loop_latency: FAIL ($*)"
  exit 1
}

command -v verilator > /dev/null || fail "verilator not found"
build=build/checks_sim/loop_latency
rm -rf "$build/rtl" "$build/run.log"
mkdir -p "$build/rtl"

units="rdc_pkg rdc_clock_gate rdc_frontend_scale rdc_interp rdc_fir rdc_gain_slicer rdc_timing_loop rdc_frontend"
sources=
for unit in $units; do
  if [ -n "$edit" ]; then
    sed -f "$edit" rtl/$unit.sv > "$build/rtl/$unit.sv" || fail "cannot apply $edit"
    sources="$sources $build/rtl/$unit.sv"
  else
    sources="$sources rtl/$unit.sv"
  fi
done

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module frontend_tb \
  -Mdir "$build/obj" -o frontend_tb tb/cells/kit_cells.sv $sources tb/unit/frontend_tb.sv \
  > "$build/build.log" 2>&1 || fail "the testbench does not build, see $build/build.log"

# RUN
timeout 120 "$build/obj/frontend_tb" +test=latency > "$build/run.log" 2>&1
status=$?
grep -E '^(phase step|sample at)' "$build/run.log"
counts=$(sed -nE 's/^sample at the input to its first phase correction: ([-0-9 ]+) cycles$/\1/p' "$build/run.log")
[ -n "$counts" ] || fail "no latency in $build/run.log"

# A count of -1 is a probe whose change never reached the phase.
worst=-1
best=1000
for count in $counts; do
  [ "$count" -ge 0 ] || fail "a changed sample never reached the phase"
  [ "$count" -gt "$worst" ] && worst=$count
  [ "$count" -lt "$best" ] && best=$count
done
echo "FIGURE loop_latency_full_rate_cycles $((best + INTERPOLATOR_DELAY))"
echo "FIGURE loop_latency_cycles $((worst + INTERPOLATOR_DELAY))"

[ $((worst + INTERPOLATOR_DELAY)) -le $LIMIT ] || fail "$((worst + INTERPOLATOR_DELAY)) cycles, limit $LIMIT"
[ $status -eq 0 ] || fail "the testbench failed, see $build/run.log"

# RUN AT THE INTEGRATOR'S LIMIT
timeout 120 "$build/obj/frontend_tb" +test=latency_limit > "$build/limit.log" 2>&1
status=$?
grep -E '^latency at' "$build/limit.log"
limit_worst=$(sed -nE "s/^latency at the integrator's limit: .*, worst ([0-9]+)$/\1/p" "$build/limit.log")
[ -n "$limit_worst" ] || fail "no latency in $build/limit.log"
echo "FIGURE loop_latency_limit_cycles $limit_worst"

[ "$limit_worst" -le $LIMIT ] || fail "$limit_worst cycles at the integrator's limit, limit $LIMIT"
[ $status -eq 0 ] || fail "the run at the integrator's limit failed, see $build/limit.log"
echo "loop_latency: PASS"
