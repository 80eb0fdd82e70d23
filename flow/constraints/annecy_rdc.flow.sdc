source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_sample -period 6.666 [get_ports clk_sample]
create_clock -name clk_reg -period 13.333 [get_ports clk_reg]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# The flow sees the functional clocks alone: the clock muxes pass clk_sample
# to all five groups and clk_reg to the register file. test_mode is set before
# a test starts and never switches while a clock runs, so it needs no budget
# and is held at 0 as in every functional mode. scan_en stays free, so that
# the paths along the chains are timed on the same trees and get their hold
# repair.
set_case_analysis 0 [get_ports test_mode]

# VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# DRIVE AND LOAD
# The formatter on the east edge is the farthest load, as for its budget.
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.010 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]
set_load 0.020 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

set sample_timing [at_mean_arrival clk_sample]
set register_timing [at_mean_arrival clk_reg]

# SAMPLES, WEST EDGE
# Each partition takes its slice of the samples through the port buffers of
# the west strip.
set samples [get_ports {adc_data[*] adc_valid[*]}]
set_input_delay {*}$sample_timing -max 3.0 $samples
set_input_delay {*}$sample_timing -min 0.0 $samples

# OUTPUT STREAM, EAST EDGE
set_input_delay {*}$sample_timing -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$sample_timing -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$sample_timing -max 3.6 [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$sample_timing -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid}]

# REGISTER PORT, SOUTH EDGE
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_timing -max 5.5 $register_inputs
set_input_delay {*}$register_timing -min 0.0 $register_inputs
set_output_delay {*}$register_timing -max 5.5 $register_outputs
set_output_delay {*}$register_timing -min 0.0 $register_outputs

# CLOCK CROSSINGS
# clk_reg and clk_sample are asynchronous. Every path between them is a
# handshake request or acknowledge into a two-flop synchronizer, or data held
# until that handshake completes, which is at least one period of the faster
# clock later. Each is bounded by the sample period.
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_sample]
set_max_delay 6.666 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_reg]

# A functional mode checks no hold between the unrelated edges. The flow
# keeps it checked on the edges that the two clocks share, because in test
# mode both trees carry scan_clk[0], and capture then times these paths and
# the chain steps between the two domains as paths of one clock.
if {[info exists scan_enable_held]} {
  set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_sample]
  set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_reg]
}

# RESETS, SOUTH EDGE
# Both resets are asynchronous and are released by two-flop synchronizers,
# the top's own and each partition's, so their wires need a bound of one
# sample period, and a functional mode checks no hold on them. In capture the
# tester drives them against group 0 like any other input, so the flow
# repairs their hold against the mean arrival of the clock that takes them.
set resets [get_ports {sample_rst_n reg_rst_n}]
set_max_delay 6.666 -ignore_clock_latency -from $resets
if {[info exists scan_enable_held]} {
  set_false_path -hold -from $resets
} else {
  set_input_delay {*}$register_timing -min 0.0 [get_ports reg_rst_n]
  set_input_delay {*}$sample_timing -min 0.0 [get_ports sample_rst_n]
}

# SCAN, SOUTH EDGE
# Outside shift the chains carry functional values, and scan_in and scan_out
# are timed like the samples. A chain's tail may end on a flop of the register
# file, so scan_out is timed against both clocks.
set_input_delay {*}$sample_timing -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$sample_timing -min 0.0 [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$sample_timing -max 3.0 $scan_outputs
set_output_delay {*}$sample_timing -min 0.0 $scan_outputs
set_output_delay {*}$register_timing -max 3.0 -add_delay $scan_outputs
set_output_delay {*}$register_timing -min 0.0 -add_delay $scan_outputs

# SCAN ENABLE, SOUTH EDGE
# scan_en switches only between shift and capture, and the next scan clock
# edge then comes a whole shift period (20 ns) later. It has the tester's
# budget of the other test pins, 5.0 ns, against clk_sample, over three
# periods (20 ns) with hold at the launch edge. Its paths to the register
# file would otherwise take the one-period bound of the clock crossings, so
# they get one period of clk_reg, 13.333 ns, which is shorter than the shift
# period already, and hold at the launch edge as a single-cycle path. Each
# signed-off mode holds scan_en by case analysis and names the value before
# it reads this file.
set_input_delay {*}$sample_timing -max 5.0 [get_ports scan_en]
set_input_delay {*}$sample_timing -min 0.0 [get_ports scan_en]
if {[info exists scan_enable_held]} {
  set_case_analysis $scan_enable_held [get_ports scan_en]
} else {
  set_multicycle_path 3 -setup -from [get_ports scan_en] -to [get_clocks clk_sample]
  set_multicycle_path 2 -hold -from [get_ports scan_en] -to [get_clocks clk_sample]
  set_max_delay 13.333 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk_reg]
}
