# OWN CHECKS
# Timing, clock tree and shift stagger of the flat design across the levels,
# the hold-buffer share and the scan tails' clock domains.
CHECKS_BUILD   := $(BUILD)/checks
CHECKS_THREADS ?= 2

# Whole sign-off runs of each level, whose layout netlist and extracted
# parasitics the flat checks read.
# The top's is the release's.
PAIR_SIGNOFF ?= $(BUILD)/signoff/rdc_pair
TOP_SIGNOFF  ?= $(RELEASE_TOP_SIGNOFF)
SLOW_SPEF    := parasitics/slow_1p08V_125C.spef
FAST_SPEF    := parasitics/fast_1p32V_m40C.spef
PAIR_NETLIST := $(PAIR_SIGNOFF)/layout/final.v
PAIR_SPEFS   := slow=$(PAIR_SIGNOFF)/$(SLOW_SPEF) fast=$(PAIR_SIGNOFF)/$(FAST_SPEF)

# Until the top has a sign-off run, its latest flow stage stands in, with
# wires estimated from placement at both corners.
TOP_ESTIMATE_STAGE ?= 4_cts
TOP_ESTIMATE       := $(CHECKS_BUILD)/top_estimate
ESTIMATE_ODB       := $(top_RESULTS)/$(TOP_ESTIMATE_STAGE).odb
ifneq ($(wildcard $(TOP_SIGNOFF)/layout/final.v),)
TOP_NETLIST := $(TOP_SIGNOFF)/layout/final.v
TOP_SPEFS   := slow=$(TOP_SIGNOFF)/$(SLOW_SPEF) fast=$(TOP_SIGNOFF)/$(FAST_SPEF)
else
TOP_NETLIST := $(TOP_ESTIMATE)/annecy_rdc.v
TOP_SPEFS   := slow=$(TOP_ESTIMATE)/annecy_rdc.spef fast=$(TOP_ESTIMATE)/annecy_rdc.spef
endif

# These checks only read the flow's results and never start a flow stage, so
# their inputs are compared by date in the recipes and are no prerequisites.
.PHONY: top-estimate
top-estimate:
ifeq ($(wildcard $(TOP_SIGNOFF)/layout/final.v),)
	@test -f $(ESTIMATE_ODB) || { echo "no $(ESTIMATE_ODB) to estimate the top from"; exit 1; }
	@if [ ! -f $(TOP_NETLIST) ] || [ $(ESTIMATE_ODB) -nt $(TOP_NETLIST) ]; then \
	  mkdir -p $(TOP_ESTIMATE) && \
	  LAYOUT_ODB=$(ESTIMATE_ODB) LAYOUT_DEF=$(TOP_ESTIMATE)/annecy_rdc.def \
	    $(OPENROAD_EXE) -exit scripts/odb_to_def.tcl > $(TOP_ESTIMATE)/def.log 2>&1 && \
	  LAYOUT_LEFS='$(TECH_LEF) $(CELL_LEF) $(LEFS_annecy_rdc)' \
	    LAYOUT_LIBERTY='$(CELL_LIB_SLOW) $(SYNTH_MACRO_LIBS_annecy_rdc)' \
	    LAYOUT_DEF=$(TOP_ESTIMATE)/annecy_rdc.def LAYOUT_SPEF=$(TOP_ESTIMATE)/annecy_rdc.spef \
	    LAYOUT_NETLIST=$(TOP_NETLIST) \
	    openroad -no_splash -threads $(CHECKS_THREADS) -exit scripts/estimate_parasitics.tcl \
	    > $(TOP_ESTIMATE)/estimate.log 2>&1 || { tail -20 $(TOP_ESTIMATE)/def.log $(TOP_ESTIMATE)/estimate.log; exit 1; }; \
	fi
endif

