ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD      := $(ROOT)/build
FLOW_BUILD := $(BUILD)/flow
FLOW_DIR   := $(ROOT)/flow
NUM_CORES  ?= 8
PYTHON     ?= python3

PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

include $(ROOT)/tools/tools.mk

.PHONY: help
help:
	@echo "each level, pair- or top-: synth floorplan place cts grt route fill final gds"
	@echo "  redo-STAGE reruns one stage, and the later stages then follow"
	@echo "pair-views: the partition's LEF and timing views from its latest stage"
	@echo "pair-check top-check pair-early top-early pair-flow-check top-flow-check"
	@echo "ci-flow: every level as far as it goes, then all the checks"
	@echo "top-gds, top-eco, top-scan-out: the base variant routed, with its ECO and scan output gates"
	@echo "top-modes: the top with hold repaired in the signed-off modes and the scan output gates;"
	@echo "  top-modes-cts, -grt, -route, -final, -eco stop on the way"
	@echo "top-buses: the release's top (top-modes with the north supply buses 5 um apart)"
	@echo "signoff: the release's layouts, whole sign-off of the partition and of its top, own checks;"
	@echo "  signoff-release-1.1, -1.2: earlier releases' sign-off runs; handoff: the release's views"
	@echo "recommended-rules GDS=...: the kit's recommended TopMetal rules; metal-only-check; current-density"
	@echo "own-checks sim-checks ir-shift ir-maps test-windows pictures, and their *-bad-cases"
	@echo "unit-benches: the front end's and the detector's unit benches"
	@echo "pictures: both final layouts coloured by unit, into doc/img"

# SOURCES
# Each level reads the files of its design description, as sign-off does, or
# the whole RTL, packages first, until that description exists.
design_files = $(if $(wildcard designs/$(1).json),$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))"),\
  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

PAIR_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SRAMS  := RM_IHPSG13_2P_256x32_c2_bm_bist

# The flow constraints of each level, or a bare clock of our own until they
# exist.
level_sdc = $(firstword $(wildcard flow/constraints/$(1).flow.sdc) $(FLOW_BUILD)/$(1)/minimal.sdc)

