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

# Routed, the top is timed with the hand-off's constraints, which name the register from which each
# clock's port budgets count, since a session that reads the partitions' netlists can't find the
# mean over the top's own registers. Before routing the clocks are ideal, and the committed
# constraints serve.
FLAT_SDC = $(if $(filter route/%,$(NETLIST_STAGE)),$(HANDOFF)/$(TOP)/sdc/$(TOP).$(1).sdc,constraints/$(TOP).$(1).sdc)
FLAT_SDC_FILES := $(wildcard constraints/$(TOP).*.sdc constraints/boundary.sdc) \
  $(if $(filter route/%,$(NETLIST_STAGE)),$(foreach mode,$(FLAT_MODES),$(call FLAT_SDC,$(mode))))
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
	  FLAT_SDC=$(call FLAT_SDC,$(word 1,$(subst _, ,$*))) FLAT_SDC_NAMED=$(if $(filter route/%,$(NETLIST_STAGE)),1,0) \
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

# The partition's timing model, which the top's flow, the top's sign-off and the hand-off read,
# set against flat timing on the same boundary paths: in each mode the 16 pins of the partitions'
# instances with the least setup slack at the slow corner and the 8 with the least hold slack at
# the fast one, as the model gives them, timed at both corners on the parasitics by sign-off's
# rules.
MODELS_DIR := $(BUILD)/models
MODELS_MODES := func shift capture
MODELS_CORNERS := slow fast
MODELS_LIMIT_PS := 5
# In the test modes the top bounds rst_n by a 20 ns max_delay, which counts no clock latency. The
# model's recovery arc at the partition's rst_n pin was written against its clock pin, with the
# partition's clock latency taken off, so through the model those paths read better by that
# latency (1.5 ns at the slow corner).
MODELS_KNOWN := u_part*/rst_n:shift,capture
MODELS_RUN = FLOW_HOME=$(abspath flow) PDK_ROOT=$(PDK_ROOT) FLOW_TECH_LEF=$(TECH_LEF) MP_TOP=$(TOP) \
  MP_PARTITION=$(PARTITION) MP_TOP_NETLIST=$(EQFLAT)/$(TOP)/netlist/netlist.v \
  MP_PARTITION_NETLIST=$(EQFLAT)/$(PARTITION)/netlist/netlist.v
# Both sides and the choice of pins read flat timing's constraints. Routed, these are the hand-off's
# SDC, which names the register, or for shift_ph1 to shift_ph3 the phase gate's output, from which
# each budget counts. The committed SDC would find the mean itself, and in a session without a
# database it takes the partitions' clock pins for registers, the only sinks of those three phases.
MODELS_SDC_NAMED := $(if $(filter route/%,$(NETLIST_STAGE)),1,0)
MODELS_INPUTS := scripts/model_paths.tcl $(EQFLAT)/$(PARTITION)/netlist/netlist.v $(EQFLAT)/$(TOP)/netlist/netlist.v \
  $(foreach mode,$(MODELS_MODES),$(call FLAT_SDC,$(mode))) \
  $(foreach corner,$(MODELS_CORNERS),$(call PARTITION_LIBERTY,$(corner)) \
    $(foreach level,$(PARTITION) $(TOP),$(call FLAT_EXTRACTED,$(level),$(corner))))
MODELS_SESSIONS := $(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(mode)_$(corner)))
MODELS_TABLES := $(foreach session,$(MODELS_SESSIONS),$(MODELS_DIR)/model_$(session).tsv $(MODELS_DIR)/flat_$(session).tsv)

.PHONY: partition-models partition-models-broken
partition-models: $(MODELS_TABLES) scripts/model_compare.py
	scripts/model_compare.py --limit-ps $(MODELS_LIMIT_PS) --known '$(MODELS_KNOWN)' --output $(MODELS_DIR)/compare.txt \
	  $(foreach session,$(MODELS_SESSIONS),$(MODELS_DIR)/model_$(session).tsv $(MODELS_DIR)/flat_$(session).tsv)

