include scripts/netlist.mk

STA ?= sta
FLAT_THREADS ?= 3
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_DIR := $(EQFLAT)/flat
FLAT_RECORD := runs/flat_timing.rst

# clocks propagate once the layout has its clock trees
FLAT_CLOCKS ?= $(if $(filter place/%,$(NETLIST_STAGE)),ideal,propagated)

# extracted parasitics of the routed level, one file a corner from its timing stage. Without them the
# placement's wire estimate stands in, and FLAT_PARASITICS=none times ideal wires.
FLAT_EXTRACTED = $(BUILD)/$(1)/timing/func/$(2).spef
FLAT_PARASITICS ?= $(if $(filter route/%,$(NETLIST_STAGE)),extracted,estimate)
FLAT_SPEF = $(if $(filter extracted,$(FLAT_PARASITICS)),$(call FLAT_EXTRACTED,$(1),$(2)),$(EQFLAT)/$(1)/netlist/estimate.spef)

FLAT_SDC_FILES := $(wildcard constraints/$(TOP).*.sdc constraints/boundary.sdc)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing
flat-timing: $(FLAT_RECORD)

# one session a mode and corner, so that no corner's delays reach another. They run one at a time, since each
# takes FLAT_THREADS threads.
.NOTPARALLEL: $(FLAT_RECORD)

FLAT_PARASITIC_INPUTS := $(if $(filter extracted,$(FLAT_PARASITICS)),$(BUILD)/$(PARTITION)/timing/summary.rpt $(BUILD)/$(TOP)/timing/summary.rpt)

$(FLAT_DIR)/%/summary.txt: $(EQFLAT)/$(PARTITION)/netlist/netlist.v $(EQFLAT)/$(TOP)/netlist/netlist.v $(FLAT_PARASITIC_INPUTS) \
    scripts/flat_timing.tcl flow/kit.tcl $(FLAT_SDC_FILES)
	@mkdir -p $(@D)
	@echo "flat timing, $(subst _, mode at the ,$*) corner: $(@D)/flat.log"
	@rm -f $@
	@FLOW_HOME=$(abspath flow) PDK_ROOT=$(PDK_ROOT) FLOW_TECH_LEF=$(TECH_LEF) \
	  FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_SDC=constraints/$(TOP).$(word 1,$(subst _, ,$*)).sdc \
	  FLAT_TOP_NETLIST=$(EQFLAT)/$(TOP)/netlist/netlist.v FLAT_PARTITION_NETLIST=$(EQFLAT)/$(PARTITION)/netlist/netlist.v \
	  FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	  FLAT_TOP_SPEF=$(call FLAT_SPEF,$(TOP),$(word 2,$(subst _, ,$*))) \
	  FLAT_PARTITION_SPEF=$(call FLAT_SPEF,$(PARTITION),$(word 2,$(subst _, ,$*))) \
	  FLAT_OUTPUT=$(@D) \
	  /usr/bin/time -f '%e s, %M kB' -o $(@D)/flat.time \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(@D)/flat.log 2>&1 \
	  || { tail -20 $(@D)/flat.log; exit 1; }
	@tail -2 $(@D)/flat.log

$(FLAT_RECORD): $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/summary.txt) scripts/flat_timing_table.tcl
	@FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_DATE="$$(date -u '+%Y-%m-%d %H:%M UTC')" \
	  FLAT_COMMAND='make flat-timing BUILD=$(BUILD) NETLIST_STAGE=$(NETLIST_STAGE)' \
	  FLAT_LAYOUTS="$(foreach level,$(TOP) $(PARTITION),$(level) $($(level)_FINAL_DEF) \
	    $$(grep -F ' $($(level)_FINAL_DEF)' $(EQFLAT)/$(level)/netlist/inputs.sha256 | cut -c1-12))" \
	  tclsh scripts/flat_timing_table.tcl $@ $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session))
	@echo "flat timing: $@"
