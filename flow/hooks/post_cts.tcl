# PADDING AND SRAM CLOCKS
# The shift clocks must pass the padding that the tree adds, and each SRAM is
# clocked from a tap ahead of the flops that feed it.
source $::env(FLOW_DIR)/clock_root.tcl
source $::env(FLOW_DIR)/sram_clock_tap.tcl
detailed_placement

# The repair that follows must neither clone nor resize the test clock muxes,
# whose branches the padding has just balanced.
foreach mux $muxes {
  $mux setDoNotTouch 1
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival at the flops, which only the
# built tree gives, so the level's constraints are read again before repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_sram_clock $::env(REPORTS_DIR)/4_sram_clock.rpt
