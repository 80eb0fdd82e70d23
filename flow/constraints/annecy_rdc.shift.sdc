source /opt/signoff/sdc.tcl

# CLOCKS
# Five staggered shift clocks: group g rises at 4g ns and falls 1 ns later, so
# that no two groups switch together. Group 0 is the top, group p+1 partition p.
create_clock -name scan_clk0 -period 20.0 -waveform {0.0 1.0} [get_ports {scan_clk[0]}]
create_clock -name scan_clk1 -period 20.0 -waveform {4.0 5.0} [get_ports {scan_clk[1]}]
create_clock -name scan_clk2 -period 20.0 -waveform {8.0 9.0} [get_ports {scan_clk[2]}]
create_clock -name scan_clk3 -period 20.0 -waveform {12.0 13.0} [get_ports {scan_clk[3]}]
create_clock -name scan_clk4 -period 20.0 -waveform {16.0 17.0} [get_ports {scan_clk[4]}]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input, every clock gate is open, and
# the register file shifts on group 0.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# RESETS
# The tester holds both resets released through every shift, since a reset
# would clear the chains' contents. Resets are applied in capture, where one
# clock serves all groups and their paths are timed.
set_case_analysis 1 [get_ports {sample_rst_n reg_rst_n}]

set group_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3 scan_clk4}

# SCAN INPUTS
# The tester drives the scan inputs of partition p against the group before
# the one that takes them, groups 4, 1, 2 and 3, whose clocks reach no flop
# of the top. Group p + 1 then takes them 4 ns later at the pins, and about
# 4 ns further down its tree, so the first flop of the chain keeps that time
# for its wire, and hold keeps 16 ns.
set scan_input_groups {4 1 2 3}
source [file join [file dirname [info script]] annecy_rdc.test.sdc]

# FUNCTIONAL PINS OF THE PARTITIONS
# In shift every flop takes its scan input, so the partitions' functional pins
# carry nothing that shift uses. Their inputs reach only unselected D pins,
# SRAM pins and the enables of clock gates that scan_en holds open, and their
# outputs only unselected D pins of the top's flops. Their paths between the
# groups keep a bound of one sample period, with the clocks' latency, and no
# hold. Without the latency a partition's output would carry its own tree's
# 2 ns in the data. The scan shift simulation
# drives the functional ports at random in every cycle, while the partitions'
# outputs follow their random chain contents, and reads every chain intact.
set functional_pins [get_pins {u_pair*/adc_* u_pair*/cfg_* u_pair*/mem_* u_pair*/bist_* u_pair*/sts_* u_pair*/dec_*}]
set_max_delay 6.666 -to [get_pins -filter "direction == input" $functional_pins]
set_max_delay 6.666 -through [get_pins -filter "direction == output" $functional_pins] -to [all_registers -data_pins]
set_false_path -hold -through $functional_pins
