kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # twice the planned 24,000 of the top's own logic

[limits]
ir_drop_pct = 1.12             # the top's 1.4% of the 2% drop at 1.25 times the workload's power

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.666           # longest crossing or asynchronous input bound

[[timing.clock]]
name = "clk_sample"
modes = ["func", "bist"]
period_ns = 6.666              # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 13.333             # 75 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "scan_clk*"
modes = ["shift", "capture"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"                     # clocks, resets and test pins: drive and load only
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "adc_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func", "bist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_throughput_msps"
min = 1200                     # eight tracks at one sample a cycle of 150 MHz

[[goal]]
figure = "die_area_um2"
max = 7000000                  # the whole outline within 7 mm2, which binds before 62% utilization
