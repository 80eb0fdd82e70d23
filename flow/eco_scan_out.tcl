# Release 1.0's routed top with a gate and a port buffer between each scan
# output's driver and its pin, so that outside the test modes every scan_out
# bit is a known 0 from reset on.
# Only the new cells are placed, and only the nets whose pins change are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  foreach pin [$net getBTerms] {
    lappend pins "PIN/[$pin getName]"
  }
  return [lsort $pins]
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_pins {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      lappend pins $pin
    }
  }
  return $pins
}

# START
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set wired {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wired [$net getName] [net_pins $net]
  }
}

# SCAN OUTPUT DRIVERS
# Each scan_out port is driven by one single-input cell beside its pin (a
# port buffer or a hold delay), which stays in place and now drives the gate.
# The chains' long tail nets keep their wires.
set drivers {}
foreach port [lsort -dictionary [lmap term [$block getBTerms] {
    expr {[string match {scan_out\[*\]} [$term getName]] ? $term : [continue]}
  }]] {
  set name [$port getName]
  set driver NULL
  foreach pin [[$port getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL" || [llength [input_pins $driver]] != 1} {
    utl::error FLW 960 "$name is not driven by a single-input cell"
  }
  dict set drivers $name $driver
}
set ports [dict size $drivers]
if {$ports == 0} {
  utl::error FLW 961 "no scan_out port found"
}

set sum_x 0
set row_y {}
dict for {name driver} $drivers {
  lassign [$driver getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  lappend row_y $y
}
set centre_x [expr {$sum_x / $ports}]
set centre_y [lindex [lsort -integer $row_y] 0]
puts "ECO $ports scan outputs, drivers centred at ([micron $centre_x], [micron $centre_y]) um"

# TEST MODE TAP
# test_mode reaches the clock root and the partitions through a tree of
# buffers and inverters. The gates take it from new buffers among them, fed
# from the net of true polarity whose nearest pin lies closest to the scan
# outputs. A buffer placed at that pin instead made the router move a
# neighbour's wire.
set tap NULL
set tap_distance {}
set queue [list [list [[$block findBTerm test_mode] getNet] 1]]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net polarity
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {$polarity == 1} {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$tap_distance eq "" || $distance < $tap_distance} {
        set tap $net
        set tap_distance $distance
      }
    }
    if {![$pin isInputSignal]} {
      continue
    }
    if {[string match sg13g2_buf_* $master]} {
      lappend queue [list [[output_pin $inst] getNet] $polarity]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend queue [list [[output_pin $inst] getNet] [expr {1 - $polarity}]]
    }
  }
}
if {$tap eq "NULL"} {
  utl::error FLW 962 "no net of test_mode's tree found"
}
puts "ECO test_mode tapped on net [$tap getName], [micron $tap_distance] um from the scan outputs"

# NEW CELLS
# The global router follows every change from here on.
global_route -start_incremental

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]

# GATES
# A port must meet a buffer, so each gate drives its pin through a new one.
set added {}
set gates {}
dict for {name driver} $drivers {
  set bit [regsub {scan_out\[(\d+)\]} $name {\1}]
  set driver_output [output_pin $driver]
  set port_net [$driver_output getNet]
  set driven [odb::dbNet_create $block scan_out_driven_$bit]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
  lassign [$driver getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $driver_output disconnect
  $driver_output connect $driven
  [$gate findITerm A] connect $driven
  set gated [odb::dbNet_create $block scan_out_gated_$bit]
  [$gate findITerm X] connect $gated
  set port_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buf_$bit]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED
  [$port_buffer findITerm A] connect $gated
  [$port_buffer findITerm X] connect $port_net
  lappend gates [list $x $gate]
  lappend added $gate $port_buffer
}

# ENABLE BUFFERS
# The kit's fanout limit is 8, and test_mode is a constant in every mode, so
# no timing check would see an overload. The gates are taken from west to
# east in groups of at most seven, each with its own buffer at the group's
# centre, and the three buffers load the tapped net.
set per_buffer 7
set gates [lsort -integer -index 0 $gates]
set groups [expr {([llength $gates] + $per_buffer - 1) / $per_buffer}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $gates [expr {$group * $per_buffer}] [expr {($group + 1) * $per_buffer - 1}]]
  set sum_x 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
  }
  set enable_net [odb::dbNet_create $block scan_out_enable_$group]
  set enable [odb::dbInst_create $block $buffer_master scan_out_enable_buf_$group]
  $enable setLocation [expr {$sum_x / [llength $members]}] $centre_y
  $enable setPlacementStatus PLACED
  [$enable findITerm A] connect $tap
  [$enable findITerm X] connect $enable_net
  foreach member $members {
    [[lindex $member 1] findITerm B] connect $enable_net
  }
  lappend added $enable
}
puts "ECO [llength $added] cells added"

# ROOM
# The rows are full of fill. Fill cells within 40 um and three rows of each
# new cell are removed, the new cells are legalized with every other cell
# locked, and the gaps are filled again.
set window_x [expr {round(40.0 * $dbu)}]
set window_y [expr {round(12.0 * $dbu)}]
set fillers [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isFiller] ? $inst : [continue]}
}]
set removed 0
foreach inst $fillers {
  set box [$inst getBBox]
  foreach new $added {
    lassign [$new getLocation] x y
    if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x &&
        [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "ECO $removed fill cells removed"

foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [$inst getPlacementStatus] eq "LOCKED" &&
      [lindex [dict get $placed $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every start cell that is still there must stand where it stood.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] master location status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      puts "ECO moved: $name"
      incr moved
    }
  }
}
if {$moved > 0} {
  utl::error FLW 963 "$moved start cells moved or changed"
}
foreach new $added {
  lassign [$new getLocation] x y
  puts "ECO placed [$new getName] at ([micron $x], [micron $y]) um"
}

# ROUTING
# Old wires go on every net whose pins changed. The new nets have none.
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
    lappend touched $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "ECO [llength $touched] nets touched: [lsort -dictionary $touched]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_scan_out_congestion.rpt


set route_args [list -output_drc $::env(REPORTS_DIR)/eco_scan_out_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args

# The partition's abstract gives its inputs' gate area, but sign-off reads
# the partition's own layout, so antennas are repaired with a margin.
if {[repair_antennas -ratio_margin 20]} {
  detailed_route {*}$route_args
}
if {[file size $::env(REPORTS_DIR)/eco_scan_out_drc.rpt] > 0} {
  utl::error FLW 964 "the router left violations in $::env(REPORTS_DIR)/eco_scan_out_drc.rpt"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_scan_out_antennas.log

# FINISH
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

# TIMING
# Estimated here from the extracted wires of the kit's rules; sign-off
# extracts the final layout again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_extracted.spef
read_spef $::env(RESULTS_DIR)/6_eco_extracted.spef
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_capacitance -max_slew -violators
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
