# SHIFT IR DROP
# Static IR drop of a 50 MHz scan shift with random fill on each level's
# final layout, at the typical corner, against the level's share of the
# supply drop. The partition runs first, since every copy of it draws its
# own shift power at the top.
IR_SHIFT_BUILD    = $(BUILD)/checks_ir_shift
IR_SHIFT_SIM      = tools/ir_shift_sim.sh
IR_SHIFT_THREADS ?= 4
CELL_LIB_TYP      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

IR_SHIFT_RESULTS_rdc_pair   ?= $(call results_dir,rdc_pair)
IR_SHIFT_RESULTS_annecy_rdc ?= $(call results_dir,annecy_rdc)

# The top is fed where its sign-off configuration feeds it.
IR_SHIFT_CONFIG_annecy_rdc ?= $(RELEASE_TOP_CONFIG)

# The final stage writes its DEF, netlist and parasitics from its database.
# A whole sign-off run's typical SPEF can stand in for its parasitics.
IR_SHIFT_SPEF_rdc_pair   ?= $(IR_SHIFT_RESULTS_rdc_pair)/6_final.spef
IR_SHIFT_SPEF_annecy_rdc ?= $(IR_SHIFT_RESULTS_annecy_rdc)/6_final.spef

IR_SHIFT_LIBS_rdc_pair    = $(CELL_LIB_TYP) $(foreach sram,$(PAIR_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
IR_SHIFT_LIBS_annecy_rdc  = $(CELL_LIB_TYP) $(foreach sram,$(TOP_SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) \
                            $(PAIR_ABSTRACT)/rdc_pair_typ.lib
IR_SHIFT_BLOCKS_rdc_pair   =
IR_SHIFT_BLOCKS_annecy_rdc = --block rdc_pair=$(IR_SHIFT_BUILD)/rdc_pair/result.json

# ir_shift_activity LEVEL FOLDER OPTIONS
define ir_shift_activity
	$(IR_SHIFT_SIM) $(1) --out $(2) --netlist $(IR_SHIFT_RESULTS_$(1))/6_final.v \
	  --pair-netlist $(IR_SHIFT_RESULTS_rdc_pair)/6_final.v $(3)
endef

# ir_shift_drop LEVEL FOLDER ACTIVITY CONFIG
define ir_shift_drop
	$(PYTHON) scripts/ir_shift.py run $(1) --out $(2) --activity $(3) --config $(4) \
	  --def $(IR_SHIFT_RESULTS_$(1))/6_final.def --database $(IR_SHIFT_RESULTS_$(1))/6_final.odb \
	  --lef $(TECH_LEF) $(CELL_LEF) $(LEFS_$(1)) --liberty $(IR_SHIFT_LIBS_$(1)) \
	  --spef $(IR_SHIFT_SPEF_$(1)) --sdc flow/constraints/$(1).shift.sdc \
	  --limits signoff/$(1).limits.toml $(IR_SHIFT_BLOCKS_$(1)) --threads $(IR_SHIFT_THREADS)
endef

.PHONY: ir-shift ir-shift-pair ir-shift-top ir-shift-bad-case
ir-shift:
	@failed=0; \
	$(MAKE) --no-print-directory ir-shift-pair || failed=1; \
	$(MAKE) --no-print-directory ir-shift-top || failed=1; \
	exit $$failed

ir-shift-pair:
	$(call ir_shift_activity,rdc_pair,$(IR_SHIFT_BUILD)/rdc_pair,)
	$(call ir_shift_drop,rdc_pair,$(IR_SHIFT_BUILD)/rdc_pair,$(IR_SHIFT_BUILD)/rdc_pair/window.json,signoff/rdc_pair.toml)

ir-shift-top:
	$(call ir_shift_activity,annecy_rdc,$(IR_SHIFT_BUILD)/annecy_rdc,)
	$(call ir_shift_drop,annecy_rdc,$(IR_SHIFT_BUILD)/annecy_rdc,$(IR_SHIFT_BUILD)/annecy_rdc/window.json,$(IR_SHIFT_CONFIG_annecy_rdc))

# The check must fail on each bad case, and for the reason that the case
# stands for. The cases run on the partition, which is quicker.
IR_SHIFT_CASES  = tests/cases/ir_shift
IR_SHIFT_BAD    = $(IR_SHIFT_BUILD)/cases
IR_SHIFT_RANDOM = $(IR_SHIFT_BAD)/random/window.json
ir-shift-bad-case:
	$(call ir_shift_activity,rdc_pair,$(IR_SHIFT_BAD)/random,)
	! $(call ir_shift_drop,rdc_pair,$(IR_SHIFT_BAD)/off_grid,$(IR_SHIFT_RANDOM),$(IR_SHIFT_CASES)/off_grid.toml) \
	  > $(IR_SHIFT_BAD)/off_grid.log 2>&1 && grep 'lies on no wire' $(IR_SHIFT_BAD)/off_grid.log
	! $(call ir_shift_drop,rdc_pair,$(IR_SHIFT_BAD)/one_corner,$(IR_SHIFT_RANDOM),$(IR_SHIFT_CASES)/one_corner.toml) \
	  > $(IR_SHIFT_BAD)/one_corner.log 2>&1 && grep 'V against 0.48%' $(IR_SHIFT_BAD)/one_corner.log
	$(call ir_shift_activity,rdc_pair,$(IR_SHIFT_BAD)/zero_fill,$$(cat $(IR_SHIFT_CASES)/zero_fill.options))
	! $(call ir_shift_drop,rdc_pair,$(IR_SHIFT_BAD)/zero_fill,$(IR_SHIFT_BAD)/zero_fill/window.json,signoff/rdc_pair.toml) \
	  > $(IR_SHIFT_BAD)/zero_fill.log 2>&1 && grep 'not those of random fill' $(IR_SHIFT_BAD)/zero_fill.log
	mkdir -p $(IR_SHIFT_BAD)/cut_dump
	sed 's|"vcd": .*|"vcd": "$(IR_SHIFT_BAD)/cut_dump/shift.vcd",|' $(IR_SHIFT_RANDOM) > $(IR_SHIFT_BAD)/cut_dump/window.json
	head -c $$(($$(stat -c %s $(IR_SHIFT_BAD)/random/shift.vcd) * 3 / 4)) $(IR_SHIFT_BAD)/random/shift.vcd \
	  > $(IR_SHIFT_BAD)/cut_dump/shift.vcd
	! $(call ir_shift_drop,rdc_pair,$(IR_SHIFT_BAD)/cut_dump,$(IR_SHIFT_BAD)/cut_dump/window.json,signoff/rdc_pair.toml) \
	  > $(IR_SHIFT_BAD)/cut_dump.log 2>&1 && grep 'ps, the window from' $(IR_SHIFT_BAD)/cut_dump.log
	! $(call ir_shift_drop,rdc_pair,$(IR_SHIFT_BAD)/no_dump,$(IR_SHIFT_BAD)/no_dump/window.json,signoff/rdc_pair.toml) \
	  > $(IR_SHIFT_BAD)/no_dump.log 2>&1 && grep 'no activity description' $(IR_SHIFT_BAD)/no_dump.log
	! $(PYTHON) scripts/ir_shift.py judge --out $(IR_SHIFT_CASES)/unfinished \
	  > $(IR_SHIFT_BAD)/unfinished.log 2>&1 && grep 'did not finish' $(IR_SHIFT_BAD)/unfinished.log

# DROP MAPS
# Each level's drop at the functional workload (sign-off's run) and in shift
# (the shift check's), as pictures for the documents, with the worst logic
# cells of each net in a generated table. The top's is the release's.
IR_MAP_WORKLOADS := func shift
IR_MAP_LIMIT_rdc_pair   := 0.48
IR_MAP_LIMIT_annecy_rdc := 1.12
IR_MAP_TABLE := doc/ir_worst.inc

.PHONY: ir-maps
ir-maps:
	@printf '%s\n\n' '.. Generated by make ir-maps (scripts/drop_map.py) from the drop of the final layouts; do not edit.' > $(IR_MAP_TABLE).new
	@printf '%s\n' '.. list-table::' '   :header-rows: 1' '' '   * - level' '     - workload' '     - net' \
	  '     - instance' '     - x, y (um)' '     - drop' >> $(IR_MAP_TABLE).new
	@set -e; for level in annecy_rdc rdc_pair; do for workload in $(IR_MAP_WORKLOADS); do \
	  case $$level in annecy_rdc) def=$(BUILD)/$(RELEASE_TOP_BUILD)/final.def; run=$(RELEASE_TOP_SIGNOFF);; \
	    *) def=$(BUILD)/$$level/final.def; run=$(BUILD)/signoff/$$level;; esac; \
	  case $$workload in func) folder=$$run/ir;; shift) folder=$(IR_SHIFT_BUILD)/$$level;; esac; \
	  limit=$$(case $$level in rdc_pair) echo $(IR_MAP_LIMIT_rdc_pair);; *) echo $(IR_MAP_LIMIT_annecy_rdc);; esac); \
	  $(PYTHON) scripts/drop_map.py --def $$def --limit-pct $$limit --worst 3 \
	    --voltages VDD $$folder/VDD.voltage.csv --voltages VSS $$folder/VSS.voltage.csv \
	    -o doc/img/ir_$${level}_$$workload.png > $(BUILD)/ir_map_$${level}_$$workload.txt; \
	  grep '^FIGURE' $(BUILD)/ir_map_$${level}_$$workload.txt | sed "s/^/$$level $$workload /"; \
	  grep '^WORST' $(BUILD)/ir_map_$${level}_$$workload.txt | while read tag net instance x y mv unit pct; do \
	    printf '%s\n' "   * - $$level" "     - $$workload" "     - $$net" "     - \`\`$$instance\`\`" \
	      "     - $$x, $$y" "     - $$mv mV ($$pct)" >> $(IR_MAP_TABLE).new; \
	  done; \
	done; done
	mv $(IR_MAP_TABLE).new $(IR_MAP_TABLE)
