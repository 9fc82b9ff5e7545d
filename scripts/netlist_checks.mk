include scripts/netlist.mk

NETLIST_CHECKS_DIR := $(BUILD)/netlist_checks
PARTITION_NETLIST := $($(PARTITION)_NETLIST_DIR)/netlist.v
TOP_NETLIST := $($(TOP)_NETLIST_DIR)/netlist.v

# the specification's latencies (plan, Latencies) and minimum reset lengths (interface, Resets)
WEST_EDGES := 4
WEST_WAIT := 1
EAST_EDGES := 4
LATENCY_LIMIT := 6
CORE_RESET_CYCLES := 16
AXI_RESET_CYCLES := 8

.PHONY: latency latency-broken reset-x reset-x-$(PARTITION) reset-x-$(TOP) reset-x-broken reset-x-axi-unknown bist-fail \
  bist-fail-broken

# sample from the west port to its bank write, and last partial sum to the east port, for every partition
LATENCY = scripts/netlist_latency.py --top $(TOP) --partition $(PARTITION) \
  --west-edges $(WEST_EDGES) --west-wait $(WEST_WAIT) --east-edges $(EAST_EDGES) \
  --simulator '$(call NETLIST_SIMULATOR,latency_tb)'

latency: $(PARTITION_NETLIST) $(TOP_NETLIST)
	$(LATENCY) --limit $(LATENCY_LIMIT) --netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	  --out $(NETLIST_CHECKS_DIR)/latency

# One more register stage behind the partition's sample ports and before the east port has to fail both
# paths against the specified edges, and the true netlists have to fail a limit of 4 cycles.
LATENCY_BROKEN := $(NETLIST_CHECKS_DIR)/latency_broken
latency-broken: $(PARTITION_NETLIST) $(TOP_NETLIST)
	@mkdir -p $(LATENCY_BROKEN)
	scripts/netlist_copy.py --netlist $(PARTITION_NETLIST) --module $(PARTITION) \
	  --output $(LATENCY_BROKEN)/$(PARTITION).v stage --ports smp_valid smp_strobe smp_data --clock clk --reset rst_n
	scripts/netlist_copy.py --netlist $(TOP_NETLIST) --module $(TOP) \
	  --output $(LATENCY_BROKEN)/$(TOP).v stage --ports bf_valid bf_data --clock clk --reset rst_n
	@if $(LATENCY) --limit $(LATENCY_LIMIT) --netlist $(LATENCY_BROKEN)/$(TOP).v \
	  --partition-netlist $(LATENCY_BROKEN)/$(PARTITION).v --out $(LATENCY_BROKEN)/stage; then \
	  echo "the extra stages passed"; exit 1; fi
	@grep -q '^FAIL west .* specified' $(LATENCY_BROKEN)/stage/results.txt \
	  && grep -q '^FAIL east .* specified' $(LATENCY_BROKEN)/stage/results.txt \
	  || { echo "the extra stages did not fail both paths"; exit 1; }
	@if $(LATENCY) --limit 4 --netlist $(TOP_NETLIST) --partition-netlist $(PARTITION_NETLIST) \
	  --out $(LATENCY_BROKEN)/limit; then echo "a limit of 4 cycles passed"; exit 1; fi
	@grep -q '^FAIL west .* limit 4' $(LATENCY_BROKEN)/limit/results.txt \
	  || { echo "the limit of 4 cycles failed for another reason"; exit 1; }
	@echo "extra stages and a short limit caught, as they should be"

# From an unknown state, both resets at their minimum lengths, in the functional and the test mode. The
# partition runs alone, the top with its four partitions and once from each start value of the AXI clock
# gate's enable register, which has no reset.
RESET_X = scripts/netlist_reset.py --core-reset-cycles $(CORE_RESET_CYCLES) --axi-reset-cycles $(AXI_RESET_CYCLES) \
  --simulator '$(call NETLIST_SIMULATOR,reset_tb)'
AXI_ENABLE_STARTS := 0 1

reset-x: reset-x-$(PARTITION) reset-x-$(TOP)

reset-x-$(PARTITION): $(PARTITION_NETLIST)
	@status=0; for mode in func test; do \
	  $(RESET_X) --top $(PARTITION) --netlist $(PARTITION_NETLIST) --mode $$mode \
	    --out $(NETLIST_CHECKS_DIR)/reset_x/$(PARTITION)_$$mode || status=1; \
	done; exit $$status

