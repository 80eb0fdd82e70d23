#!/bin/sh
# Builds the detector's unit bench and runs every vector set; exits non-zero on any failure.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/detector/unit}
cd "$root"
mkdir -p "$(dirname "$build")"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module detector_tb \
  -Mdir "$build" -o detector_tb \
  rtl/rdc_pkg.sv rtl/rdc_detector_pkg.sv tb/cells/kit_cells.sv rtl/rdc_clock_gate.sv \
  rtl/rdc_branch_metric.sv rtl/rdc_acs.sv rtl/rdc_survivor.sv rtl/rdc_tap_update.sv \
  rtl/rdc_predictor.sv rtl/rdc_detector.sv tb/unit/detector_tb.sv > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
status=0
for test in basic sparse freeze_load resets extremes long_runs close_metrics; do
  if ! timeout 60 "$build/detector_tb" +test=$test; then
    status=1
  fi
done
exit $status
