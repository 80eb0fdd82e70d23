#!/bin/bash
set -u
cd "$(dirname "$0")/.."

usage="usage: tools/ir_shift_sim.sh rdc_pair|annecy_rdc --out FOLDER [--netlist FILE] [--pair-netlist FILE] [--cycles N] [--start CYCLE] [--seed N]"
level=${1:-}
shift || true
out=
results=build/flow/$level/results/ihp-sg13g2/$level/base
netlist=$results/6_final.v
pair_netlist=build/flow/rdc_pair/results/ihp-sg13g2/rdc_pair/base/6_final.v
cycles=300
start=
seed=1
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --pair-netlist) pair_netlist=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    --start) start=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
case "$level" in
  rdc_pair|annecy_rdc) ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
[ -n "$out" ] || { echo "$usage" >&2; exit 2; }

fail() {
  echo "ir_shift_sim $level: FAIL ($*)"
  exit 1
}

command -v poppy > /dev/null || fail "poppy not found"
[ -f "$netlist" ] || fail "no netlist $netlist"
[ "$level" = rdc_pair ] || [ -f "$pair_netlist" ] || fail "no partition netlist $pair_netlist"
mkdir -p "$out"
out=$(readlink -f "$out")
rm -f "$out/shift.vcd" "$out/window.json" "$out/run.log"

# WINDOW
# The scan shift bench drives random bits into every chain from cycle
# 2 * MAX_LENGTH + 1 for PATTERN cycles. The dump starts once the longest
# chain is full of them. Chains are within 10% of each other, so none is
# longer than 1.1 times the mean.
bench=tb/scan_shift_tb.sv
max_length=$(sed -nE 's/^\s*localparam\s+int\s+MAX_LENGTH\s*=\s*([0-9]+);.*/\1/p' $bench)
pattern=$(sed -nE 's/^\s*localparam\s+int\s+PATTERN\s*=\s*([0-9]+);.*/\1/p' $bench)
period=$(sed -nE 's/^\s*localparam\s+real\s+PERIOD\s*=\s*([0-9.]+);.*/\1/p' $bench)
[ -n "$max_length" ] && [ -n "$pattern" ] && [ -n "$period" ] || fail "no MAX_LENGTH, PATTERN or PERIOD in $bench"

scan_flops() {
  grep -cE '^\s*sg13g2_sdf' "$1"
}
flops=$(scan_flops "$netlist")
if [ "$level" = annecy_rdc ]; then
  flops=$((flops + 4 * $(scan_flops "$pair_netlist")))
fi
chains=$(sed -nE "/^module $level\b/,/^endmodule/s/^\s*input\s*\[([0-9]+):0\]\s*scan_in;.*/\1/p" "$netlist" | head -1)
[ -n "$chains" ] || fail "no scan_in port in $netlist"
chains=$((chains + 1))
[ "$flops" -gt 0 ] || fail "no scan flop in $netlist"

fill_start=$((2 * max_length + 1))
fill_end=$((2 * max_length + pattern))
longest=$(((11 * flops + 10 * chains - 1) / (10 * chains)))
[ -n "$start" ] || start=$((fill_start + longest + 20))
end=$((start + cycles))
if [ "$start" -lt $((fill_start + longest)) ] || [ "$end" -gt "$fill_end" ]; then
  echo "ir_shift_sim $level: note: cycles $start to $end lie outside the random fill, $((fill_start + longest)) to $fill_end"
fi

case "$level" in
  rdc_pair) scope=scan_shift_tb.g_pair.dut; clocks="clk" ;;
  annecy_rdc) scope=scan_shift_tb.g_top.dut; clocks="scan_clk[0] scan_clk[1] scan_clk[2] scan_clk[3] scan_clk[4]" ;;
esac
begin_ns=$(awk -v c=$start -v p=$period 'BEGIN { printf "%.3f", c * p }')
length_ns=$(awk -v c=$cycles -v p=$period 'BEGIN { printf "%.3f", c * p }')

# Level 2 takes the level's nets and the pins of its own cells, which the
# power analysis reads, and leaves out the cells inside a partition.
cat > "$out/window.sv" <<EOF
\`timescale 1ns / 1ps
module ir_shift_window;
  initial begin
    #($begin_ns);
    \$dumpfile("$out/shift.vcd");
    \$dumpvars(2, $scope);
    #($length_ns);
    \$finish;
  end
endmodule
EOF

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo rtl/rdc_pkg.sv
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  others=
  [ "$level" = annecy_rdc ] && others=$pair_netlist
  for macro in $(grep -ohE '^\s*RM_IHPSG13_\w+' "$netlist" $others | sort -u); do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  [ "$level" = annecy_rdc ] && echo "$pair_netlist"
  echo "$netlist"
  echo "$bench"
  echo "$out/window.sv"
} > "$out/files.f"

# The kit's cell models run without their specify blocks, as in the scan
# shift check, so glitches are not counted.
begin=$(date +%s)
timeout 1800 poppy sim -nospecify -DFUNCTIONAL --threads 2 -f "$out/files.f" \
  --top scan_shift_tb --top ir_shift_window -G LEVEL="\"$level\"" --seed $seed +seed=$seed \
  > "$out/run.log" 2>&1
status=$?
took=$(($(date +%s) - begin))
[ $status -eq 0 ] || fail "exit $status, see $out/run.log"
[ -s "$out/shift.vcd" ] || fail "no dump, see $out/run.log"

scope_path=$(echo "$scope" | tr . /)
begin_ps=$(awk -v c=$start -v p=$period 'BEGIN { printf "%d", c * p * 1000 }')
end_ps=$(awk -v c=$end -v p=$period 'BEGIN { printf "%d", c * p * 1000 }')
clock_list=$(for clock in $clocks; do printf '"%s", ' "$clock"; done)
cat > "$out/window.json" <<EOF
{
  "level": "$level",
  "netlist": "$(readlink -f "$netlist")",
  "vcd": "$out/shift.vcd",
  "scope": "$scope_path",
  "period_ns": $period,
  "clocks": [${clock_list%, }],
  "scan_flops": $flops,
  "chains": $chains,
  "fill_cycles": [$((fill_start + longest)), $fill_end],
  "cycles": [$start, $end],
  "begin_ps": $begin_ps,
  "end_ps": $end_ps,
  "seed": $seed,
  "simulation_s": $took
}
EOF
echo "ir_shift_sim $level: shift cycles $start to $end dumped, $flops scan flops on $chains chains, $took s"