reset-x-$(TOP): $(PARTITION_NETLIST) $(TOP_NETLIST)
	@status=0; for mode in func test; do for start in $(AXI_ENABLE_STARTS); do \
	  $(RESET_X) --top $(TOP) --netlist $(TOP_NETLIST) --partition $(PARTITION) \
	    --partition-netlist $(PARTITION_NETLIST) --mode $$mode --axi-enable-start $$start \
	    --out $(NETLIST_CHECKS_DIR)/reset_x/$(TOP)_$${mode}_enable$$start || status=1; \
	done; done; exit $$status

# the same on a partition whose sticky overrun flag keeps its state through reset, which has to fail
RESET_X_BROKEN := $(NETLIST_CHECKS_DIR)/reset_x_broken
reset-x-broken: $(PARTITION_NETLIST)
	@mkdir -p $(RESET_X_BROKEN)
	scripts/netlist_copy.py --netlist $(PARTITION_NETLIST) --module $(PARTITION) \
	  --output $(RESET_X_BROKEN)/$(PARTITION).v unreset --port stat_overrun
	@if $(RESET_X) --top $(PARTITION) --netlist $(RESET_X_BROKEN)/$(PARTITION).v --mode func --out $(RESET_X_BROKEN); \
	  then echo "the register without reset passed"; exit 1; fi
	@grep -q 'unknown .*: stat_overrun = ' $(RESET_X_BROKEN)/results.txt \
	  || { echo "stat_overrun was not the unknown output"; exit 1; }
	@echo "register without reset caught, as it should be"

# the top with its AXI clock enable left unknown, whose AXI clock is then unknown until the core reset's
# release, which has to fail
RESET_X_AXI_UNKNOWN := $(NETLIST_CHECKS_DIR)/reset_x_axi_unknown
reset-x-axi-unknown: $(PARTITION_NETLIST) $(TOP_NETLIST)
	@if $(RESET_X) --top $(TOP) --netlist $(TOP_NETLIST) --partition $(PARTITION) \
	  --partition-netlist $(PARTITION_NETLIST) --mode func --axi-enable-start x --out $(RESET_X_AXI_UNKNOWN); \
	  then echo "the unknown AXI clock enable passed"; exit 1; fi
	@grep -q 'unknown .* (axi): s_axi_' $(RESET_X_AXI_UNKNOWN)/results.txt \
	  || { echo "no AXI output was unknown"; exit 1; }
	@echo "unknown AXI clock enable caught, as it should be"

# memory BIST with the kit's models, then with a stuck cell in one bank and in one delay-state memory
BIST_STUCK := tests/cases/bist_stuck_bit.toml
BIST = scripts/netlist_bist.py --top $(TOP) --partition $(PARTITION) --partition-netlist $(PARTITION_NETLIST) \
  --patch $(BIST_STUCK) --simulator '$(call NETLIST_SIMULATOR,bist_tb)'

bist-fail: $(PARTITION_NETLIST) $(TOP_NETLIST) $(BIST_STUCK)
	$(BIST) --netlist $(TOP_NETLIST) --cases clean bank state --out $(NETLIST_CHECKS_DIR)/bist

# the bank case on a top whose connection of that bank's fail bit is swapped with the next bank's,
# which has to report the wrong BIST_RESULT bit
BIST_BROKEN := $(NETLIST_CHECKS_DIR)/bist_broken
bist-fail-broken: $(PARTITION_NETLIST) $(TOP_NETLIST) $(BIST_STUCK)
	@mkdir -p $(BIST_BROKEN)
	scripts/netlist_copy.py --netlist $(TOP_NETLIST) --module $(TOP) --output $(BIST_BROKEN)/$(TOP).v \
	  swap --instance u_part2 --pin stat_bist_fail --bits 3 4
	@if $(BIST) --netlist $(BIST_BROKEN)/$(TOP).v --cases bank --out $(BIST_BROKEN); then \
	  echo "the swapped fail bits passed"; exit 1; fi
	@grep -q 'FAIL BIST_RESULT 00040000, expected 00020000' $(BIST_BROKEN)/results.txt \
	  || { echo "the swapped fail bits failed for another reason"; exit 1; }
	@echo "swapped fail bits caught, as they should be"
