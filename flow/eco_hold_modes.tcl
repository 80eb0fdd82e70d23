# THE ECO'S HOLD ROUND IN THE SIGNED-OFF MODES
# Sourced by flow/eco.tcl after its two rounds of setup repair on the flow's
# constraints. The layout of round 2 is extracted, the session then takes
# the four signed-off modes, which drop the flow's constraints, and a third
# round repairs hold alone on that extraction with the margin
# ECO_HOLD_MARGIN, routes the touched nets and repairs antennas as the
# other rounds do.
eco_extract
source $::env(FLOW_DIR)/hold_modes.tcl
hold_modes_load
hold_modes_margin $::env(ECO_HOLD_MARGIN) $::env(HOLD_SRAM_MARGIN)
read_spef $::env(RESULTS_DIR)/6_eco_extracted.spef
report_parasitic_annotation

proc eco_repair {round} {
  hold_modes_repair eco
}
eco_round 3
eco_extract
hold_modes_report "after the hold round, extracted with nominal wires" [hold_modes_slacks]
