# NETLIST SIMULATIONS AND EQUIVALENCE
# Each check runs on the last layout netlist of its level. The partition's
# final netlist stands in the top's four places.
include $(ROOT)/tools/sim.mk

EQUIVALENCE_THREADS ?= 2

# The top before its scan output stage, whose scan_out bits are the bare
# chain tails
UNGATED_TOP_NETLIST := $(FLOW_BUILD)/annecy_rdc/results/ihp-sg13g2/annecy_rdc/modes_hold/6_final.v

.PHONY: scan-shift netlist-bist netlist-bist-top-rtl xcheck-rtl netlist-xcheck loop-latency equivalence sim-checks sim-bad-cases \
  unit-benches
scan-shift:
	$(SCAN_SHIFT) rdc_pair
	$(SCAN_SHIFT) annecy_rdc

# The flat netlists of the top and its partitions, and the partition's
# netlist inside the top's RTL while the top has no layout.
netlist-bist:
	$(NETLIST_BIST)

netlist-bist-top-rtl:
	$(NETLIST_BIST) --top-rtl

xcheck-rtl:
	@start=$$(date +%s); \
	$(XCHECK); \
	status=$$?; echo "xcheck-rtl took $$(( $$(date +%s) - start )) s"; exit $$status

netlist-xcheck:
	@start=$$(date +%s); \
	$(XCHECK) --netlist; \
	status=$$?; echo "netlist-xcheck took $$(( $$(date +%s) - start )) s"; exit $$status

loop-latency:
	scripts/loop_latency.sh

# The top is proved twice: with test_mode held at 0, where its scan outputs
# are compared, and with test_mode free and the scan outputs left out.
equivalence:
	@start=$$(date +%s); \
	$(EQUIVALENCE) rdc_pair --threads $(EQUIVALENCE_THREADS) && \
	$(EQUIVALENCE) annecy_rdc --threads $(EQUIVALENCE_THREADS) && \
	$(EQUIVALENCE) annecy_rdc --test-mode-free --threads $(EQUIVALENCE_THREADS); \
	status=$$?; echo "equivalence took $$(( $$(date +%s) - start )) s"; exit $$status

sim-checks:
	@failed=0; \
	for target in loop-latency scan-shift netlist-bist xcheck-rtl netlist-xcheck equivalence; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# Every check must fail on its bad case.
sim-bad-cases:
	! scripts/loop_latency.sh --edit tests/cases/sim/loop_two_cycles_late.sed
	! $(SCAN_SHIFT) rdc_pair --edit tests/cases/sim/swap_scan_out.sed
	! $(NETLIST_BIST) --top-rtl --sram-edit tests/cases/sim/sram_stuck_bit.sed
	! $(NETLIST_BIST) --top-rtl --sram-edit tests/cases/sim/sram_address_alias.sed
	! $(NETLIST_BIST) --sram-edit tests/cases/sim/sram_address_alias.sed
	! $(XCHECK) --netlist --edit tests/cases/sim/float_reg_ack.sed
	test -f $(UNGATED_TOP_NETLIST)
	! $(XCHECK) --netlist --top-netlist $(UNGATED_TOP_NETLIST)
	! $(EQUIVALENCE) annecy_rdc --edit tests/cases/sim/wrong_id.sed
	! $(EQUIVALENCE) annecy_rdc --netlist $(UNGATED_TOP_NETLIST) --threads $(EQUIVALENCE_THREADS)
	top=$$($(LAST_NETLIST) annecy_rdc $(BUILD)/checks_sim/cases) && mkdir -p $(BUILD)/checks_sim/cases && \
	  sed -f tests/cases/sim/pair0_test_mode_low.sed $$top > $(BUILD)/checks_sim/cases/pair0_test_mode_low.v && \
	  ! cmp -s $$top $(BUILD)/checks_sim/cases/pair0_test_mode_low.v
	! $(EQUIVALENCE) annecy_rdc --test-mode-free --netlist $(BUILD)/checks_sim/cases/pair0_test_mode_low.v \
	  --threads $(EQUIVALENCE_THREADS)

# UNIT BENCHES
# The front end's script writes its build log beside its build folder
# without creating the parent, so the parent is made here.
unit-benches:
	@mkdir -p $(BUILD)/front
	@failed=0; \
	tests/cases/frontend/run.sh || failed=1; \
	tests/cases/detector/run.sh || failed=1; \
	exit $$failed
