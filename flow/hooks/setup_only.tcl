# The stage's timing repair keeps the flow's constraints for setup alone.
# Hold is repaired after the stage, in a session of its own, in the four
# signed-off modes (flow/hold_pass.tcl). The stage's own calls of the
# repair helper then take -setup.
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper -setup {*}$args
  }
}
