#!/bin/bash
# Prints the path of a level's last layout netlist: the last ECO's or the final
# stage's own, or one written into FOLDER from the furthest stage whose
# database is newer than the one before it.
#
#   tools/last_netlist.sh LEVEL FOLDER
set -u
cd "$(dirname "$0")/.."

level=$1
folder=$2
results=$(readlink -f build/flow/$level/results/ihp-sg13g2/$level/base)

# Release 1.2's top starts from the base placement in the variant modes,
# which then holds the later stages.
if [ "$level" = annecy_rdc ] && [ -f "$(dirname "$results")/modes/4_cts.odb" ]; then
  results=$(dirname "$results")/modes
fi

stage=
previous=
for candidate in 3_place 4_cts 5_1_grt 5_route 6_final; do
  if [ -f "$results/$candidate.odb" ] && { [ -z "$previous" ] || [ ! "$results/$previous.odb" -nt "$results/$candidate.odb" ]; }; then
    stage=$candidate
    previous=$candidate
  else
    break
  fi
done
if [ -z "$stage" ]; then
  echo "$level has no placed stage" >&2
  exit 1
fi

# An ECO variant's final netlist counts where it is newer than the layout it
# started from: on the top, eco then scan_out, or modes_eco then
# modes_scan_out for release 1.2.
prefix=
[ "$(basename "$results")" = modes ] && prefix=modes_
eco=$(dirname "$results")/${prefix}eco
scan_out=$(dirname "$results")/${prefix}scan_out
if [ "$stage" = 6_final ] && [ -f "$eco/6_final.v" ] && [ "$eco/6_final.v" -nt "$results/6_final.odb" ]; then
  if [ "$level" = annecy_rdc ] && [ -f "$scan_out/6_final.v" ] && [ "$scan_out/6_final.v" -nt "$eco/6_final.v" ]; then
    echo "$level: netlist of the ${prefix}scan_out ECO" >&2
    echo "$scan_out/6_final.v"
    exit 0
  fi
  echo "$level: netlist of the ${prefix}eco ECO" >&2
  echo "$eco/6_final.v"
  exit 0
fi

echo "$level: netlist of stage $stage" >&2
if [ "$stage" = 6_final ] && [ -f "$results/6_final.v" ]; then
  echo "$results/6_final.v"
  exit 0
fi

mkdir -p "$folder"
folder=$(readlink -f "$folder")
echo "read_db $results/$stage.odb" > "$folder/write_netlist.tcl"
echo "write_verilog $folder/$stage.v" >> "$folder/write_netlist.tcl"
if ! laypnr -exit "$folder/write_netlist.tcl" > "$folder/write_netlist.log" 2>&1; then
  echo "no netlist from $stage.odb, see $folder/write_netlist.log" >&2
  exit 1
fi
echo "$folder/$stage.v"
