# Loads the latest stage of a level and writes the counts that the flow's
# check holds against the open items, one "NAME VALUE" line each, with the
# objects behind a count on indented lines below it.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
set sdc [lindex [find_sdc_file $stage.odb] 1]
load_design $stage.odb [file tail $sdc]
set stage_number [string index $stage 0]

# PARASITICS
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} elseif {$stage_number >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}

set out [open $::env(CHECK_REPORT) w]
puts $out "stage $stage"

proc listed {out name objects} {
  puts $out "$name [llength $objects]"
  foreach object [lrange $objects 0 49] {
    puts $out "  $object"
  }
}

# A pin or port that check_setup names is still bounded where a path delay
# exception reaches it.
proc bounded {option pin} {
  with_output_to_variable text [list report_checks $option $pin -path_delay min_max -format end]
  return [expr {[string first "No paths found" $text] < 0 && [string trim $text] ne ""}]
}

proc named_by_check {option} {
  with_output_to_variable text [list check_setup -verbose $option]
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "  *" $line]} {
      lappend names [string trim $line]
    }
  }
  return $names
}

# CONSTRAINTS
set unconstrained {}
foreach name [named_by_check -unconstrained_endpoints] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq "" || ![bounded -to $pin]} {
    lappend unconstrained $name
  }
}
listed $out unconstrained_endpoints $unconstrained


# MACROS
# Each block lies inside the die, is placed, and overlaps no other block.
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal "[$inst getName] outside the die or unplaced"
  }
  foreach other $macros {
    if {[string compare [$other getName] [$inst getName]] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
listed $out illegal_macros $illegal
puts $out "macros [llength $macros]"

set placement_faults 0
if {[catch {check_placement -verbose} message]} {
  puts $message
  set placement_faults 1
}
puts $out "placement_faults $placement_faults"

# SUPPLY
set open_supply {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$pin getNet] eq "NULL"} {
      lappend open_supply "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
listed $out unconnected_supply_pins $open_supply

set grid_faults {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend grid_faults "$net: $message"
  }
}
listed $out supply_grid_faults $grid_faults

# ROUTING
# A signal net with two or more pins that has no wire is unrouted.
set unrouted {}
if {$stage_number >= 5 && $stage ne "5_1_grt"} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts $out "routed 1"
} else {
  puts $out "routed 0"
}
listed $out unrouted_nets $unrouted

# TIMING
puts $out [format "setup_slack %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold_modes [expr {[info exists ::env(CHECK_HOLD_MODES)] && $::env(CHECK_HOLD_MODES)}]
if {!$hold_modes} {
  puts $out [format "hold_slack %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
close $out

# SRAM CLOCK ADVANCE
if {$stage_number >= 4} {
  source $::env(FLOW_DIR)/sram_clock.tcl
  report_sram_clock $::env(CHECK_SRAM_REPORT)
}

# CLOCK ARRIVALS
if {$stage_number >= 4} {
  source $::env(FLOW_DIR)/clock_latency.tcl
  report_clock_latency_spread $::env(CHECK_CLOCK_REPORT)
}

# HOLD IN THE SIGNED-OFF MODES
# A variant whose hold is repaired in the four signed-off modes has its hold
# read there, since the flow's merged constraints check the clock crossings
# with no common clock path. Every scene takes the stage's parasitics.
if {$hold_modes} {
  source $::env(FLOW_DIR)/hold_modes.tcl
  hold_modes_load
  if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
    foreach scene [get_scenes] {
      read_spef -corner [$scene name] $::env(RESULTS_DIR)/$stage.spef
    }
  } elseif {$stage_number >= 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set worst {}
  dict for {name values} [hold_modes_slacks] {
    lappend worst [lindex $values 1]
  }
  set out [open $::env(CHECK_REPORT) a]
  puts $out [format "hold_slack %.3f" [tcl::mathfunc::min {*}$worst]]
  close $out
}
