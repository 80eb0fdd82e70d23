#!/bin/bash
# Four-state run of the top-level bench in Poppy: after both resets no
# control output (reg_ack, m_axis_tvalid, scan_out) may be X or Z.
#
#   tools/xcheck.sh [RTL_FOLDER]
#   tools/xcheck.sh --netlist [--top-netlist FILE] [--edit SED_FILE]
#
# RTL_FOLDER defaults to rtl/. --netlist runs the bench on the top's last
# layout netlist, or on FILE, with the partition's final netlist in its four
# places and the kit's cell and SRAM models. --edit applies a sed script to a
# copy of the top's netlist, for the bad case. Exits 0 only when the run prints
# BENCH PASS.
set -u
cd "$(dirname "$0")/.."

rtl=rtl
netlist=0
top_netlist=
edit=
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=1; shift ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --edit) edit=$2; shift 2 ;;
    -*) echo "xcheck: unknown option $1" >&2; exit 2 ;;
    *) rtl=$1; shift ;;
  esac
done
if { [ -n "$edit" ] || [ -n "$top_netlist" ]; } && [ $netlist -eq 0 ]; then
  echo "xcheck: --edit and --top-netlist need --netlist" >&2
  exit 2
fi

fail() {
  echo "xcheck: FAIL ($*)"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
if [ $netlist -eq 1 ]; then
  build=build/checks_sim/netlist_xcheck
else
  build=build/tb/xcheck
fi
mkdir -p "$build"
rm -f "$build/run.log"

if [ $netlist -eq 1 ]; then
  pair_netlist=build/flow/rdc_pair/results/ihp-sg13g2/rdc_pair/base/6_final.v
  [ -f "$pair_netlist" ] || fail "no final netlist of the partition"
  if [ -z "$top_netlist" ]; then
    top_netlist=$(tools/last_netlist.sh annecy_rdc "$build") || fail "no netlist of the top"
  fi
  [ -f "$top_netlist" ] || fail "no netlist $top_netlist"
  if [ -n "$edit" ]; then
    sed -f "$edit" "$top_netlist" > "$build/edited.v" || fail "cannot apply $edit"
    cmp -s "$top_netlist" "$build/edited.v" && fail "$edit changes nothing"
    top_netlist=$build/edited.v
  fi
fi

# Packages first, as the other builds take them
{
  if [ $netlist -eq 1 ]; then
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  else
    # A copy without assertions, because the simulator finds no clock for the
    # $past in their disable conditions even with --no-assert
    rtl_files=$(ls "$rtl"/rdc_pkg.sv; ls "$rtl"/*_pkg.sv | grep -v '/rdc_pkg.sv$'; ls "$rtl"/*.sv | grep -v '_pkg.sv$')
    tools/strip_assertions.py "$build/rtl" $rtl_files
    echo tb/cells/kit_cells.sv
  fi
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$sram/$macro.v"
  done
  if [ $netlist -eq 1 ]; then
    echo "$pair_netlist"
    echo "$top_netlist"
  fi
  echo tb/annecy_rdc_tb.sv
} > "$build/files.f"

# The design's assertions see unknown values before the first reset edge and
# would end the run there, so they are left out; the bench's other runs keep them.
if [ $netlist -eq 1 ]; then
  timeout 3600 poppy sim -nospecify -DFUNCTIONAL --no-assert --threads 1 -f "$build/files.f" --top annecy_rdc_tb \
    --seed 1 +test=xcheck > "$build/run.log" 2>&1
else
  timeout 600 poppy sim -DFUNCTIONAL --no-assert -f "$build/files.f" --top annecy_rdc_tb --seed 1 +test=xcheck \
    > "$build/run.log" 2>&1
fi
status=$?
grep -E "^(ERROR|BENCH)" "$build/run.log" | head -20
[ $netlist -eq 1 ] && echo "netlists $top_netlist and $pair_netlist"
if [ $status -ne 0 ] || [ "$(grep -E '^BENCH (PASS|FAIL)' "$build/run.log" | tail -1)" != "BENCH PASS" ]; then
  fail "exit $status, see $build/run.log"
fi
echo "xcheck: PASS"