SYNTH_SOURCES_rdc_pair     := $(call design_files,rdc_pair)
SYNTH_SDC_rdc_pair         := $(call level_sdc,rdc_pair)
SYNTH_MACRO_LIBS_rdc_pair  := $(foreach sram,$(PAIR_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_BLACKBOXES_rdc_pair  :=

LEFS_rdc_pair := $(foreach sram,$(PAIR_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)

PAIR_ABSTRACT := $(FLOW_BUILD)/rdc_pair/abstract
LEFS_annecy_rdc := $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(PAIR_ABSTRACT)/rdc_pair.lef
SYNTH_SOURCES_annecy_rdc    := $(call design_files,annecy_rdc)
SYNTH_SDC_annecy_rdc        := $(call level_sdc,annecy_rdc)
SYNTH_MACRO_LIBS_annecy_rdc := $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
                               $(PAIR_ABSTRACT)/rdc_pair_slow.lib
SYNTH_BLACKBOXES_annecy_rdc := rdc_pair

# ORFS
# results_dir LEVEL
results_dir = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports_dir = $(FLOW_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
logs_dir    = $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/base

# orfs LEVEL TARGETS: the stock flow on the level's config, with the netlist of
# our own synthesis standing in for its first two results.
define orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_DIR=$(FLOW_DIR) LEVEL_SDC=$(abspath $(call level_sdc,$(1))) \
	  PAIR_ABSTRACT=$(PAIR_ABSTRACT) NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(OPENROAD_EXE) \
	  CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' \
	  -o $(call results_dir,$(1))/1_2_yosys.v -o $(call results_dir,$(1))/1_2_yosys.sdc $(2)
endef

# stage LEVEL NAME TARGETS: one run of the stock flow, logged apart; the log's
# tail is shown when it fails.
define stage
	$(call orfs,$(1),$(3)) > $(FLOW_BUILD)/$(1)/make_$(2).log 2>&1 || \
	  (tail -30 $(FLOW_BUILD)/$(1)/make_$(2).log; exit 1)
endef

# hand_over LEVEL: the synthesized netlist and its constraints become the
# flow's first results.
define hand_over
	mkdir -p $(call results_dir,$(1))
	cp -p $(FLOW_BUILD)/$(1)/synth/$(1).v $(call results_dir,$(1))/1_2_yosys.v
	cp -p $(call level_sdc,$(1)) $(call results_dir,$(1))/1_2_yosys.sdc
endef

# layout_views LEVEL STAGE: the stage's DEF, which sign-off reads, and a
# picture of it drawn by OpenROAD. The final stage writes its own DEF.
define layout_views
	cd $(call results_dir,$(1)) && STAGE=$(2) $(OPENROAD_EXE) -exit $(FLOW_DIR)/write_def.tcl \
	  > $(FLOW_BUILD)/$(1)/$(2)_def.log 2>&1
	$(call layout_picture,$(1),$(2))
endef

define layout_picture
	LEVEL_LEFS='$(TECH_LEF) $(CELL_LEF) $(LEFS_$(1))' LAYOUT_DEF=$(call results_dir,$(1))/$(2).def \
	  LAYOUT_PICTURE=$(FLOW_BUILD)/$(1)/$(2).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/layout_picture.tcl > $(FLOW_BUILD)/$(1)/$(2)_picture.log 2>&1
endef

# congestion_map LEVEL: the global router's overflow over the placed macros.
define congestion_map
	$(PYTHON) flow/congestion_map.py --congestion $(call reports_dir,$(1))/congestion.rpt \
	  --def $(call results_dir,$(1))/3_place.def $(foreach lef,$(LEFS_$(1)),--lef $(lef)) \
	  -o $(FLOW_BUILD)/$(1)/congestion.png
endef

# hand_off LEVEL FILE NAME: a result where the level's sign-off configuration
# reads it.
define hand_off
	mkdir -p $(BUILD)/$(1)
	cp $(2) $(BUILD)/$(1)/$(3)
endef

# STAMPS
# stamp NAME FILES TEXT: build/flow/stamps/NAME, rewritten only when the
# content of FILES or TEXT changes. Stages depend on stamps rather than on the
# checkout's files, whose dates are those of the checkout, so a fresh clone on
# a restored build folder reruns nothing whose inputs are the same.
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(STAMPS)/$(1)$(if $(shell $(ROOT)/scripts/stamp.sh $(STAMPS)/$(1) $(if $(3),--text '$(3)') \
  $(2) || echo failed),$(error $(1) stamp: an input cannot be read))

# LAYOUT STAGES
# Each stage leaves its database in the results folder. A stage's result
# depends on the stage before it and on the stamp of the scripts and settings
# that the stage reads, so make starts again from the stage whose inputs
# changed. The level's config.mk holds settings of every stage and counts
# from the floorplan on. prefix-redo-STAGE runs one stage again.
FLOORPLAN_SCRIPTS           := flow/floorplan.py flow/hooks/floorplan.tcl flow/hooks/tracks.tcl \
                                flow/hooks/fastroute.tcl flow/scan_swap.tcl
FLOORPLAN_SCRIPTS_rdc_pair   := flow/pdn_pair.tcl flow/rdc_pair/pin_places.tcl
FLOORPLAN_SCRIPTS_annecy_rdc := flow/pdn_top.tcl flow/pdn_top_straps.tcl flow/annecy_rdc/pin_places.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/hooks/port_buffers.tcl
PLACE_SCRIPTS_annecy_rdc :=
CTS_SCRIPTS       := flow/hooks/post_cts.tcl flow/clock_root.tcl flow/sram_clock_tap.tcl flow/sram_clock.tcl

# layout LEVEL PREFIX FLOORPLAN_ARGS
define layout
$(2)_RESULTS := $(call results_dir,$(1))

.PHONY: $(2)-floorplan $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-fill $(2)-final $(2)-gds
$(2)-floorplan: $$($(2)_RESULTS)/2_floorplan.odb
$(2)-place: $$($(2)_RESULTS)/3_place.odb
$(2)-cts: $$($(2)_RESULTS)/4_cts.odb
$(2)-grt: $$($(2)_RESULTS)/5_1_grt.odb
$(2)-route: $$($(2)_RESULTS)/5_2_route.odb
$(2)-fill: $$($(2)_RESULTS)/5_route.odb
$(2)-final: $$($(2)_RESULTS)/6_final.odb
$(2)-gds: $$($(2)_RESULTS)/6_final.gds

$$($(2)_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/synth/$(1).v \
    $(call stamp,$(1)_floorplan,flow/$(1)/config.mk $(call level_sdc,$(1)) $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_SCRIPTS_$(1)))
	$(PYTHON) flow/floorplan.py $(1) --build $(FLOW_BUILD) $(3)
	$(call hand_over,$(1))
	$(call stage,$(1),floorplan,do-1_synth do-floorplan)

$$($(2)_RESULTS)/3_place.odb: $$($(2)_RESULTS)/2_floorplan.odb \
    $(call stamp,$(1)_place,$(PLACE_SCRIPTS) $(PLACE_SCRIPTS_$(1)))
	$(call stage,$(1),place,do-place)
	$(call layout_views,$(1),3_place)
	$(call hand_off,$(1),$$($(2)_RESULTS)/3_place.def,placed.def)

$$($(2)_RESULTS)/4_cts.odb: $$($(2)_RESULTS)/3_place.odb \
    $(call stamp,$(1)_cts,$(call level_sdc,$(1)) $(CTS_SCRIPTS),$(CTS_TOOL_ARGS))
	$(call stage,$(1),cts,do-cts)

$$($(2)_RESULTS)/5_1_grt.odb: $$($(2)_RESULTS)/4_cts.odb
	$(call stage,$(1),grt,do-5_1_grt) || { $(call congestion_map,$(1)); exit 1; }
	$(call congestion_map,$(1))
	$(call layout_views,$(1),5_1_grt)

$$($(2)_RESULTS)/5_2_route.odb: $$($(2)_RESULTS)/5_1_grt.odb
	$(call stage,$(1),route,do-5_2_route)

$$($(2)_RESULTS)/5_route.odb: $$($(2)_RESULTS)/5_2_route.odb
	$(call stage,$(1),fill,do-5_3_fillcell do-5_route do-5_route.sdc)

$$($(2)_RESULTS)/6_final.odb: $$($(2)_RESULTS)/5_route.odb
	$(call stage,$(1),final,do-finish)
	$(call layout_picture,$(1),6_final)
	$(call hand_off,$(1),$$($(2)_RESULTS)/6_final.def,final.def)

$$($(2)_RESULTS)/6_final.gds: $$($(2)_RESULTS)/6_final.odb
	$(call stage,$(1),gds,do-gds)
	$(call hand_off,$(1),$$@,final.gds)

$(2)-redo-floorplan:
	touch $(FLOW_BUILD)/$(1)/synth/$(1).v
	$$(MAKE) --no-print-directory $(2)-floorplan

$(2)-redo-%:
	touch $$($(2)_RESULTS)/$$(STAGE_INPUT_$$*)
	$$(MAKE) --no-print-directory $(2)-$$*
endef

# The database that each later stage starts from.
STAGE_INPUT_place     := 2_floorplan.odb
STAGE_INPUT_cts       := 3_place.odb
STAGE_INPUT_grt       := 4_cts.odb
STAGE_INPUT_route     := 5_1_grt.odb
STAGE_INPUT_fill      := 5_2_route.odb
STAGE_INPUT_final     := 5_route.odb

# Top standard-cell area used for the outline until the top is synthesized:
# 24,000 cells at 21 um2 with scan flops.
TOP_CELL_AREA_ESTIMATE ?= 504000

# PARTITION
.PHONY: pair-synth pair-counts pair-views
pair-synth: $(FLOW_BUILD)/rdc_pair/synth/rdc_pair.v

$(FLOW_BUILD)/rdc_pair/synth/rdc_pair.v: \
    $(call stamp,rdc_pair_synth,$(SYNTH_SOURCES_rdc_pair) $(SYNTH_SDC_rdc_pair) $(SYNTH_TCL))
	$(call synth_netlist,rdc_pair,synth,)
	$(call hand_off,rdc_pair,$@,synth.v)

# Cells by unit, from a second build that keeps the units apart.
PAIR_UNITS := rdc_frontend rdc_detector rdc_settings rdc_sram_sp256x64 rdc_sram_sp64x64 rdc_track
pair-counts:
	$(call synth_netlist,rdc_pair,counts,$(PAIR_UNITS))

$(eval $(call layout,rdc_pair,pair,--top-cells $(TOP_CELL_AREA_ESTIMATE)))

# Timing views, one session a corner, from constraints without the driving
# cells: those name the slow library, and each would count into every arc.
# They come from the final layout, with its extracted parasitics.
PAIR_VIEWS_FROM ?= 6_final

pair-views: $(PAIR_ABSTRACT)/rdc_pair_slow.lib

$(PAIR_ABSTRACT)/rdc_pair_slow.lib: $(pair_RESULTS)/$(PAIR_VIEWS_FROM).odb
	cd $(pair_RESULTS) && cp $(PAIR_VIEWS_FROM).odb 9_views.odb && \
	  grep -v '^set_driving_cell' $(PAIR_VIEWS_FROM).sdc > 9_views.sdc && \
	  rm -f 9_views.spef && if [ -f $(PAIR_VIEWS_FROM).spef ]; then cp $(PAIR_VIEWS_FROM).spef 9_views.spef; fi
	for corner in fast typ slow; do \
	  $(call orfs,rdc_pair,do-generate_abstract ABSTRACT_SOURCE=9_views CORNERS=$$corner) \
	    > $(FLOW_BUILD)/rdc_pair/views_$$corner.log 2>&1 || exit 1; \
	done
	mkdir -p $(PAIR_ABSTRACT)
	for view in rdc_pair.lef rdc_pair_slow.lib rdc_pair_typ.lib rdc_pair_fast.lib; do \
	  cp $(pair_RESULTS)/$$view $(PAIR_ABSTRACT)/ && \
	  cp $(pair_RESULTS)/$$view $(BUILD)/rdc_pair/ || exit 1; \
	done

# TOP
.PHONY: top-synth top-counts
top-synth: $(FLOW_BUILD)/annecy_rdc/synth/annecy_rdc.v

# The partition's pins are timed by its views.
$(FLOW_BUILD)/annecy_rdc/synth/annecy_rdc.v: $(PAIR_ABSTRACT)/rdc_pair_slow.lib \
    $(call stamp,annecy_rdc_synth,$(SYNTH_SOURCES_annecy_rdc) $(SYNTH_SDC_annecy_rdc) $(SYNTH_TCL))
	$(call synth_netlist,annecy_rdc,synth,)
	$(call hand_off,annecy_rdc,$@,synth.v)

TOP_UNITS := rdc_regfile rdc_cfg_cdc rdc_mem_bridge rdc_bist_ctrl rdc_stream rdc_clock_root
top-counts:
	$(call synth_netlist,annecy_rdc,counts,$(TOP_UNITS))

$(eval $(call layout,annecy_rdc,top,))

# The top is laid around the partition's outline and views, and its GDS
# holds the partition's.
$(top_RESULTS)/2_floorplan.odb: $(FLOW_BUILD)/rdc_pair/floorplan.mk $(PAIR_ABSTRACT)/rdc_pair.lef
$(top_RESULTS)/6_final.gds: $(pair_RESULTS)/6_final.gds

# ECO
# The routed top is repaired on sign-off's own extraction of it
# (flow/eco.tcl), as a flow variant of its own, and that variant's layout is
# the one that sign-off then reads.
ECO_RESULTS    := $(FLOW_BUILD)/annecy_rdc/results/ihp-sg13g2/annecy_rdc/eco
ECO_EXTRACTION := $(FLOW_BUILD)/annecy_rdc/eco_extraction

.PHONY: top-eco
top-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(top_RESULTS)/6_final.gds
	signoff run signoff/annecy_rdc.toml --only parasitics -j $(NUM_CORES) --out $(ECO_EXTRACTION) \
	  > $(FLOW_BUILD)/annecy_rdc/eco_extraction.log 2>&1 || { tail -20 $(FLOW_BUILD)/annecy_rdc/eco_extraction.log; exit 1; }
	test -f $@ && test -f $(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
    $(call stamp,annecy_rdc_eco,flow/eco.tcl)
	mkdir -p $(ECO_RESULTS)
	cp $(top_RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(top_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	$(call stage,annecy_rdc,eco,run FLOW_VARIANT=eco RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$< ECO_SPEF_FAST=$(ECO_EXTRACTION)/parasitics/fast_1p32V_m40C.spef)
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $(pair_RESULTS)/6_final.gds
	$(call stage,annecy_rdc,eco_gds,do-6_report do-gds FLOW_VARIANT=eco)
	LEVEL_LEFS='$(TECH_LEF) $(CELL_LEF) $(LEFS_annecy_rdc)' LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	  LAYOUT_PICTURE=$(FLOW_BUILD)/annecy_rdc/6_eco.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/layout_picture.tcl > $(FLOW_BUILD)/annecy_rdc/6_eco_picture.log 2>&1
	$(call hand_off,annecy_rdc,$(ECO_RESULTS)/6_final.def,final.def)
	$(call hand_off,annecy_rdc,$@,final.gds)

# SCAN OUTPUT ECO
# A final top with a gate on each scan output (flow/eco_scan_out.tcl), as a
# flow variant of its own that starts from another variant's final
# database. Its results are handed off to a folder of their own.
# scan_out_stage VARIANT FROM_RESULTS BUILD_FOLDER
define scan_out_stage
$(TOP_VARIANTS)/$(1)/6_1_fill.odb: $(2)/6_final.gds \
    $$(call stamp,annecy_rdc_$(1),flow/eco_scan_out.tcl)
	mkdir -p $(TOP_VARIANTS)/$(1)
	cp $(2)/6_final.odb $(TOP_VARIANTS)/$(1)/6_eco_start.odb
	cp $(2)/6_1_fill.sdc $(TOP_VARIANTS)/$(1)/6_eco_start.sdc
	$$(call stage,annecy_rdc,$(1),run FLOW_VARIANT=$(1) RUN_SCRIPT=$(FLOW_DIR)/eco_scan_out.tcl \
	  RUN_LOG_NAME_STEM=6_eco_scan_out)
	test -f $$@

$(TOP_VARIANTS)/$(1)/6_final.gds: $(TOP_VARIANTS)/$(1)/6_1_fill.odb $(pair_RESULTS)/6_final.gds
	$$(call stage,annecy_rdc,$(1)_gds,do-6_report do-gds FLOW_VARIANT=$(1))
	LEVEL_LEFS='$(TECH_LEF) $(CELL_LEF) $(LEFS_annecy_rdc)' LAYOUT_DEF=$(TOP_VARIANTS)/$(1)/6_final.def \
	  LAYOUT_PICTURE=$(FLOW_BUILD)/annecy_rdc/6_$(1).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/layout_picture.tcl > $(FLOW_BUILD)/annecy_rdc/6_$(1)_picture.log 2>&1
	$$(call hand_off,$(3),$(TOP_VARIANTS)/$(1)/6_final.def,final.def)
	$$(call hand_off,$(3),$$@,final.gds)
endef

TOP_VARIANTS := $(FLOW_BUILD)/annecy_rdc/results/ihp-sg13g2/annecy_rdc

# Release 1.1: release 1.0's final top with the gates.
SCAN_OUT_RESULTS := $(TOP_VARIANTS)/scan_out
SCAN_OUT_BUILD   := annecy_rdc_scan_out

.PHONY: top-scan-out
top-scan-out: $(SCAN_OUT_RESULTS)/6_final.gds
$(eval $(call scan_out_stage,scan_out,$(ECO_RESULTS),$(SCAN_OUT_BUILD)))

# HOLD REPAIR IN THE SIGNED-OFF MODES
# Release 1.2's top: a flow variant (modes) that starts from release 1.0's
# placed top, keeps its floorplan, placement, clock root and settings, and
# repairs hold in the four signed-off modes at both corners in place of the
# flow's merged constraints: after the clock tree and after global routing,
# each in a session of its own (flow/hold_pass.tcl) after the stage's setup
# repair, and in a round of its own after the routed timing ECO
# (flow/eco_hold_modes.tcl) on sign-off's extraction. Its own scan output
# stage follows. Each hold pass adds the cells that it inserts to the
# variant's hold record, which the hold share counts.
#
# Margins (ns), each the hold slack that a pass aims for (runs/23):
# - after the clock tree, -0.1: only ends that miss by more than the
#   placement estimate's known pessimism get cells here, since hold cells
#   stay once inserted; the next passes judge every end again;
# - after global routing, 0: the ECO judges the ends again on extracted
#   wires, and cells put in there are routed like any other;
# - in the ECO's hold round, on sign-off's extraction, HOLD_MARGIN_ECO, for
#   the global-route estimate of the nets that the round routes again;
# - into the SRAMs, the flow's HOLD_SLACK_MARGIN of 0.1 at every pass.
HOLD_MARGIN_CTS  := -0.1
HOLD_MARGIN_GRT  := 0.0
HOLD_MARGIN_ECO  := 0.02
# The partitions' views read a path out of a partition up to 0.28 ns earlier
# than flat timing does (runs/29), so the ECO's hold round first repairs setup
# in the signed-off modes with that much margin beside sign-off's own.
SETUP_MARGIN_ECO := 0.35
HOLD_SRAM_MARGIN := 0.1
MODES_RESULTS     := $(TOP_VARIANTS)/modes
MODES_ECO_RESULTS := $(TOP_VARIANTS)/modes_eco
MODES_HOLD_RESULTS := $(TOP_VARIANTS)/modes_hold
MODES_ECO_ROUTED  := $(BUILD)/annecy_rdc_modes_eco
MODES_HOLD_EXTRACTION := $(FLOW_BUILD)/annecy_rdc/modes_hold_extraction
MODES_BUILD       := annecy_rdc_modes
MODES_ROUTED      := $(BUILD)/annecy_rdc_modes_routed
MODES_EXTRACTION  := $(FLOW_BUILD)/annecy_rdc/modes_extraction
HOLD_SCRIPTS      := flow/hold_modes.tcl flow/hold_pass.tcl flow/hooks/setup_only.tcl \
                     $(foreach mode,func bist shift capture,flow/constraints/annecy_rdc.$(mode).sdc) \
                     flow/constraints/annecy_rdc.flow.sdc flow/constraints/annecy_rdc.test.sdc

# hold_pass NAME PASS DB_IN SDC_IN DB_OUT PARASITICS MARGIN RECORD_IN
# Each pass writes the record hold_record_PASS.txt beside its database.
define hold_pass
	$(call stage,annecy_rdc,$(1),run FLOW_VARIANT=modes RUN_SCRIPT=$(FLOW_DIR)/hold_pass.tcl \
	  RUN_LOG_NAME_STEM=$(1) HOLD_PASS=$(2) HOLD_DB_IN=$(3) HOLD_SDC_IN=$(4) HOLD_DB_OUT=$(5) \
	  HOLD_PARASITICS=$(6) HOLD_MARGIN=$(7) HOLD_SRAM_MARGIN=$(HOLD_SRAM_MARGIN) \
	  HOLD_RECORD_IN=$(8) HOLD_RECORD=$(MODES_RESULTS)/hold_record_$(2).txt) || { rm -f $(MODES_RESULTS)/$(5); exit 1; }
endef

.PHONY: top-modes top-modes-cts top-modes-grt top-modes-route top-modes-final top-modes-eco top-modes-hold
top-modes: $(TOP_VARIANTS)/modes_scan_out/6_final.gds
top-modes-cts: $(MODES_RESULTS)/4_cts.odb
top-modes-grt: $(MODES_RESULTS)/5_1_grt.odb
top-modes-route: $(MODES_RESULTS)/5_2_route.odb
top-modes-final: $(MODES_RESULTS)/6_final.gds
top-modes-eco: $(MODES_ECO_RESULTS)/6_final.gds
top-modes-hold: $(MODES_HOLD_RESULTS)/6_final.gds

$(MODES_RESULTS)/4_cts.odb: $(top_RESULTS)/3_place.odb $(FLOW_BUILD)/rdc_pair/clock_latency.stamp \
    $(call stamp,annecy_rdc_modes_cts,$(call level_sdc,annecy_rdc) $(CTS_SCRIPTS) $(HOLD_SCRIPTS),$(CTS_TOOL_ARGS) $(HOLD_MARGIN_CTS) $(HOLD_SRAM_MARGIN))
	mkdir -p $(MODES_RESULTS)
	rm -f $(MODES_RESULTS)/*
	cd $(top_RESULTS) && cp -p 1_* 2_* 3_* $(MODES_RESULTS)/
	$(call stage,annecy_rdc,modes_cts,do-cts FLOW_VARIANT=modes PRE_CTS_TCL=$(FLOW_DIR)/hooks/setup_only.tcl)
	mv $(MODES_RESULTS)/4_cts.odb $(MODES_RESULTS)/4_1_cts_setup.odb
	$(call hold_pass,4_2_hold,cts,4_1_cts_setup.odb,4_cts.sdc,4_cts.odb,placement,$(HOLD_MARGIN_CTS),)

$(MODES_RESULTS)/5_1_grt.odb: $(MODES_RESULTS)/4_cts.odb $(call stamp,annecy_rdc_modes_grt,,$(HOLD_MARGIN_GRT))
	$(call stage,annecy_rdc,modes_grt,do-5_1_grt FLOW_VARIANT=modes PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/hooks/setup_only.tcl)
	mv $(MODES_RESULTS)/5_1_grt.odb $(MODES_RESULTS)/5_1_1_grt_setup.odb
	$(call hold_pass,5_1_2_hold,grt,5_1_1_grt_setup.odb,5_1_grt.sdc,5_1_grt.odb,global_routing,$(HOLD_MARGIN_GRT),$(MODES_RESULTS)/hold_record_cts.txt)

$(MODES_RESULTS)/5_2_route.odb: $(MODES_RESULTS)/5_1_grt.odb
	$(call stage,annecy_rdc,modes_route,do-5_2_route FLOW_VARIANT=modes)

$(MODES_RESULTS)/6_final.odb: $(MODES_RESULTS)/5_2_route.odb
	$(call stage,annecy_rdc,modes_final,do-5_3_fillcell do-5_route do-5_route.sdc do-finish FLOW_VARIANT=modes)

$(MODES_RESULTS)/6_final.gds: $(MODES_RESULTS)/6_final.odb $(pair_RESULTS)/6_final.gds
	$(call stage,annecy_rdc,modes_gds,do-gds FLOW_VARIANT=modes)
	$(call hand_off,$(notdir $(MODES_ROUTED)),$(MODES_RESULTS)/6_final.def,final.def)
	$(call hand_off,$(notdir $(MODES_ROUTED)),$@,final.gds)

# The routed variant is repaired on sign-off's own extraction of it, as
# release 1.0's top was: setup with the flow's constraints in the timing
# ECO's two rounds (modes_eco), then, on sign-off's extraction of that
# result, hold in the four modes in a round of its own (modes_hold).
$(MODES_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(MODES_RESULTS)/6_final.gds
	signoff run signoff/annecy_rdc_modes.toml --only parasitics -D build=$(MODES_ROUTED) -j $(NUM_CORES) \
	  --out $(MODES_EXTRACTION) > $(FLOW_BUILD)/annecy_rdc/modes_extraction.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/annecy_rdc/modes_extraction.log; exit 1; }
	test -f $@ && test -f $(MODES_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

$(MODES_ECO_RESULTS)/6_1_fill.odb: $(MODES_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
    $(call stamp,annecy_rdc_modes_eco,flow/eco.tcl flow/eco_round.tcl)
	mkdir -p $(MODES_ECO_RESULTS)
	cp $(MODES_RESULTS)/6_final.odb $(MODES_ECO_RESULTS)/6_eco_start.odb
	cp $(MODES_RESULTS)/6_final.sdc $(MODES_ECO_RESULTS)/6_eco_start.sdc
	$(call stage,annecy_rdc,modes_eco,run FLOW_VARIANT=modes_eco RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_SPEF_SLOW=$< ECO_SPEF_FAST=$(MODES_EXTRACTION)/parasitics/fast_1p32V_m40C.spef ECO_SETUP_ONLY=1)
	test -f $@

$(MODES_ECO_RESULTS)/6_final.gds: $(MODES_ECO_RESULTS)/6_1_fill.odb $(pair_RESULTS)/6_final.gds
	$(call stage,annecy_rdc,modes_eco_gds,do-6_report do-gds FLOW_VARIANT=modes_eco)
	$(call hand_off,$(notdir $(MODES_ECO_ROUTED)),$(MODES_ECO_RESULTS)/6_final.def,final.def)
	$(call hand_off,$(notdir $(MODES_ECO_ROUTED)),$@,final.gds)

$(MODES_HOLD_EXTRACTION)/parasitics/slow_1p08V_125C.spef: $(MODES_ECO_RESULTS)/6_final.gds
	signoff run signoff/annecy_rdc_modes.toml --only parasitics -D build=$(MODES_ECO_ROUTED) -j $(NUM_CORES) \
	  --out $(MODES_HOLD_EXTRACTION) > $(FLOW_BUILD)/annecy_rdc/modes_hold_extraction.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/annecy_rdc/modes_hold_extraction.log; exit 1; }
	test -f $@ && test -f $(MODES_HOLD_EXTRACTION)/parasitics/fast_1p32V_m40C.spef

$(MODES_HOLD_RESULTS)/6_1_fill.odb: $(MODES_HOLD_EXTRACTION)/parasitics/slow_1p08V_125C.spef \
    $(call stamp,annecy_rdc_modes_hold,flow/eco_round.tcl flow/eco_hold_modes.tcl $(HOLD_SCRIPTS),$(HOLD_MARGIN_ECO) $(HOLD_SRAM_MARGIN) $(SETUP_MARGIN_ECO))
	mkdir -p $(MODES_HOLD_RESULTS)
	cp $(MODES_ECO_RESULTS)/6_final.odb $(MODES_HOLD_RESULTS)/6_eco_start.odb
	cp $(MODES_ECO_RESULTS)/6_1_fill.sdc $(MODES_HOLD_RESULTS)/6_eco_start.sdc
	$(call stage,annecy_rdc,modes_hold,run FLOW_VARIANT=modes_hold RUN_SCRIPT=$(FLOW_DIR)/eco_hold_modes.tcl \
	  RUN_LOG_NAME_STEM=6_eco_hold ECO_SPEF_SLOW=$< ECO_SPEF_FAST=$(MODES_HOLD_EXTRACTION)/parasitics/fast_1p32V_m40C.spef \
	  ECO_HOLD_MARGIN=$(HOLD_MARGIN_ECO) HOLD_SRAM_MARGIN=$(HOLD_SRAM_MARGIN) ECO_SETUP_MARGIN=$(SETUP_MARGIN_ECO) \
	  HOLD_RECORD_IN=$(MODES_RESULTS)/hold_record_grt.txt HOLD_RECORD=$(MODES_HOLD_RESULTS)/hold_record_eco.txt)
	test -f $@

$(MODES_HOLD_RESULTS)/6_final.gds: $(MODES_HOLD_RESULTS)/6_1_fill.odb $(pair_RESULTS)/6_final.gds
	$(call stage,annecy_rdc,modes_hold_gds,do-6_report do-gds FLOW_VARIANT=modes_hold)

$(eval $(call scan_out_stage,modes_scan_out,$(MODES_HOLD_RESULTS),$(MODES_BUILD)))

# NORTH SUPPLY BUSES
# Release 1.3: release 1.2's final top with its north supply buses moved
# apart to the kit's recommended TopMetal2 spacing, a TopMetal2 and TopVia2
# change only (flow/eco_north_buses.tcl). BUS_VDD_SHARE is the part of the
# added spacing taken from the VDD bus's width, the rest from the VSS bus's.
# BUS_VSS_PATHS names the VSS taps, counted from the west from 0, that run on
# TopMetal2 into the VSS bus through breaks in the VDD bus; the others keep
# their TopMetal1 underpass alone. The set gave the lowest drop on the worse
# rail at full power (specification, "Static drop").
BUSES_RESULTS := $(TOP_VARIANTS)/buses
BUSES_BUILD   := annecy_rdc_buses
BUS_SPACING   := 5.0
BUS_VDD_SHARE := 1.0
BUS_VSS_PATHS := 0 2 3

.PHONY: top-buses
top-buses: $(BUSES_RESULTS)/6_final.gds

$(BUSES_RESULTS)/6_1_fill.odb: $(TOP_VARIANTS)/modes_scan_out/6_final.gds \
    $(call stamp,annecy_rdc_buses,flow/eco_north_buses.tcl,$(BUS_SPACING) $(BUS_VDD_SHARE) $(BUS_VSS_PATHS))
	mkdir -p $(BUSES_RESULTS)
	cp $(TOP_VARIANTS)/modes_scan_out/6_final.odb $(BUSES_RESULTS)/6_eco_start.odb
	cp $(TOP_VARIANTS)/modes_scan_out/6_1_fill.sdc $(BUSES_RESULTS)/6_eco_start.sdc
	$(call stage,annecy_rdc,buses,run FLOW_VARIANT=buses RUN_SCRIPT=$(FLOW_DIR)/eco_north_buses.tcl \
	  RUN_LOG_NAME_STEM=6_eco_buses BUS_SPACING=$(BUS_SPACING) BUS_VDD_SHARE=$(BUS_VDD_SHARE) \
	  BUS_VSS_PATHS='$(BUS_VSS_PATHS)')
	test -f $@

$(BUSES_RESULTS)/6_final.gds: $(BUSES_RESULTS)/6_1_fill.odb $(pair_RESULTS)/6_final.gds
	$(call stage,annecy_rdc,buses_gds,do-6_report do-gds FLOW_VARIANT=buses)
	LEVEL_LEFS='$(TECH_LEF) $(CELL_LEF) $(LEFS_annecy_rdc)' LAYOUT_DEF=$(BUSES_RESULTS)/6_final.def \
	  LAYOUT_PICTURE=$(FLOW_BUILD)/annecy_rdc/6_buses.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit $(FLOW_DIR)/layout_picture.tcl > $(FLOW_BUILD)/annecy_rdc/6_buses_picture.log 2>&1
	$(call hand_off,$(BUSES_BUILD),$(BUSES_RESULTS)/6_final.def,final.def)
	$(call hand_off,$(BUSES_BUILD),$@,final.gds)

# The change must leave TopVia1 and TopMetal1 as they were in release 1.2's
# GDS. Sign-off's frozen check holds the layers below, and TopMetal1 only as
# the database's vias, whose enclosures change with their rows. TopMetal2
# differs, which is the check's bad case.
LAYER_XOR = $(KLAYOUT_PYTHON) scripts/layer_xor.py $(BUILD)/$(MODES_BUILD)/final.gds $(BUILD)/$(BUSES_BUILD)/final.gds \
  --top annecy_rdc --layers

.PHONY: metal-only-check metal-only-bad-case
metal-only-check:
	$(LAYER_XOR) TopVia1 TopMetal1

metal-only-bad-case:
	$(LAYER_XOR) TopMetal2; test $$? -eq 1

# THE RELEASE'S TOP
# Release 1.3's top is release 1.2's with the north buses moved apart. Its
# hold record is release 1.2's ECO hold round's, since neither the scan
# output stage nor the bus change inserts a hold cell.
# Release 1.2's top (modes), release 1.1's (scan_out) and release 1.0's (eco)
# stay buildable.
RELEASE_TOP_RESULTS     := $(BUSES_RESULTS)
RELEASE_TOP_BUILD       := $(BUSES_BUILD)
RELEASE_TOP_CONFIG      := signoff/annecy_rdc_buses.toml
RELEASE_TOP_SIGNOFF     := $(BUILD)/signoff/annecy_rdc-buses
RELEASE_TOP_HOLD_RECORD := $(MODES_HOLD_RESULTS)/hold_record_eco.txt

# CHECKS
.PHONY: pair-check top-check pair-early top-early pair-flow-check top-flow-check
pair-check:
	$(PYTHON) scripts/check_floorplan.py rdc_pair --def $(BUILD)/rdc_pair/placed.def \
	  --plan $(FLOW_BUILD)/plan.json --config flow/rdc_pair/config.mk \
	  --floorplan $(FLOW_BUILD)/rdc_pair/floorplan.mk --pending signoff/pending

top-check:
	$(PYTHON) scripts/check_floorplan.py annecy_rdc --def $(BUILD)/annecy_rdc/placed.def \
	  --plan $(FLOW_BUILD)/plan.json --config flow/annecy_rdc/config.mk \
	  --floorplan $(FLOW_BUILD)/annecy_rdc/floorplan.mk --lef $(PAIR_ABSTRACT)/rdc_pair.lef \
	  --pair-def $(BUILD)/rdc_pair/placed.def --pending signoff/pending

# early LEVEL: sign-off's constraint checks on the placed layout.
define early
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def -j $(NUM_CORES) \
	  --out $(FLOW_BUILD)/$(1)/early > $(FLOW_BUILD)/$(1)/early.log 2>&1; \
	  status=$$?; tail -12 $(FLOW_BUILD)/$(1)/early.log; \
	  test $$status -eq 0 && grep -q '^SIGNOFF PARTIAL' $(FLOW_BUILD)/$(1)/early.log
endef

pair-early:
	$(call early,rdc_pair)

top-early:
	$(call early,annecy_rdc)

# flow_check LEVEL: the flow's counts on the level's furthest stage whose
# database is newer than the one before it, held against the open items.
CHECK_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final

# The top's checks read release 1.2's variant once it has a clock tree.
check_variant = $(if $(and $(filter annecy_rdc,$(1)),$(wildcard $(MODES_RESULTS)/4_cts.odb)),modes,base)
check_dir     = $(FLOW_BUILD)/$(1)/$(2)/ihp-sg13g2/$(1)/$(call check_variant,$(1))

define flow_report
	cd $(call check_dir,$(1),results) && stage=; previous=; \
	for candidate in $(CHECK_STAGES); do \
	  if [ -f $$candidate.odb ] && { [ -z "$$previous" ] || [ ! $$previous.odb -nt $$candidate.odb ]; }; then \
	    stage=$$candidate; previous=$$candidate; \
	  else break; fi; \
	done; \
	test -n "$$stage" || { echo "$(1) has no placed stage"; exit 1; }; \
	cd $(ROOT) && $(call orfs,$(1),run FLOW_VARIANT=$(call check_variant,$(1)) \
	  RUN_SCRIPT=$(FLOW_DIR)/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
	  CHECK_HOLD_MODES=$(if $(filter modes,$(call check_variant,$(1))),1,0) \
	  CHECK_STAGE=$$stage CHECK_REPORT=$(FLOW_BUILD)/$(1)/flow_checks.rpt \
	  CHECK_SRAM_REPORT=$(FLOW_BUILD)/$(1)/sram_clock.rpt \
	  CHECK_CLOCK_REPORT=$(FLOW_BUILD)/$(1)/clock_latency.new) > $(FLOW_BUILD)/$(1)/flow_checks.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/$(1)/flow_checks.log; exit 1; }
	cmp -s $(FLOW_BUILD)/$(1)/clock_latency.new $(FLOW_BUILD)/$(1)/clock_latency.rpt || \
	  mv $(FLOW_BUILD)/$(1)/clock_latency.new $(FLOW_BUILD)/$(1)/clock_latency.rpt
endef

define flow_check
	$(call flow_report,$(1))
	$(PYTHON) scripts/check_flow.py $(1) --report $(FLOW_BUILD)/$(1)/flow_checks.rpt \
	  --sram $(FLOW_BUILD)/$(1)/sram_clock.rpt --drc $(call check_dir,$(1),reports)/5_route_drc.rpt \
	  --clock $(FLOW_BUILD)/$(1)/clock_latency.rpt $(2) \
	  $(if $(filter modes,$(call check_variant,$(1))),--variant modes) \
	  --logs $(call logs_dir,$(1))/1_synth.log $(wildcard $(call check_dir,$(1),logs)/4_1_cts.log) \
	  --pending signoff/pending
endef

# The partition's own clock latency, to which the top pads each partition's
# clock (flow/clock_root.tcl), comes from the same report. The top's clock
# tree follows the report's stamp, not the report, because make -n takes a
# report that is kept when unchanged as remade. The stamp changes with the
# partition's views, which resynthesize the top anyway.
$(FLOW_BUILD)/rdc_pair/clock_latency.stamp: $(pair_RESULTS)/$(PAIR_VIEWS_FROM).odb
	$(call flow_report,rdc_pair)
	test -f $(FLOW_BUILD)/rdc_pair/clock_latency.rpt
	touch $@

$(top_RESULTS)/4_cts.odb: $(FLOW_BUILD)/rdc_pair/clock_latency.stamp

pair-flow-check:
	$(call flow_check,rdc_pair,--clock-name clk)

top-flow-check:
	$(call flow_check,annecy_rdc,--block-clock $(FLOW_BUILD)/rdc_pair/clock_latency.rpt)

# CI
# The flow at full size, each level as far as it is known to go, then every
# check on what it reached. A stage that fails ends the level's run, and the
# checks still run on the stages before it. The top runs to its placement,
# from which release 1.2's variant starts, and that variant to its final
# layout with the ECO and the scan output stage, whose netlist the
# equivalence proof needs with scan_out compared, then through release
# 1.3's bus change, which adds about a minute.
CI_STAGE_rdc_pair   := gds
CI_STAGE_annecy_rdc := buses

.PHONY: ci-flow
ci-flow:
	@failed=0; start=$$(date +%s); \
	step() { echo "=== $$1 ($$(( $$(date +%s) - start )) s)"; shift; "$$@" || { echo "--- failed"; failed=1; }; }; \
	step "partition to $(CI_STAGE_rdc_pair)" $(MAKE) -s --no-print-directory pair-$(CI_STAGE_rdc_pair); \
	step "partition views" $(MAKE) -s --no-print-directory pair-views; \
	step "top to placement" $(MAKE) -s --no-print-directory top-place; \
	step "top to $(CI_STAGE_annecy_rdc)" $(MAKE) -s --no-print-directory top-$(CI_STAGE_annecy_rdc); \
	step "partition constraints" $(MAKE) -s --no-print-directory pair-early; \
	step "top constraints" $(MAKE) -s --no-print-directory top-early; \
	step "partition floorplan" $(MAKE) -s --no-print-directory pair-check; \
	step "top floorplan" $(MAKE) -s --no-print-directory top-check; \
	step "partition flow" $(MAKE) -s --no-print-directory pair-flow-check; \
	step "top flow" $(MAKE) -s --no-print-directory top-flow-check; \
	echo "=== ci-flow took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# SIGN-OFF
# Every level from its RTL to GDS, ECOs included, then a whole sign-off run
# of the partition and of the release's top, then the project's own checks
# on the final layouts. It runs outside CI. The sign-off runs write their
# figures to runs/signoff.csv, and each step's time is printed. The layouts
# step prints the MD5 sums of the final DEFs. The bus checks hold the bus
# stage's change to TopMetal2 and TopVia2, to the kit's recommended rules and
# to the current density of the supply wires. The routed top of the base
# variant with its ECO and scan output stage (top-gds, top-eco,
# top-scan-out), which releases 1.0 and 1.1 were, and the earlier releases'
# sign-off runs (signoff-release-1.1, signoff-release-1.2) stay buildable
# but are not part of it.
SIGNOFF_STEPS := layouts pair-signoff buses-signoff own-checks bus-checks test-windows sim-checks ir-shift

.PHONY: signoff signoff-layouts signoff-pair-signoff signoff-buses-signoff signoff-modes-signoff \
  signoff-top-signoff signoff-eco-signoff signoff-release-1.1 signoff-release-1.2 bus-checks
signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  target=$$step; case $$step in layouts|*-signoff) target=signoff-$$step;; esac; \
	  $(MAKE) --no-print-directory $$target || { failed=1; echo "=== $$step FAILED"; }; \
	  echo "=== $$step took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$failed

signoff-layouts:
	$(MAKE) --no-print-directory pair-gds pair-views top-modes top-buses
	cd $(BUILD) && md5sum rdc_pair/final.def $(MODES_BUILD)/final.def $(BUSES_BUILD)/final.def

signoff-pair-signoff:
	signoff run signoff/rdc_pair.toml --record -j $(NUM_CORES)

signoff-buses-signoff:
	signoff run $(RELEASE_TOP_CONFIG) --record -j $(NUM_CORES)

signoff-modes-signoff:
	signoff run signoff/annecy_rdc_modes.toml --record -j $(NUM_CORES)

bus-checks:
	@failed=0; \
	$(MAKE) --no-print-directory metal-only-check || failed=1; \
	$(MAKE) --no-print-directory recommended-rules GDS=$(BUILD)/$(BUSES_BUILD)/final.gds || failed=1; \
	$(MAKE) --no-print-directory current-density SIGNOFF_RUN=$(RELEASE_TOP_SIGNOFF) \
	  LAYOUT_DEF=$(BUILD)/$(BUSES_BUILD)/final.def || failed=1; \
	exit $$failed

signoff-top-signoff:
	signoff run signoff/annecy_rdc.toml --record -j $(NUM_CORES)

signoff-eco-signoff:
	signoff run signoff/annecy_rdc_scan_out.toml --record -j $(NUM_CORES)

signoff-release-1.1:
	$(MAKE) --no-print-directory signoff-top-signoff
	$(MAKE) --no-print-directory signoff-eco-signoff

signoff-release-1.2:
	$(MAKE) --no-print-directory signoff-modes-signoff

# PICTURES
# Each level's final layout with its cells coloured by unit, for the README.
# PICTURE_BUILD may name another build folder, which is only read.
PICTURE_BUILD ?= $(BUILD)
PICTURE_CLOCK_rdc_pair   := clk
PICTURE_CLOCK_annecy_rdc := clk_sample
PICTURE_WIDTH_rdc_pair   := 1000
PICTURE_WIDTH_annecy_rdc := 800
PICTURE_LEFS_rdc_pair    := $(CELL_LEF) $(LEFS_rdc_pair)
PICTURE_DEF_rdc_pair     := $(PICTURE_BUILD)/rdc_pair/final.def
PICTURE_DEF_annecy_rdc   := $(PICTURE_BUILD)/$(RELEASE_TOP_BUILD)/final.def
PICTURE_LEFS_annecy_rdc  := $(CELL_LEF) $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) \
                            $(PICTURE_BUILD)/flow/rdc_pair/abstract/rdc_pair.lef

# The north edge around the first taps, TopMetal1, TopVia2 and TopMetal2
# only, in release 1.2's and release 1.3's GDS, and in release 1.3's around
# the second taps, whose VSS tap keeps its underpass.
NORTH_EDGE_BOX        := 300 2030 460 2088
NORTH_EDGE_SECOND_BOX := 905 2030 1065 2088

.PHONY: north-pictures
north-pictures:
	$(KLAYOUT_PYTHON) scripts/north_edge_picture.py $(PICTURE_BUILD)/$(MODES_BUILD)/final.gds \
	  doc/img/north_edge_1_2.png --box $(NORTH_EDGE_BOX) --width 800
	$(KLAYOUT_PYTHON) scripts/north_edge_picture.py $(PICTURE_BUILD)/$(BUSES_BUILD)/final.gds \
	  doc/img/north_edge_1_3.png --box $(NORTH_EDGE_BOX) --width 800
	$(KLAYOUT_PYTHON) scripts/north_edge_picture.py $(PICTURE_BUILD)/$(BUSES_BUILD)/final.gds \
	  doc/img/north_edge_1_3_underpass.png --box $(NORTH_EDGE_SECOND_BOX) --width 800

.PHONY: pictures
pictures:
	$(foreach level,rdc_pair annecy_rdc,QT_QPA_PLATFORM=offscreen $(PYTHON) flow/unit_picture.py $(level) \
	  --def $(PICTURE_DEF_$(level)) $(foreach lef,$(PICTURE_LEFS_$(level)),--lef $(lef)) \
	  --clock-pin $(PICTURE_CLOCK_$(level)) --width $(PICTURE_WIDTH_$(level)) -o doc/img/$(level)_units.png &&) true

-include mk/sim.mk
-include mk/handoff.mk
-include mk/checks.mk

# The top's final layout is the release's.
IR_SHIFT_RESULTS_annecy_rdc = $(RELEASE_TOP_RESULTS)
-include mk/ir_shift.mk
-include mk/recommended.mk
-include mk/current.mk
