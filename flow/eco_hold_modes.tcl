# THE ECO'S HOLD ROUND IN THE SIGNED-OFF MODES
# The routed top after the timing ECO's setup rounds, with sign-off's own
# extraction of it at both corners. The layout's own nominal extraction read
# the scan steps from the partitions' scan_out pins up to 0.13 ns later than
# sign-off's at the fast corner (runs/23), so hold is repaired on sign-off's
# wires. The four signed-off modes replace the flow's constraints, and one
# round repairs hold alone with the margin ECO_HOLD_MARGIN, routes the
# touched nets and repairs antennas as the timing ECO's rounds do.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_round.tcl
source $::env(FLOW_DIR)/hold_modes.tcl

# MODES AND PARASITICS
hold_modes_load
hold_modes_margin $::env(ECO_HOLD_MARGIN) $::env(HOLD_SRAM_MARGIN)
# Every scene takes its corner's extraction, the session's first two
# (slow and fast, now of mode func) as well: a scene without it is timed
# without wires, which in a first build put hold cells on paths that meet
# hold by 0.5 ns and more at sign-off (runs/23).
foreach scene [get_scenes] {
  set name [$scene name]
  if {[string match *slow $name]} {
    read_spef -corner $name $::env(ECO_SPEF_SLOW)
  } elseif {[string match *fast $name]} {
    read_spef -corner $name $::env(ECO_SPEF_FAST)
  } else {
    utl::error FLW 964 "scene $name has no corner of the extraction"
  }
}
report_parasitic_annotation

# SETUP AND HOLD ROUND
# The flow's constraints time scan paths at the functional clock, and the
# partitions' views read a path out of a partition up to 0.28 ns earlier
# than flat timing of both levels does (u_pair3/scan_out[1] in shift,
# runs/29). So setup is repaired first in the signed-off modes, with the
# margin ECO_SETUP_MARGIN, and then hold.
proc eco_repair {round} {
  hold_modes_uncertainty 0
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
  hold_modes_repair eco
}
define_process_corner -ext_model_index 0 X
eco_round hold
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract
eco_report "after the hold round, extracted with nominal wires"
hold_modes_report "after the hold round, extracted with nominal wires" [hold_modes_slacks]
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
