# RECOMMENDED RULES
# The kit's KLayout deck on the top metal tables with its recommended rules
# on, and our own TM2.bR check beside it, on any GDS. Outside CI:
#   make recommended-rules GDS=path/to.gds [TOPCELL=annecy_rdc] [OUT=folder]
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
KIT_DRC        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
KIT_DRC_TABLES := topmetal1 topvia2 topmetal2
KIT_DRC_RULES  := TM1.b TV2.b TM2.bR
RECOMMENDED    := $(BUILD)/recommended
TOPCELL        ?= annecy_rdc
OUT            ?= $(RECOMMENDED)/$(notdir $(patsubst %/,%,$(dir $(abspath $(GDS)))))_$(basename $(notdir $(GDS)))

# kit_deck GDS TOPCELL FOLDER: one shell line, whose status is the one of
# scripts/drc_markers.py (1 on markers, 2 when the run failed).
kit_deck = rm -rf $(3) && mkdir -p $(3) && status=0 && \
  { (cd $(KIT_DRC) && $(KLAYOUT_PYTHON) run_drc.py --path=$(abspath $(1)) --topcell=$(2) \
     $(foreach table,$(KIT_DRC_TABLES),--table=$(table)) --mp=$(words $(KIT_DRC_TABLES)) --run_dir=$(abspath $(3))) \
     > $(3)/console.log 2>&1 || status=$$?; } && \
  $(KLAYOUT_PYTHON) scripts/drc_markers.py $(3) --gds $(1) --topcell $(2) --status $$status \
    --log $(3)/console.log --rules $(KIT_DRC_RULES)

# wide_spacing GDS TOPCELL REPORT
wide_spacing = $(KLAYOUT_PYTHON) scripts/wide_metal_spacing.py $(1) --topcell $(2) --report $(3)

.PHONY: recommended-rules recommended-rules-cases recommended-klayout
recommended-klayout:
	@$(KLAYOUT_PYTHON) -c 'import klayout.db' || { echo "no klayout module in '$(KLAYOUT_PYTHON)'"; exit 1; }

recommended-rules: recommended-klayout
	@test -n "$(GDS)" || { echo "give GDS=path/to.gds"; exit 1; }
	@mkdir -p $(OUT); failed=0; start=$$(date +%s); \
	$(call kit_deck,$(GDS),$(TOPCELL),$(OUT)/deck) || failed=1; \
	echo "kit deck took $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(call wide_spacing,$(GDS),$(TOPCELL),$(OUT)/wide_metal_spacing.txt) || failed=1; \
	echo "wide metal spacing took $$(( $$(date +%s) - start )) s"; \
	exit $$failed

# The own check must fail on two 16 um bars 2 um apart and pass at 5 um, and
# both checks must stop on a top cell that is missing. The kit's deck gives
# no TM2.bR marker on the first pair, which is why the own check exists.
RECOMMENDED_CASES := $(RECOMMENDED)/cases

recommended-rules-cases: recommended-klayout
	$(KLAYOUT_PYTHON) tests/cases/recommended/gen_bars.py --out $(RECOMMENDED_CASES)
	$(call wide_spacing,$(RECOMMENDED_CASES)/bars_2um.gds,bars,$(RECOMMENDED_CASES)/bars_2um.txt); \
	  test $$? -eq 1 && echo "own check fails on bars 2 um apart, as it must"
	$(call wide_spacing,$(RECOMMENDED_CASES)/bars_5um.gds,bars,$(RECOMMENDED_CASES)/bars_5um.txt) && \
	  echo "own check passes on bars 5 um apart"
	$(call wide_spacing,$(RECOMMENDED_CASES)/bars_5um.gds,no_such_cell,$(RECOMMENDED_CASES)/no_cell.txt); \
	  test $$? -eq 2 && echo "own check stops on a missing top cell"
	$(call kit_deck,$(RECOMMENDED_CASES)/bars_5um.gds,no_such_cell,$(RECOMMENDED_CASES)/deck_no_cell); \
	  test $$? -eq 2 && echo "a failed deck run is caught"
	@start=$$(date +%s); \
	$(call kit_deck,$(RECOMMENDED_CASES)/bars_2um.gds,bars,$(RECOMMENDED_CASES)/deck_2um) \
	  | tee $(RECOMMENDED_CASES)/deck_2um.txt; \
	echo "kit deck took $$(( $$(date +%s) - start )) s"; \
	grep -q '^no marker:.* TM2\.bR\b' $(RECOMMENDED_CASES)/deck_2um.txt && \
	  echo "kit deck gives no TM2.bR marker on bars 2 um apart: it misses this case" || \
	  { echo "kit deck now marks bars 2 um apart, or did not run: see $(RECOMMENDED_CASES)/deck_2um.txt"; exit 1; }
