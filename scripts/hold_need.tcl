foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source [file join [file dirname [info script]] hold_cells.tcl]

# BUILT HOLD CELLS TAKEN OUT
set cells [hold_cells $block]
set area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "HOLD built %d cells %.0f um2" [llength $cells] $area]
remove_hold_cells $cells

# TIMING OF ONE MODE
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "HOLD without worst %.3f ns, %d endpoints below zero" \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [sta::endpoint_violation_count min]]

# REPAIR IN THIS MODE ALONE
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set added 0
set area 0.0
foreach inst [hold_cells $block] {
  incr added
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "HOLD repaired %d cells %.0f um2, worst %.3f ns" $added $area [expr {[sta::worst_slack_cmd min] * 1e9}]]
