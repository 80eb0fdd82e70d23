export DESIGN_NAME     = rdc_pair
export DESIGN_NICKNAME = rdc_pair
export PLATFORM        = ihp-sg13g2

LEVEL_BUILD = $(FLOW_BUILD)/rdc_pair
SRAM_VIEWS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS       = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# SYNTHESIS
# The netlist comes from the project's synthesis step, not from the stock one.
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/synth/rdc_pair.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(LEVEL_SDC)

# VIEWS
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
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
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
# The macros are placed by the floorplan script. The macro placer then only
# turns their halos into keep-outs, which must stay those of the script.
export RTLMP_ARGS         = -target_util 0.66 -keep_halos
export PDN_TCL            = $(FLOW_DIR)/pdn_pair.tcl

# PLACEMENT
export PLACE_DENSITY                 = 0.66
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS                   = 5
export TNS_END_PERCENT               = 100
# The port buffers move to their pins before the placement's repair, which
# then sizes them for the wire to their loads, up to 1.5 mm away.
export PRE_RESIZE_TCL                = $(FLOW_DIR)/hooks/port_buffers.tcl

# CLOCK TREE AND REPAIR
# The kit's fanout limit of 8 binds the tree's leaves too. The tree builder's
# own options come from the tools' settings. Its spans are its own: held to
# 160 um, the tree took 27 levels and 2.0 to 2.5 ns across the partition's
# 2.5 mm, which carried the top's insertion over 5.1 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS         = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_TOOL_ARGS)
# Clock arrival at the SRAMs ahead of the flops that feed them (ns), at each
# corner, aimed above the specification's 0.67 and 0.30 ns. The east SRAMs
# reach it only by delaying their feeding flops, which widens the skew, so
# the aims stay near the limits: routing kept the estimate within 5 ps here.
export SRAM_CLOCK_ADVANCE = slow 0.72 fast 0.32

# Setup and hold are repaired after the tree by our own hook, once the
# constraints are read again on the built tree. Hold into the SRAMs needs
# the margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/post_cts.tcl
export FLOW_SDC               = $(LEVEL_SDC)
export HOLD_SLACK_MARGIN      = 0.1
# Setup repair took out the buffers behind two sample inputs, which every
# switching port must keep.
export SKIP_BUFFER_REMOVAL    = 1

# FINISH
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
