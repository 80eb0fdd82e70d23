#!/bin/bash
# Memory BIST through the register port on the layout netlists, four-state.
#
#   tools/netlist_bist.sh [--top-rtl] [--sram-edit SED_FILE]
#
# The top's last layout netlist holds the partition's final netlist in its
# four places. --top-rtl puts the top's RTL around the partition's netlist
# instead, while the top is not laid out. --sram-edit applies a sed script to
# a copy of the kit's single-port SRAM model, for the bad case. Exits 0 only
# when the run prints BIST PASS.
set -u
cd "$(dirname "$0")/.."

top_rtl=0
sram_edit=
while [ $# -gt 0 ]; do
  case "$1" in
    --top-rtl) top_rtl=1; shift ;;
    --sram-edit) sram_edit=$2; shift 2 ;;
    *) echo "netlist_bist: unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "netlist_bist: FAIL ($*)"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
build=build/checks_sim/netlist_bist
mkdir -p "$build"
rm -f "$build/run.log"

pair_netlist=build/flow/rdc_pair/results/ihp-sg13g2/rdc_pair/base/6_final.v
[ -f "$pair_netlist" ] || fail "no final netlist of the partition"
if [ $top_rtl -eq 0 ]; then
  top_netlist=$(tools/last_netlist.sh annecy_rdc "$build") || fail "no netlist of the top"
fi

# Expected signatures from the reference model
python3 -c "
from model import rdc
for signature in rdc.bist_signatures():
    print(f'{signature:04x}')
" > "$build/signatures.hex" || fail "no signatures from the model"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
single_port=$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
if [ -n "$sram_edit" ]; then
  sed -f "$sram_edit" "$single_port" > "$build/single_port_core.v" || fail "cannot apply $sram_edit"
  single_port=$build/single_port_core.v
fi
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$single_port"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$pair_netlist"
  if [ $top_rtl -eq 1 ]; then
    # The top's RTL, all but the partition's own module
    rtl_files=$(python3 -c "import json; print('\\n'.join(json.load(open('design.json'))['files']))" | grep -vx rtl/rdc_pair.sv)
    tools/strip_assertions.py "$build/rtl" $rtl_files
  else
    echo "$top_netlist"
  fi
  echo tb/netlist_bist_tb.sv
} > "$build/files.f"

# The RTL's assertions are left out, as in the X check: they see the unknown
# values before the first reset.
timeout 5400 poppy sim -nospecify -DFUNCTIONAL --no-assert --threads 2 -f "$build/files.f" --top netlist_bist_tb --seed 1 \
  +signatures="$build/signatures.hex" > "$build/run.log" 2>&1
status=$?
grep -E '^(BIST|SRAM|FIGURE|ERROR)' "$build/run.log"
if [ $top_rtl -eq 1 ]; then
  echo "top RTL around the netlist $pair_netlist"
else
  echo "netlists $top_netlist and $pair_netlist"
fi
if [ $status -ne 0 ] || [ "$(grep -E '^BIST (PASS|FAIL)' "$build/run.log" | tail -1)" != "BIST PASS" ]; then
  fail "exit $status, see $build/run.log"
fi
echo "netlist_bist: PASS"
