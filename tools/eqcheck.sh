#!/bin/bash
# Equivalence of a level's last layout netlist with its RTL, scan held off.
#
#   tools/eqcheck.sh LEVEL [--netlist FILE] [--threads N] [--edit SED_FILE] [--test-mode-free]
#
# LEVEL is rdc_pair or annecy_rdc. The top is compared with its partitions as
# black boxes and test_mode held at 0 as well. --edit applies a sed script to
# a copy of the RTL, for the bad case. Exits 0 only when eqcheck proves the two
# equal.
set -u
cd "$(dirname "$0")/.."
root=$PWD

level=${1:-}
shift || true
edit=
netlist=
threads=2
test_mode_free=0
budget=3000
while [ $# -gt 0 ]; do
  case "$1" in
    --edit) edit=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --test-mode-free) test_mode_free=1; shift ;;
    *) echo "eqcheck: unknown option $1" >&2; exit 2 ;;
  esac
done

# The partition's scan_out is driven by the chains alone, so it leaves the
# reference and becomes a plain wire in a copy of the netlist. The top's is
# gated by test_mode in the netlist and 0 in the RTL, so with test_mode held at
# 0 it stays in the comparison.
case "$level" in
  rdc_pair)
    design=designs/rdc_pair.json; boxes=; clocks=clk; control_rule=on
    constants="scan_en: 0"; removed_port=scan_out ;;
  annecy_rdc)
    design=design.json; boxes=rdc_pair; clocks="clk_sample clk_reg scan_clk"; control_rule=off
    constants="scan_en: 0, test_mode: 0"; removed_port= ;;
  *) echo "usage: tools/eqcheck.sh rdc_pair|annecy_rdc [--netlist FILE] [--threads N] [--edit SED_FILE] [--test-mode-free]" >&2; exit 2 ;;
esac

# --test-mode-free gives the top the partition's form of the proof, with
# test_mode free and scan_out removed, so that the RTL's test-mode logic (the
# clock muxes, the reset bypasses and the partitions' test_mode pins) is
# compared too.
name=$level
if [ $test_mode_free -eq 1 ]; then
  [ "$level" = annecy_rdc ] || { echo "eqcheck: --test-mode-free is for annecy_rdc" >&2; exit 2; }
  constants="scan_en: 0"; removed_port=scan_out; name=${level}_test_mode_free
fi

fail() {
  echo "eqcheck $name: FAIL ($*)"
  exit 1
}

for command in eqcheck gatesyn python3; do
  command -v $command > /dev/null || fail "$command not found"
done

# The tool refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
mkdir -p build/checks_sim
work=$(readlink -f build/checks_sim)/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"

[ -n "$netlist" ] || netlist=$(tools/last_netlist.sh $level "$work") || fail "no netlist of $level"
[ -f "$netlist" ] || fail "no netlist $netlist"

if [ -z "$removed_port" ]; then
  cp "$netlist" "$work/in/net.v" || fail "cannot copy $netlist"
else
  python3 - "$netlist" "$work/in/net.v" $removed_port <<'EOF' || fail "$removed_port not found in $netlist"
import re
import sys
source, target, port = sys.argv[1:]
text = open(source).read()
end = text.index(');')
header = text[:end]
header, count = re.subn(r'\b%s\s*,\s*|,\s*%s\s*$' % (port, port), '', header, count=1)
text, declared = re.subn(r'^(\s*)output(\s+\[\d+:\d+\])?\s+%s;' % port, r'\1wire\2 %s;' % port,
                         header + text[end:], count=1, flags=re.M)
if count != 1 or declared != 1:
    sys.exit(1)
open(target, 'w').write(text)
EOF
fi

# REFERENCE
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design)
sources=
mkdir -p "$work/rtl"
for file in $files; do
  if [ -n "$edit" ]; then
    sed -f "$edit" $file > "$work/rtl/$(basename $file)" || fail "cannot apply $edit"
    sources="$sources $work/rtl/$(basename $file)"
  else
    sources="$sources $root/$file"
  fi
done
cell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
libs=$cell_lib
for macro in $(grep -oE '^\s*RM_IHPSG13_\w+' "$work/in/net.v" | sort -u); do
  libs="$libs $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done
ref_options=
[ -n "$removed_port" ] && ref_options="--remove-port $removed_port"
for lib in $libs; do
  ref_options="$ref_options --lib $lib"
done
for box in $boxes; do
  ref_options="$ref_options --blackbox $box"
done
(cd "$work" && gatesyn ref --top $level $ref_options \
  --findings in/findings.txt -o in/ref.v $sources > ref.log 2>&1) || fail "no reference, see $work/ref.log"

# JOB
# A clock bus is listed bit by bit, with its width from the netlist.
clock_list=
for clock in $clocks; do
  width=$(sed -nE "s/^\s*input \[([0-9]+):0\] $clock;/\1/p" "$work/in/net.v")
  if [ -z "$width" ]; then
    clock_list="$clock_list, '$clock'"
  else
    for bit in $(seq 0 $width); do
      clock_list="$clock_list, '$clock[$bit]'"
    done
  fi
done
liberty_list=$(for lib in $libs; do printf ", '%s'" "$lib"; done)
sed -e "s|@TOP@|$level|" -e "s|@LIBERTY@|${liberty_list#, }|" -e "s|@CLOCKS@|${clock_list#, }|" \
    -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@CONSTANTS@|$constants|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    tools/eqcheck.job > "$work/job.yaml"

# PROOF
start=$(date +%s)
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
grep -E "Verdict" "$work/run.log" | tail -1 | sed 's/^.*\] //' | cut -c1-300
echo "FIGURE eqcheck_${name}_seconds $seconds"
[ $status -eq 0 ] || fail "exit $status after $seconds s, see $work/run.log"
echo "eqcheck $name: PASS"
