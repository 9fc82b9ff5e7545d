include scripts/netlist.mk

# the bench's shift run on the final netlists of both levels: random bits through all 36 chains,
# each partition on its own phase
.PHONY: shift-run shift-run-broken
SHIFT_RUN_DIR := $(BUILD)/shift_run
SHIFT_RUN_NETLISTS := $(EQFLAT)/$(TOP)/netlist/netlist.v $(EQFLAT)/$(PARTITION)/netlist/netlist.v
shift_run = scripts/netlist_bench.py --design designs/$(TOP).json --out $(1) $(addprefix --netlist ,$(2)) \
  --simulator '$(BENCH_SIMULATOR)' +test=shift

shift-run: $(SHIFT_RUN_NETLISTS)
	$(call shift_run,$(SHIFT_RUN_DIR)/final,$^)

# the same on a copy of the partition whose first chain link is tied low, in all four instances;
# the run has to fail on those four chains and on no other check
shift-run-broken: $(SHIFT_RUN_NETLISTS) tests/cases/shift_broken_chain.sed
	@mkdir -p $(SHIFT_RUN_DIR)/broken
	@sed -f tests/cases/shift_broken_chain.sed $(word 2,$^) > $(SHIFT_RUN_DIR)/broken/netlist.v
	@! cmp -s $(word 2,$^) $(SHIFT_RUN_DIR)/broken/netlist.v || { echo "no chain link changed"; exit 1; }
	@if $(call shift_run,$(SHIFT_RUN_DIR)/broken,$(word 1,$^) $(SHIFT_RUN_DIR)/broken/netlist.v); then \
	  echo "the broken chain passed"; exit 1; fi
	@errors=$$(grep '^error at' $(SHIFT_RUN_DIR)/broken/bench.log | grep -v 'follows scan_in' | head -5); \
	  chains=$$(grep -c '^error at .*follows scan_in.* at no length' $(SHIFT_RUN_DIR)/broken/bench.log); \
	  if [ -n "$$errors" ] || [ "$$chains" != 4 ]; then \
	    echo "the broken chain failed in another way ($$chains chains): $$errors"; exit 1; fi
	@echo "broken chain caught in all four partitions, as it should be"