# FLAT TIMING
# One run times every mode at both corners, and the three checks judge it.
# It runs again when any of its inputs is newer than its last run, or missing.
FLAT := $(CHECKS_BUILD)/flat
PAIR_VIEWS := $(BUILD)/rdc_pair/rdc_pair.lef $(BUILD)/rdc_pair/rdc_pair_slow.lib $(BUILD)/rdc_pair/rdc_pair_fast.lib
FLAT_INPUTS := $(TOP_NETLIST) $(foreach spef,$(TOP_SPEFS) $(PAIR_SPEFS),$(lastword $(subst =, ,$(spef)))) \
  $(PAIR_NETLIST) $(wildcard flow/constraints/annecy_rdc.*.sdc) \
  scripts/flat_timing.tcl scripts/clock_tree_report.tcl scripts/stagger.tcl scripts/flat_checks.py \
  $(PAIR_VIEWS)

.PHONY: own-flat own-timing own-clock-tree own-stagger own-hold-share own-chains own-checks own-bad-cases
own-flat: top-estimate
	@if ls $(FLAT_INPUTS) > /dev/null 2>&1 && [ -f $(FLAT)/run.stamp ] && \
	    [ -z "$$(find $(FLAT_INPUTS) -newer $(FLAT)/run.stamp)" ]; then \
	  echo "the flat run is newer than its inputs"; \
	else \
	  rm -f $(FLAT)/run.stamp && \
	  $(PYTHON) scripts/flat_checks.py run --out $(FLAT) --jobs $(CHECKS_THREADS) \
	    --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEFS) \
	    --block-netlist $(PAIR_NETLIST) --block-spef $(PAIR_SPEFS) \
	    --block-lef $(word 1,$(PAIR_VIEWS)) \
	    --block-liberty slow=$(word 2,$(PAIR_VIEWS)) fast=$(word 3,$(PAIR_VIEWS)) && \
	  touch $(FLAT)/run.stamp; \
	fi

own-timing: own-flat
	$(PYTHON) scripts/flat_checks.py timing --out $(FLAT)

own-clock-tree: own-flat
	$(PYTHON) scripts/flat_checks.py clock-tree --out $(FLAT)

own-stagger: own-flat
	$(PYTHON) scripts/flat_checks.py stagger --out $(FLAT)

# TEST WINDOWS
# The interface's tables of clock arrivals and test windows at the pins, from
# the flat run's shift and capture timing.
.PHONY: test-windows
test-windows: own-flat
	$(PYTHON) scripts/test_windows.py --out $(FLAT) --target doc/test_windows.inc

# HOLD BUFFERS
# The top's hold passes record every cell that they insert, whatever its
# name, and each recorded cell must stand in the netlist. The partition's
# flow repairs hold with the stock steps, which name their cells hold<N>.
own-hold-share: top-estimate
	$(PYTHON) scripts/hold_share.py --level annecy_rdc=$(TOP_NETLIST) rdc_pair=$(PAIR_NETLIST) --copies rdc_pair=4 \
	  $(if $(RELEASE_TOP_HOLD_RECORD),--record annecy_rdc=$(RELEASE_TOP_HOLD_RECORD))

# SCAN TAILS
# Each level's routed layout, or its placed one until it is routed.
TOP_LAYOUT  = $(firstword $(wildcard $(BUILD)/$(RELEASE_TOP_BUILD)/final.def $(BUILD)/annecy_rdc/final.def) \
  $(BUILD)/annecy_rdc/placed.def)
PAIR_LAYOUT = $(firstword $(wildcard $(BUILD)/rdc_pair/final.def) $(BUILD)/rdc_pair/placed.def)

own-chains:
	$(PYTHON) scripts/scan_chains.py --def $(TOP_LAYOUT) --pair-def $(PAIR_LAYOUT)

# ALL
own-checks:
	@failed=0; \
	for target in own-timing own-clock-tree own-stagger own-hold-share own-chains; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# Every check must fail on its bad case. The bad netlists, parasitics and
