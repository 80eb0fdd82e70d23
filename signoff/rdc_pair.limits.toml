kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # twice the planned 28,000 of one partition

[limits]
ir_drop_pct = 0.48             # the partition's 0.6% of the 2% drop at 1.25 times the workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.666           # asynchronous reset input, one sample period

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.666              # 150 MHz sample clock
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 20.0               # 50 MHz scan clock
uncertainty_ns = [0.05, 0.2]
