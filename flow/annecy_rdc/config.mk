export DESIGN_NAME     = annecy_rdc
export DESIGN_NICKNAME = annecy_rdc
export PLATFORM        = ihp-sg13g2

LEVEL_BUILD = $(FLOW_BUILD)/annecy_rdc
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       = RM_IHPSG13_2P_256x32_c2_bm_bist

# SYNTHESIS
# The netlist comes from the project's synthesis step, not from the stock one.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/annecy_rdc.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LEVEL_SDC)

# VIEWS
# The partition comes in as the abstract of its placed layout.
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(PAIR_ABSTRACT)/rdc_pair.lef
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds) \
                              $(FLOW_BUILD)/rdc_pair/results/ihp-sg13g2/rdc_pair/base/6_final.gds
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) $(PAIR_ABSTRACT)/rdc_pair_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) $(PAIR_ABSTRACT)/rdc_pair_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS              = slow fast

# FLOORPLAN
# Outline, SRAM places and pin edges are generated from the synthesized area.
include $(LEVEL_BUILD)/floorplan.mk
export LEVEL_FLOORPLAN_TCL = $(LEVEL_BUILD)/floorplan.tcl
export IO_CONSTRAINTS     = $(LEVEL_BUILD)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/hooks/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/hooks/fastroute.tcl
# TopMetal1 is the one vertical layer over the upright deskew SRAMs, so the
# top's signals may use it; TopMetal2 carries the supply.
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
# The macros are placed by the floorplan script. The macro placer then only
# turns their halos into keep-outs, which must stay those of the script.
export RTLMP_ARGS         = -target_util 0.66 -keep_halos
export PDN_TCL            = $(FLOW_DIR)/pdn_top.tcl
export POST_PDN_TCL       = $(FLOW_DIR)/pdn_top_straps.tcl

# PLACEMENT
# The SRAM rows leave no rows beside the outer partitions' pins, so their
# configuration slices must find room in the nearest channels. At 0.66 the
# placer left about 200 cells over the partitions, which legalization then
# moved up to 2.5 mm away into the strips; at 0.80 the column packs tighter.
export PLACE_DENSITY                 = 0.80
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = 20
export TNS_END_PERCENT               = 100
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/hooks/port_buffers.tcl

# REPAIR MARGINS
# Extracted wires load the long crossing nets to the configuration slices and
# the partitions' read buses well above the placement estimate, so repair
# aims that far below the capacitance and slew limits.
export CAP_MARGIN  = 40
export SLEW_MARGIN = 15

# CLOCK TREE AND REPAIR
# The kit's fanout limit of 8 binds the tree's leaves too. The tree builder's
# own options come from the tools' settings.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
export CTS_ARGS         = -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS)
# Clock arrival at the SRAMs ahead of the flops that feed them (ns), at each
# corner, aimed above the specification's 0.67 and 0.30 ns. The deskew
# SRAMs' taps run up to 2 mm, and routing took 0.20 ns (slow) and 0.15 ns
# (fast) of advance more than the placement's estimate on one of them, so
# the aims carry that beside the margin.
export SRAM_CLOCK_ADVANCE = slow 1.0 fast 0.47

# Setup and hold are repaired after the tree by our own hook, once the
# constraints are read again on the built tree. Hold into the SRAMs needs
# the margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/post_cts.tcl
export FLOW_SDC               = $(LEVEL_SDC)
export HOLD_SLACK_MARGIN      = 0.1
# The longest crossings to the configuration slices read about 0.1 ns slower
# at sign-off than in the flow.
export SETUP_SLACK_MARGIN     = 0.15
# The partition's own clock latency, to which each partition's clock is padded
export BLOCK_CLOCK_REPORT     = $(FLOW_BUILD)/rdc_pair/clock_latency.rpt
# The top's flops come 1.7 ns after the earliest the tree allows, so that the
# deskew SRAMs at the column's north end, 4 mm of wire from the root, can be
# clocked from the root's buffers ahead of them. At 1.0 ns the north row
# reached 0.62 ns of advance. At 1.3 ns it reached 0.405 ns once the denser
# placement had shortened the flops' tree by 0.5 ns.
export CLOCK_ROOT_LEAD        = 1.7

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
