# CURRENT DENSITY
# The segment currents of a sign-off run's static IR solution, on the supply
# wires and vias of the DEF that the run read, against the technology LEF's
# DC current density limits. Any run can be named; the release's top is the
# default. The SRAM LEFs give the macros' supply pins, which carry current
# and are no supply wires of the DEF.
SIGNOFF_RUN    ?= $(RELEASE_TOP_SIGNOFF)
LAYOUT_DEF     ?= $(BUILD)/$(RELEASE_TOP_BUILD)/final.def
CURRENT_BUILD  := $(BUILD)/current_density
CURRENT_LEFS   := $(foreach sram,$(TOP_SRAMS) $(PAIR_SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)

# The top's north margin (x0 y0 x1 y1 in um), with its supply buses and taps.
# Empty it for a partition's run.
CURRENT_REGION ?= 0 2037.42 3332.64 2087.82

current_density = $(PYTHON) scripts/current_density.py --run $(1) --def $(LAYOUT_DEF) \
  --tech-lef $(TECH_LEF) --lef $(CURRENT_LEFS) $(if $(strip $(CURRENT_REGION)),--region $(CURRENT_REGION)) \
  --report $(2)

.PHONY: current-density current-density-bad-case
current-density:
	$(call current_density,$(SIGNOFF_RUN),$(CURRENT_BUILD)/report.txt)

# Every current of the same run times 100 must put segments over their limit.
# An input error exits with 2, so the status must be exactly 1.
CURRENT_CASES := tests/cases/current_density
current-density-bad-case:
	$(PYTHON) $(CURRENT_CASES)/scale_current.py $(SIGNOFF_RUN) $(CURRENT_BUILD)/times_100 --factor 100
	$(call current_density,$(CURRENT_BUILD)/times_100,$(CURRENT_BUILD)/times_100.txt) \
	  > $(CURRENT_BUILD)/times_100.log 2>&1; test $$? -eq 1
	grep 'CURRENT DENSITY FAIL' $(CURRENT_BUILD)/times_100.log