# The comparison on a model timed at the other corner, and on one timed with the committed SDC,
# which counts scan_in[8] to scan_in[31] from the partitions' clock pins. It must fail both, the
# second on the scan inputs' slack as well as on the constraints' names.
partition-models-broken: $(MODELS_TABLES) $(MODELS_DIR)/broken/model_shift_slow.tsv scripts/model_compare.py
	@if scripts/model_compare.py --limit-ps $(MODELS_LIMIT_PS) --output $(MODELS_DIR)/broken.txt \
	  $(MODELS_DIR)/model_func_fast.tsv $(MODELS_DIR)/flat_func_slow.tsv; \
	then echo "a model of the other corner passed"; exit 1; fi
	@grep -q '^FAIL' $(MODELS_DIR)/broken.txt || { echo "no FAIL line"; exit 1; }
	@echo "a model of the other corner caught, as it should be"
	@if scripts/model_compare.py --limit-ps $(MODELS_LIMIT_PS) --known '$(MODELS_KNOWN)' \
	  --output $(MODELS_DIR)/broken_reference.txt $(MODELS_DIR)/broken/model_shift_slow.tsv $(MODELS_DIR)/flat_shift_slow.tsv; \
	then echo "a model counted from another reference passed"; exit 1; fi
	@grep -q '^FAIL .* reads constraints/$(TOP).shift.sdc and ' $(MODELS_DIR)/broken_reference.txt \
	  || { echo "no FAIL line on the constraints"; exit 1; }
	@grep '^FAIL .*/scan_in\[[0-9]*\] \(setup\|hold\) differs by' $(MODELS_DIR)/broken_reference.txt | head -2 | grep . \
	  || { echo "no FAIL line on a scan input"; exit 1; }
	@echo "a model counted from another reference caught, as it should be"

$(MODELS_DIR)/broken/model_shift_slow.tsv: $(MODELS_DIR)/pins_shift.txt $(MODELS_INPUTS) constraints/$(TOP).shift.sdc
	@mkdir -p $(@D)
	$(MODELS_RUN) MP_TIMING=model MP_CORNER=slow MP_PINS=$(abspath $<) MP_OUTPUT=$(abspath $@) \
	  MP_SDC=constraints/$(TOP).shift.sdc MP_SDC_NAMED=0 MP_PARTITION_LIBERTY=$(call PARTITION_LIBERTY,slow) \
	  MP_TOP_SPEF=$(call FLAT_EXTRACTED,$(TOP),slow) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/model_paths.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; exit 1; }

$(MODELS_DIR)/pins_%.txt: $(MODELS_INPUTS)
	@mkdir -p $(@D)
	$(MODELS_RUN) MP_TIMING=model MP_CORNER=slow MP_PINS='worst 16 max' MP_OUTPUT=$(abspath $(@D))/setup_pins_$*.tsv \
	  MP_SDC=$(call FLAT_SDC,$*) MP_SDC_NAMED=$(MODELS_SDC_NAMED) MP_PARTITION_LIBERTY=$(call PARTITION_LIBERTY,slow) \
	  MP_TOP_SPEF=$(call FLAT_EXTRACTED,$(TOP),slow) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/model_paths.tcl > $(@D)/setup_pins_$*.log 2>&1 \
	  || { tail -20 $(@D)/setup_pins_$*.log; exit 1; }
	$(MODELS_RUN) MP_TIMING=model MP_CORNER=fast MP_PINS='worst 8 min' MP_OUTPUT=$(abspath $(@D))/hold_pins_$*.tsv \
	  MP_SDC=$(call FLAT_SDC,$*) MP_SDC_NAMED=$(MODELS_SDC_NAMED) MP_PARTITION_LIBERTY=$(call PARTITION_LIBERTY,fast) \
	  MP_TOP_SPEF=$(call FLAT_EXTRACTED,$(TOP),fast) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/model_paths.tcl > $(@D)/hold_pins_$*.log 2>&1 \
	  || { tail -20 $(@D)/hold_pins_$*.log; exit 1; }
	grep -hv '^#' $(@D)/setup_pins_$*.tsv $(@D)/hold_pins_$*.tsv | grep -v '^pin' | cut -f 1 | awk '!seen[$$0]++' > $@

# $(1) timing (model or flat), $(2) mode, $(3) corner
define model_session
$(MODELS_DIR)/$(1)_$(2)_$(3).tsv: $(MODELS_DIR)/pins_$(2).txt $$(call FLAT_SDC,$(2))
	$$(MODELS_RUN) MP_TIMING=$(1) MP_CORNER=$(3) MP_PINS=$$(abspath $$<) MP_OUTPUT=$$(abspath $$@) \
	  MP_SDC=$$(call FLAT_SDC,$(2)) MP_SDC_NAMED=$(MODELS_SDC_NAMED) MP_PARTITION_LIBERTY=$$(call PARTITION_LIBERTY,$(3)) \
	  MP_TOP_SPEF=$$(call FLAT_EXTRACTED,$(TOP),$(3)) MP_PARTITION_SPEF=$$(call FLAT_EXTRACTED,$(PARTITION),$(3)) \
	  $(STA) -no_init -no_splash -threads $(if $(filter flat,$(1)),$(FLAT_THREADS),1) -exit scripts/model_paths.tcl \
	  > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
endef
$(foreach timing,model flat,$(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),\
  $(eval $(call model_session,$(timing),$(mode),$(corner))))))
