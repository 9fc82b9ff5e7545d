include scripts/netlist.mk

STA ?= sta
FLAT_THREADS ?= 3
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
FLAT_DIR := $(EQFLAT)/flat
FLAT_RECORD := runs/flat_timing.rst

# clocks propagate once the layout has its clock trees
FLAT_CLOCKS ?= $(if $(filter place/%,$(NETLIST_STAGE)),ideal,propagated)

# extracted parasitics of the routed level, one file a corner, from the layout's DEF by sign-off's
# rules, as the hand-off's parasitics are. The flow's own extraction reads the routed database, whose
# cuts keep the wire estimate's resistance, a tenth of the technology's, and it read one long net of
# the top 0.47 ns short. Without them the placement's wire estimate stands in, and
# FLAT_PARASITICS=none times ideal wires.
FLAT_EXTRACTED = $(HANDOFF_WORK)/$(1)/spef/$(1)_$(2).spef
FLAT_PARASITICS ?= $(if $(filter route/%,$(NETLIST_STAGE)),extracted,estimate)
FLAT_SPEF = $(if $(filter extracted,$(FLAT_PARASITICS)),$(call FLAT_EXTRACTED,$(1),$(2)),$(EQFLAT)/$(1)/netlist/estimate.spef)

FLAT_SDC_FILES := $(wildcard constraints/$(TOP).*.sdc constraints/boundary.sdc)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat-timing
flat-timing: $(FLAT_RECORD)

# one session a mode and corner, so that no corner's delays reach another. They run one at a time, since each
# takes FLAT_THREADS threads.
.NOTPARALLEL: $(FLAT_RECORD)

FLAT_PARASITIC_INPUTS := $(if $(filter extracted,$(FLAT_PARASITICS)),$(foreach level,$(PARTITION) $(TOP),\
  $(foreach corner,$(FLAT_CORNERS),$(call FLAT_EXTRACTED,$(level),$(corner)))))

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

# The partition's two timing models (the flow's, which placement and sign-off read, and the
# hand-off's) set against flat timing on the same boundary paths: the 16 pins of the partitions'
# instances with the least setup slack at the slow corner and the 8 with the least hold slack at
# the fast one, as the flow's model gives them, timed in the functional mode at both corners with
# the top's parasitics by sign-off's rules. Flat timing is run with both extractions.
MODELS_DIR := $(BUILD)/models
MODELS_CORNERS := slow fast
MODELS_RUN = FLOW_HOME=$(abspath flow) PDK_ROOT=$(PDK_ROOT) FLOW_TECH_LEF=$(TECH_LEF) MP_TOP=$(TOP) \
  MP_PARTITION=$(PARTITION) MP_SDC=constraints/$(TOP).func.sdc MP_TOP_NETLIST=$(EQFLAT)/$(TOP)/netlist/netlist.v \
  MP_PARTITION_NETLIST=$(EQFLAT)/$(PARTITION)/netlist/netlist.v
MODELS_LIBERTY_flow = $(BUILD)/$(PARTITION)/views/$(PARTITION)_$(1).lib
MODELS_LIBERTY_handoff = $(HANDOFF)/$(PARTITION)/$(PARTITION)_$(1).lib
MODELS_SPEF_signoff = $(call FLAT_EXTRACTED,$(1),$(2))
MODELS_SPEF_flow = $(BUILD)/$(1)/timing/func/$(2).spef
MODELS_INPUTS := scripts/model_paths.tcl $(EQFLAT)/$(PARTITION)/netlist/netlist.v $(EQFLAT)/$(TOP)/netlist/netlist.v \
  $(foreach corner,$(MODELS_CORNERS),$(call MODELS_LIBERTY_flow,$(corner)) $(call MODELS_LIBERTY_handoff,$(corner)) \
    $(foreach level,$(PARTITION) $(TOP),$(call MODELS_SPEF_signoff,$(level),$(corner)) \
      $(call MODELS_SPEF_flow,$(level),$(corner))))

.PHONY: partition-models
partition-models: $(foreach corner,$(MODELS_CORNERS),$(foreach run,model_flow model_handoff flat_signoff flat_flow,\
  $(MODELS_DIR)/$(run)_$(corner).tsv))
	@for table in $^; do echo "== $$table"; cat $$table; done

$(MODELS_DIR)/pins.txt: $(MODELS_INPUTS)
	@mkdir -p $(@D)
	$(MODELS_RUN) MP_TIMING=model MP_CORNER=slow MP_PINS='worst 16 max' MP_OUTPUT=$(abspath $(@D))/setup_pins.tsv \
	  MP_PARTITION_LIBERTY=$(call MODELS_LIBERTY_flow,slow) MP_TOP_SPEF=$(call MODELS_SPEF_signoff,$(TOP),slow) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/model_paths.tcl > $(@D)/setup_pins.log 2>&1
	$(MODELS_RUN) MP_TIMING=model MP_CORNER=fast MP_PINS='worst 8 min' MP_OUTPUT=$(abspath $(@D))/hold_pins.tsv \
	  MP_PARTITION_LIBERTY=$(call MODELS_LIBERTY_flow,fast) MP_TOP_SPEF=$(call MODELS_SPEF_signoff,$(TOP),fast) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/model_paths.tcl > $(@D)/hold_pins.log 2>&1
	grep -hv '^#' $(@D)/setup_pins.tsv $(@D)/hold_pins.tsv | cut -f 1 | awk '!seen[$$0]++' > $@

$(MODELS_DIR)/model_%.tsv: $(MODELS_DIR)/pins.txt
	$(MODELS_RUN) MP_TIMING=model MP_CORNER=$(lastword $(subst _, ,$*)) MP_PINS=$(abspath $<) MP_OUTPUT=$(abspath $@) \
	  MP_PARTITION_LIBERTY=$(call MODELS_LIBERTY_$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*))) \
	  MP_TOP_SPEF=$(call MODELS_SPEF_signoff,$(TOP),$(lastword $(subst _, ,$*))) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/model_paths.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

$(MODELS_DIR)/flat_%.tsv: $(MODELS_DIR)/pins.txt
	$(MODELS_RUN) MP_TIMING=flat MP_CORNER=$(lastword $(subst _, ,$*)) MP_PINS=$(abspath $<) MP_OUTPUT=$(abspath $@) \
	  MP_TOP_SPEF=$(call MODELS_SPEF_$(firstword $(subst _, ,$*)),$(TOP),$(lastword $(subst _, ,$*))) \
	  MP_PARTITION_SPEF=$(call MODELS_SPEF_$(firstword $(subst _, ,$*)),$(PARTITION),$(lastword $(subst _, ,$*))) \
	  $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/model_paths.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }
