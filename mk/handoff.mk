# HAND-OFF VIEWS
# The views of both levels for chip integration, from the final databases as
# they stand. Nothing here names a layout stage as a prerequisite, so no view
# can start the flow by date; a missing database ends the run instead.
HANDOFF          ?= $(BUILD)/handoff
HANDOFF_THREADS  ?= 1
HANDOFF_SDC_MODES := func shift capture bist
HANDOFF_CORNERS   := slow typ fast

# The top's views come from the release's top, whose configuration and
# hand-off folder carry its own name.
HANDOFF_TOP_SIGNOFF  ?= $(RELEASE_TOP_SIGNOFF)
HANDOFF_PAIR_SIGNOFF ?= $(BUILD)/signoff/rdc_pair
HANDOFF_TOP_ODB      := $(RELEASE_TOP_RESULTS)/6_final.odb
HANDOFF_TOP_DEF      := $(RELEASE_TOP_RESULTS)/6_final.def
HANDOFF_PAIR_ODB     := $(call results_dir,rdc_pair)/6_final.odb
HANDOFF_CONFIG_annecy_rdc := $(RELEASE_TOP_CONFIG)
HANDOFF_CONFIG_rdc_pair   := signoff/rdc_pair.toml

# The partition's views as the top and its sign-off read them
HANDOFF_PAIR_VIEWS := $(BUILD)/rdc_pair

# Corner names of the cells and parasitics, and of the SRAMs. The kit's fast
# SRAM views are characterized at -55 C, and sign-off reads them at its fast
# corner as well.
CORNER_slow      := slow_1p08V_125C
CORNER_typ       := typ_1p20V_25C
CORNER_fast      := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ  := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C

# handoff_libs LEVEL CORNER: the libraries a timing session of LEVEL reads
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(2)).lib \
  $(foreach sram,$(if $(filter annecy_rdc,$(1)),$(TOP_SRAMS),$(PAIR_SRAMS)),$(SRAM_VIEWS)/lib/$(sram)_$(SRAM_CORNER_$(2)).lib) \
  $(if $(filter annecy_rdc,$(1)),$(HANDOFF_PAIR_VIEWS)/rdc_pair_$(2).lib)

HANDOFF_FILL_CELLS := sg13g2_fill_*

HANDOFF_LEFS_annecy_rdc := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) \
  $(HANDOFF_PAIR_VIEWS)/rdc_pair.lef
HANDOFF_LEFS_rdc_pair   := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(PAIR_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)

# handoff_session VIEW OUTPUT LOG VARIABLES: one view in a session of its own
handoff_session = env HANDOFF_VIEW=$(1) HANDOFF_OUT=$(2) $(4) \
  $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit scripts/handoff_view.tcl > $(3) 2>&1 || \
  { tail -5 $(3); echo "the $(1) view $(2) failed"; exit 1; }

# handoff_level LEVEL ODB SIGNOFF: the views that both levels share. The
# netlists and GDS are the files that the level's sign-off configuration
# reads, and the parasitics those of its sign-off run.
define handoff_level
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs
	gds=$$($(PYTHON) scripts/handoff.py files $(HANDOFF_CONFIG_$(1)) gds --build $(BUILD)) && cp $$gds $(HANDOFF)/$(1)/$(1).gds
	def=$$($(PYTHON) scripts/handoff.py files $(HANDOFF_CONFIG_$(1)) def --build $(BUILD)) && \
	$(call handoff_session,netlist,$(HANDOFF)/$(1)/$(1).v,$(HANDOFF)/logs/$(1)_netlist.log,\
	  HANDOFF_DEF=$$def HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_FILL_CELLS='$(HANDOFF_FILL_CELLS)')
	def=$$($(PYTHON) scripts/handoff.py files $(HANDOFF_CONFIG_$(1)) def --build $(BUILD)) && \
	$(call handoff_session,netlist_supply,$(HANDOFF)/$(1)/$(1).pg.v,$(HANDOFF)/logs/$(1)_netlist_supply.log,\
	  HANDOFF_DEF=$$def HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_FILL_CELLS='$(HANDOFF_FILL_CELLS)')
	cp $(3)/parasitics/$(CORNER_slow).spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(3)/parasitics/$(CORNER_fast).spef $(HANDOFF)/$(1)/$(1)_fast.spef
	for mode in $(HANDOFF_SDC_MODES); do \
	  $(call handoff_session,sdc,$(HANDOFF)/$(1)/$(1).$$mode.sdc,$(HANDOFF)/logs/$(1)_$$mode.log,\
	    HANDOFF_ODB=$(2) HANDOFF_LIBERTY='$(call handoff_libs,$(1),slow)' \
	    HANDOFF_SPEF=$(3)/parasitics/$(CORNER_slow).spef HANDOFF_SDC=$(ROOT)/flow/constraints/$(1).$$mode.sdc); \
	done
endef

# The top's timing views come from its functional mode.
handoff_liberty = $(call handoff_session,liberty,$(HANDOFF)/annecy_rdc/annecy_rdc_$(1).lib,\
  $(HANDOFF)/logs/annecy_rdc_$(1).log,HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
  HANDOFF_LIBERTY='$(call handoff_libs,annecy_rdc,$(1))' \
  HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$(CORNER_$(1)).spef \
  HANDOFF_SDC=$(ROOT)/flow/constraints/annecy_rdc.func.sdc HANDOFF_LIBRARY=annecy_rdc_$(1))

HANDOFF_INPUTS := $(HANDOFF_TOP_ODB) $(HANDOFF_PAIR_ODB) $(HANDOFF_TOP_DEF) $(call results_dir,rdc_pair)/6_final.def \
  $(foreach level,TOP PAIR,$(foreach corner,slow typ fast,$(HANDOFF_$(level)_SIGNOFF)/parasitics/$(CORNER_$(corner)).spef) \
    $(HANDOFF_$(level)_SIGNOFF)/report.json) \
  $(foreach view,rdc_pair.lef $(foreach corner,$(HANDOFF_CORNERS),rdc_pair_$(corner).lib),$(HANDOFF_PAIR_VIEWS)/$(view))

.PHONY: handoff handoff-views handoff-check handoff-bad-cases
handoff: handoff-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check
	$(PYTHON) scripts/handoff.py manifest --views $(HANDOFF) --out $(HANDOFF)/manifest.txt \
	  --level annecy_rdc=$(HANDOFF_TOP_SIGNOFF)/report.json:$(HANDOFF_TOP_DEF):$(RELEASE_TOP_BUILD) \
	  --level rdc_pair=$(HANDOFF_PAIR_SIGNOFF)/report.json:$(call results_dir,rdc_pair)/6_final.def

handoff-views:
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "missing $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0 || { echo "the hand-off reads the final databases and sign-off runs as they are: build them first"; exit 1; }
	rm -rf $(HANDOFF)
	$(call handoff_level,annecy_rdc,$(HANDOFF_TOP_ODB),$(HANDOFF_TOP_SIGNOFF))
	$(call handoff_level,rdc_pair,$(HANDOFF_PAIR_ODB),$(HANDOFF_PAIR_SIGNOFF))

# The top's own abstract and timing views, one session a corner
	$(call handoff_session,lef,$(HANDOFF)/annecy_rdc/annecy_rdc.lef,$(HANDOFF)/logs/annecy_rdc_lef.log,\
	  HANDOFF_ODB=$(HANDOFF_TOP_ODB))
	$(call handoff_liberty,slow)
	$(call handoff_liberty,typ)
	$(call handoff_liberty,fast)

# The partition's, as the top reads them
	cp $(HANDOFF_PAIR_VIEWS)/rdc_pair.lef $(HANDOFF)/rdc_pair/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_PAIR_VIEWS)/rdc_pair_$$corner.lib $(HANDOFF)/rdc_pair/ || exit 1; done

# CHECKS
# The top's abstract against the DEF of its database, and each Liberty view
# against the timer on that database at the view's corner. HANDOFF_VIEWS may
# name other views to check, as the bad cases do.
HANDOFF_VIEWS  ?= $(HANDOFF)/annecy_rdc
HANDOFF_TIMING ?= $(HANDOFF)/checks

handoff-check:
	mkdir -p $(HANDOFF_TIMING)
	@failed=0; \
	$(PYTHON) scripts/check_handoff.py lef --lef $(HANDOFF_VIEWS)/annecy_rdc.lef \
	  --def $(HANDOFF_TOP_DEF) --macro annecy_rdc || failed=1; \
	for corner in $(HANDOFF_CORNERS); do \
	  if [ ! -f $(HANDOFF_TIMING)/timing_$$corner.txt ] || [ $(HANDOFF_TOP_ODB) -nt $(HANDOFF_TIMING)/timing_$$corner.txt ]; then \
	    case $$corner in \
	      slow) libs='$(call handoff_libs,annecy_rdc,slow)'; spef=$(CORNER_slow);; \
	      typ) libs='$(call handoff_libs,annecy_rdc,typ)'; spef=$(CORNER_typ);; \
	      fast) libs='$(call handoff_libs,annecy_rdc,fast)'; spef=$(CORNER_fast);; \
	    esac; \
	    rm -f $(HANDOFF_TIMING)/timing_$$corner.txt; \
	    HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LIBERTY="$$libs" HANDOFF_CORNER=$$corner \
	      HANDOFF_SPEF=$(HANDOFF_TOP_SIGNOFF)/parasitics/$$spef.spef \
	      HANDOFF_SDC=$(ROOT)/flow/constraints/annecy_rdc.func.sdc \
	      HANDOFF_TIMING=$(HANDOFF_TIMING)/timing_$$corner.part \
	      $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit scripts/handoff_port_timing.tcl \
	      > $(HANDOFF_TIMING)/timing_$$corner.log 2>&1 && \
	      mv $(HANDOFF_TIMING)/timing_$$corner.part $(HANDOFF_TIMING)/timing_$$corner.txt || \
	      { tail -5 $(HANDOFF_TIMING)/timing_$$corner.log; failed=1; continue; }; \
	  fi; \
	  $(PYTHON) scripts/check_handoff.py liberty --liberty $(HANDOFF_VIEWS)/annecy_rdc_$$corner.lib \
	    --timing $(HANDOFF_TIMING)/timing_$$corner.txt --cell annecy_rdc --corner $$corner || failed=1; \
	done; \
	exit $$failed

# Every check fails on a damaged view, written from the real ones by the
# script of the cases, since no view is committed.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD   := $(HANDOFF)/bad

handoff-bad-cases:
	$(PYTHON) $(HANDOFF_CASES)/gen_cases.py --views $(HANDOFF)/annecy_rdc --timing $(HANDOFF)/checks \
	  --report $(HANDOFF_TOP_SIGNOFF)/report.json --out $(HANDOFF_BAD)
	@failed=0; \
	for case in $$(cat $(HANDOFF_BAD)/cases.txt); do \
	  if $(MAKE) -s --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check HANDOFF_VIEWS=$(HANDOFF_BAD)/$$case \
	      HANDOFF_TIMING=$(HANDOFF_BAD)/$$case/checks > $(HANDOFF_BAD)/$$case.log 2>&1; then \
	    echo "bad case $$case passed"; failed=1; \
	  else \
	    echo "bad case $$case fails: $$(grep -m1 '^  ' $(HANDOFF_BAD)/$$case.log || tail -1 $(HANDOFF_BAD)/$$case.log)"; \
	  fi; \
	done; \
	if $(PYTHON) scripts/handoff.py manifest --views $(HANDOFF) --out $(HANDOFF_BAD)/manifest.txt \
	    --level annecy_rdc=$(HANDOFF_BAD)/report.json:$(HANDOFF_TOP_DEF):$(RELEASE_TOP_BUILD) \
	    --level rdc_pair=$(HANDOFF_PAIR_SIGNOFF)/report.json:$(call results_dir,rdc_pair)/6_final.def > $(HANDOFF_BAD)/manifest.log 2>&1; then \
	  echo "bad case manifest passed"; failed=1; \
	else \
	  echo "bad case manifest fails: $$(tail -1 $(HANDOFF_BAD)/manifest.log)"; \
	fi; \
	exit $$failed
