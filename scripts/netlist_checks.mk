include scripts/netlist.mk

NETLIST_CHECKS_DIR := $(BUILD)/netlist_checks
PARTITION_NETLIST := $(EQFLAT)/$(PARTITION)/netlist/netlist.v
TOP_NETLIST := $(EQFLAT)/$(TOP)/netlist/netlist.v

# the specification's latencies (plan, Latencies)
WEST_EDGES := 4
WEST_WAIT := 1
EAST_EDGES := 4
LATENCY_LIMIT := 6

.PHONY: latency latency-broken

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

# From an unknown state, bo
