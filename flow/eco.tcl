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

source $::env(FLOW_DIR)/eco_round.tcl
report_parasitic_annotation
eco_report "before"

# ROUNDS
# The first round repairs on sign-off's parasitics. Antenna repair can then
# move a long net to other layers, so the routed result is extracted with
# the kit's rules and a second round repairs what that shows.
define_process_corner -ext_model_index 0 X

eco_round 1
eco_extract
eco_report "after round 1, extracted with nominal wires"
eco_round 2
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
eco_extract
eco_report "after round 2, extracted with nominal wires"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
