# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# DRIVE AND LOAD
# The formatter on the east edge is the farthest load, as for its budget.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# CLOCK ARRIVALS
# The tester times each port against the scan clock of the group that takes
# it, from the mean arrival at that group's flops.
set group_timing {}
foreach clock $group_clocks {
  lappend group_timing [at_mean_arrival $clock]
}

# SAMPLES, WEST EDGE
# Partition p takes adc_data[12p+11:12p] and adc_valid[2p+1:2p] through the
# port buffers of the west strip.
for {set pair 0} {$pair < 4} {incr pair} {
  set samples {}
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend samples "adc_data\[[expr {12 * $pair + $bit}]\]"
  }
  lappend samples "adc_valid\[[expr {2 * $pair}]\]" "adc_valid\[[expr {2 * $pair + 1}]\]"
  set outside [lindex $group_timing [expr {$pair + 1}]]
  set_input_delay {*}$outside -max 3.0 [get_ports $samples]
  set_input_delay {*}$outside -min 0.0 [get_ports $samples]
}

# OUTPUT STREAM, EAST EDGE
set outside [lindex $group_timing 0]
set_input_delay {*}$outside -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 3.6 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# REGISTER PORT, SOUTH EDGE
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 5.5 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 5.5 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# RESETS, SOUTH EDGE
# In test mode the reset synchronizers are bypassed, so the tester drives
# both resets as inputs of the groups that they clear. They change only in
# capture, where one clock serves every group, so group 0's timing covers all.
set resets [get_ports {sample_rst_n reg_rst_n}]
set_input_delay {*}[lindex $group_timing 0] -max 5.0 $resets
set_input_delay {*}[lindex $group_timing 0] -min 0.0 $resets

# SCAN PORTS, SOUTH EDGE
# Chain c = 5p + j starts in partition p and ends in a tail of the top's
# flops. The tester drives the scan inputs of partition p against the group
# that the mode names for it (scan_input_groups), or group 0.
for {set chain 0} {$chain < 20} {incr chain} {
  set group 0
  if {[info exists scan_input_groups]} {
    set group [lindex $scan_input_groups [expr {$chain / 5}]]
  }
  set outside [lindex $group_timing $group]
  set_input_delay {*}$outside -max 3.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
}
set outside [lindex $group_timing 0]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
