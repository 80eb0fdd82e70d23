include = "signoff/annecy_rdc.limits.toml"
name = "annecy_rdc-buses"
design = "design.json"
patience = 4

# The five shift clocks come from one tester with fixed edges.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3", "scan_clk4"]]

[vars]
build = "build/annecy_rdc_buses"
release = "build/annecy_rdc"
previous = "build/annecy_rdc_modes"
pair = "build/rdc_pair"

[files]
synth = "$release/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/annecy_rdc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/annecy_rdc.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/annecy_rdc.capture.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/annecy_rdc.bist.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# In test modes the tester drives and strobes the functional ports with their
# functional budgets, against the scan clock of the group that takes them, the
# scan inputs in shift against the group before the one that takes them, and
# the other test pins at a quarter of the shift period. Outside test modes
# scan_in is timed like the samples, though nothing uses it, and scan_out,
# which the gates hold at 0 there, keeps the same budget and has no path.
[[timing.port]]
name = ["sample_rst_n", "reg_rst_n", "scan_out*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["adc_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
load_ff = 20

[[timing.port]]
name = ["reg_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "rdc_pair"
lef = "$pair/rdc_pair.lef"
gds = "$pair/final.gds"
lib = { slow = "$pair/rdc_pair_slow.lib", typical = "$pair/rdc_pair_typ.lib", fast = "$pair/rdc_pair_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["sample_rst_n"]
to = ["u_pair*.rst_n"]
modes = ["func", "bist"]
reason = "each partition takes the raw sample reset and releases it through its own two-flop synchronizer, which the partition's sign-off holds to the reset scheme"

[[crossing]]
scheme = "reset"
from = ["sample_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "raw resets, each released by a two-flop synchronizer in its own domain; in test modes the synchronizers are bypassed and the resets are timed as tester inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.u_xfer.req", "u_regfile.u_mem.req", "u_cfg_cdc.u_xfer.ack", "u_mem_bridge.u_mem.ack", "u_cfg_cdc.alive"]
reason = "request and acknowledge of the configuration and memory handshakes, and the sample domain's out-of-reset flag, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.xfer_*", "u_regfile.mem_we", "u_regfile.mem_addr", "u_regfile.mem_wdata"]
reason = "configuration and memory commands held in the register domain from the request until the acknowledge, taken in the sample domain once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.xfer_rdata", "u_mem_bridge.mem_rdata", "u_mem_bridge.mem_err"]
reason = "status and read data held in the sample domain from the acknowledge until the request falls, taken in the register domain once the synchronized acknowledge arrives"

# SCAN
# Outside test the gates on the scan outputs hold them at 0, as the RTL
# does, so the outputs are compared with test_mode held low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement; the RTL has the ports with its outputs tied low, and outside test the scan output stage's gates hold scan_out low too"

# RELEASE 1.3
# The top of release 1.3 is release 1.2's final top with the north supply
# buses moved apart to the kit's recommended TopMetal2 spacing. Only
# TopMetal2 and TopVia2 shapes of the supply nets change. TopMetal1 is left
# out of the frozen layers, since the TopVia2 arrays under the buses are new
# vias with fewer rows and each carries its own TopMetal1 enclosure. Those
# enclosures lie inside the unchanged TopMetal1 underpasses, and the merged
# TopMetal1 and TopVia1 of the two GDS files are compared by
# scripts/layer_xor.py (make metal-only-check).
[frozen]
start = "$previous/final.def"
keep = ["ports", "pins", "pin_order", "outline", "netlist", "placement", "clock_tree", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "a metal-only change of the supply grid on TopMetal2 and TopVia2: the cells, the signal wires, the partitions and the pins of release 1.2 stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The figure counts supply nets too: the two it counts are VDD and VSS,
# whose TopMetal2 and TopVia2 shapes change. No signal net is routed above
# TopMetal1, and the layers below stay frozen.
[[goal]]
figure = "nets_rerouted"
max = 2

# POWER
# Five feed points per rail, one in each tap pin at the north edge, where
# the package meets the block, for the die of 3332.64 x 2087.82 um that the
# floorplan gives. The taps are 8 um tall, so the points lie 4 um below the
# edge. VSS taps 0, 2 and 3 (from the west) run into their bus on TopMetal2
# through breaks in the VDD bus; taps 1 and 4 reach it through a TopMetal1
# underpass.
[power]
sources.VDD = [["TopMetal2", 332.40, 2083.82], ["TopMetal2", 937.20, 2083.82], ["TopMetal2", 1642.80, 2083.82], ["TopMetal2", 2348.40, 2083.82], ["TopMetal2", 2953.20, 2083.82]]
sources.VSS = [["TopMetal2", 382.80, 2083.82], ["TopMetal2", 987.60, 2083.82], ["TopMetal2", 1693.20, 2083.82], ["TopMetal2", 2398.80, 2083.82], ["TopMetal2", 3003.60, 2083.82]]
