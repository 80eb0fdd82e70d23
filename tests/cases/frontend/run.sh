#!/bin/sh
# Builds the front end's unit bench and runs every vector set; exits non-zero on any failure.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/front/unit}
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module frontend_tb \
  -Mdir "$build" -o frontend_tb \
  rtl/rdc_pkg.sv tb/cells/kit_cells.sv rtl/rdc_clock_gate.sv rtl/rdc_frontend_scale.sv \
  rtl/rdc_interp.sv rtl/rdc_fir.sv rtl/rdc_gain_slicer.sv rtl/rdc_timing_loop.sv \
  rtl/rdc_frontend.sv tb/unit/frontend_tb.sv > "$build.log" 2>&1 || { cat "$build.log"; exit 1; }
status=0
for test in lock half_rate freeze load latency latency_limit impulses; do
  if ! timeout 60 "$build/frontend_tb" +test=$test; then
    status=1
  fi
done
exit $status
