# The routed database with sign-off's extracted wires at both corners. The
# flow's own estimates read the long crossings of the top about 0.4 ns and
# 30% of capacitance short, so the last misses are repaired here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# PARASITICS
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_propagated_clock [all_clocks]

proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_capacitance -max_slew -violators
}
report_parasitic_annotation
eco_report before

# STATE BEFORE
# Cells keep their places unless the repair adds or resizes them, and only
# the nets whose pins change or move are routed again.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}
set wired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set wired [$net getName] [net_pins $net]
}

# REPAIR
remove_fillers
global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# PLACEMENT
# Unchanged cells are locked while the new and resized ones are legalized.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master location status
  if {[$inst getMaster] eq $master && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    lappend moved $name
    continue
  }
  lassign [dict get $placed $name] master location status
  if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
  if {[$inst getMaster] ne $master || [$inst getLocation] ne $location} {
    lappend moved $name
  }
}
check_placement -verbose

# ROUTING
# Old wires go on every net that touches a new, resized or moved cell or has
# other pins now.
set touched {}
foreach name $moved {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wired $name] || [dict get $wired $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# ANTENNA DIODES
# The partition's abstract has no gate area, so a net into a partition's
# input that is routed again can break the antenna rule unseen. Each such net
# gets a diode beside the pin, placed among locked neighbours.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach pin [$net getITerms] {
    set master [[$pin getInst] getMaster]
    if {[$master isBlock] && [$pin isInputSignal] && ![string match RM_IHPSG13_* [$master getName]]} {
      set box [$pin getBBox]
      set diode [odb::dbInst_create $block $diode_master "eco_antenna_diode_[llength $diodes]"]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      lappend diodes $diode
    }
  }
}
if {[llength $diodes]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO [llength $moved] cells placed anew, [llength $diodes] diodes at partition inputs, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
detailed_route {*}$route_args
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {[file size $::env(REPORTS_DIR)/eco_drc.rpt] > 0} {
  utl::error FLW 950 "the router left violations in $::env(REPORTS_DIR)/eco_drc.rpt"
}

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
estimate_parasitics -global_routing
eco_report "after, on estimated wires"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
