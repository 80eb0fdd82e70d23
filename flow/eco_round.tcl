# ECO ROUNDS
# Procedures of a repair round on a routed database, shared by the timing
# ECO (flow/eco.tcl) and its hold round in the signed-off modes
# (flow/eco_hold_modes.tcl).
proc eco_report {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_capacitance -max_slew -violators
}

proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

# REPAIR OF A ROUND
# The flow's constraints, for setup and hold. A flow variant whose hold is
# repaired in a round of its own (ECO_SETUP_ONLY) repairs setup alone here.
proc eco_repair {round} {
  repair_design -cap_margin 20 -slew_margin 10
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning
  if {![info exists ::env(ECO_SETUP_ONLY)] || !$::env(ECO_SETUP_ONLY)} {
    repair_timing -hold -hold_margin 0.05
  }
}

# ROUND
# Cells keep their places unless the repair adds or resizes them, and only
# the nets whose pins change or move are routed again. Returns the count of
# touched nets.
proc eco_round {round} {
  global block route_args

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getPlacementStatus]]
  }
  set wired {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wired [$net getName] [net_pins $net]
    }
  }

  # REPAIR
  # New wires are estimated, and read about a sixth heavier once extracted.
  remove_fillers
  global_route -start_incremental
  eco_repair $round

  # PLACEMENT
  # Unchanged cells are locked while the new and resized ones are legalized.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      lassign [dict get $placed $name] master location status
      if {[$inst getMaster] eq $master && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  detailed_placement
  set moved {}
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
  # Old wires go on every net that touches a new, resized or moved cell or
  # has other pins now.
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
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO round $round: [llength $moved] cells placed anew, [dict size $touched] nets touched, $destroyed wires removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$round.rpt
  detailed_route {*}$route_args

  # The partition's abstract gives its inputs' gate area, but sign-off,
  # which reads the partition's own layout, counted one rerouted net into a
  # partition at 226 where the router saw it under 200. Antennas are
  # repaired with a margin for that.
  if {[repair_antennas -ratio_margin 20]} {
    detailed_route {*}$route_args
  }
  if {[file size $::env(REPORTS_DIR)/eco_drc.rpt] > 0} {
    utl::error FLW 950 "the router left violations in $::env(REPORTS_DIR)/eco_drc.rpt"
  }
  return [dict size $touched]
}

# The timer takes extracted wires only from a SPEF file.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_extracted.spef
  read_spef $::env(RESULTS_DIR)/6_eco_extracted.spef
}
