# A HOLD PASS IN THE SIGNED-OFF MODES, in a session of its own
# Reads the stage's database after its setup repair (HOLD_DB_IN), times it
# in the four signed-off modes at both corners on the stage's own wire
# estimate (HOLD_PARASITICS: placement or global_routing), repairs hold with
# HOLD_MARGIN and writes the stage's result (HOLD_DB_OUT). Placement and
# setup repair stay with the flow's constraints in the stage itself; this
# session never reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_DB_IN) $::env(HOLD_SDC_IN)
source $::env(FLOW_DIR)/hold_modes.tcl
set block [ord::get_db_block]

hold_modes_load
hold_modes_margin $::env(HOLD_MARGIN) $::env(HOLD_SRAM_MARGIN)

set global_routing [expr {$::env(HOLD_PARASITICS) eq "global_routing"}]
if {$global_routing} {
  # The routes of the stage, as its own global routing left them.
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_start.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
} else {
  estimate_parasitics -placement
}

set inserted [hold_modes_repair $::env(HOLD_PASS)]

# New cells are legalized with all others locked.
set new [dict create]
foreach name $inserted {
  dict set new $name 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if {$global_routing} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
hold_modes_report "pass $::env(HOLD_PASS) after legalization" [hold_modes_slacks]
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_DB_OUT)