# layouts are written by a script of the cases, as no netlist is committed.
CHECK_CASES := tests/cases/checks
BAD_INPUTS  := $(CHECKS_BUILD)/cases
own-bad-cases:
	$(PYTHON) $(CHECK_CASES)/gen_cases.py $(BAD_INPUTS)
	! $(PYTHON) scripts/flat_checks.py timing --out $(CHECK_CASES)/flat
	! $(PYTHON) scripts/flat_checks.py clock-tree --out $(CHECK_CASES)/flat
	! $(PYTHON) scripts/flat_checks.py stagger --out $(CHECK_CASES)/flat
	! $(PYTHON) scripts/flat_checks.py run --out $(CHECKS_BUILD)/flat_bad --modes func --corners slow \
	  --top-netlist $(BAD_INPUTS)/top.v --block-netlist $(BAD_INPUTS)/block.v \
	  --block-spef slow=$(BAD_INPUTS)/block_cut.spef
	! $(PYTHON) scripts/flat_checks.py run --out $(CHECKS_BUILD)/flat_bad_view --modes shift --corners slow \
	  --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEFS) \
	  --block-netlist $(PAIR_NETLIST) --block-spef $(PAIR_SPEFS) \
	  --block-lef tests/cases/flat_budgets/other_block.lef
	! $(PYTHON) scripts/flat_checks.py timing --out tests/cases/flat_switch/late --modes switch --corners slow
	! $(PYTHON) scripts/flat_checks.py timing --out tests/cases/flat_switch/unreached --modes switch --corners slow
	$(PYTHON) tests/cases/flat_switch/cut_scan_enable.py $(TOP_NETLIST) $(BAD_INPUTS)/top_no_scan_en.v
	$(PYTHON) scripts/flat_checks.py run --out $(CHECKS_BUILD)/flat_bad_switch --modes switch --corners slow \
	  --top-netlist $(BAD_INPUTS)/top_no_scan_en.v --top-spef $(TOP_SPEFS) \
	  --block-netlist $(PAIR_NETLIST) --block-spef $(PAIR_SPEFS) \
	  --block-lef $(word 1,$(PAIR_VIEWS)) --block-liberty slow=$(word 2,$(PAIR_VIEWS))
	! $(PYTHON) scripts/flat_checks.py timing --out $(CHECKS_BUILD)/flat_bad_switch --modes switch --corners slow
	! $(PYTHON) scripts/flat_checks.py timing --out tests/cases/flat_switch/late_window --modes switch_shift --corners slow
	$(PYTHON) scripts/flat_checks.py run --out $(CHECKS_BUILD)/flat_bad_switch_shift --modes switch_shift --corners slow \
	  --switch-start 1.0 --top-netlist $(TOP_NETLIST) --top-spef $(TOP_SPEFS) \
	  --block-netlist $(PAIR_NETLIST) --block-spef $(PAIR_SPEFS) \
	  --block-lef $(word 1,$(PAIR_VIEWS)) --block-liberty slow=$(word 2,$(PAIR_VIEWS))
	! $(PYTHON) scripts/flat_checks.py timing --out $(CHECKS_BUILD)/flat_bad_switch_shift --modes switch_shift --corners slow
	! $(PYTHON) scripts/hold_share.py --level annecy_rdc=$(BAD_INPUTS)/top.v rdc_pair=$(BAD_INPUTS)/block.v \
	  --copies rdc_pair=4
	$(PYTHON) $(CHECK_CASES)/hold_record_cases.py --netlist $(TOP_NETLIST) --record $(RELEASE_TOP_HOLD_RECORD) \
	  --out $(BAD_INPUTS)/hold_record
	! $(PYTHON) scripts/hold_share.py --level annecy_rdc=$(BAD_INPUTS)/hold_record/renamed.v rdc_pair=$(PAIR_NETLIST) \
	  --copies rdc_pair=4 --record annecy_rdc=$(RELEASE_TOP_HOLD_RECORD)
	! $(PYTHON) scripts/hold_share.py --level annecy_rdc=$(TOP_NETLIST) rdc_pair=$(PAIR_NETLIST) \
	  --copies rdc_pair=4 --record annecy_rdc=$(BAD_INPUTS)/hold_record/added.txt
	! $(PYTHON) scripts/scan_chains.py --def $(BAD_INPUTS)/mixed_tail.def --pair-def $(BAD_INPUTS)/block.def
	$(PYTHON) $(CHECK_CASES)/enable_from_scan_en.py $(TOP_LAYOUT) $(BAD_INPUTS)/enable_from_scan_en.def
	! $(PYTHON) scripts/scan_chains.py --def $(BAD_INPUTS)/enable_from_scan_en.def --pair-def $(PAIR_LAYOUT)
