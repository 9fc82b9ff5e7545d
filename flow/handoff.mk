# views of both routed levels for chip integration, each level's in a folder of its own
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typ fast
HANDOFF_SCRIPTS := $(CLOSING_SCRIPTS) flow/handoff_views.tcl flow/spares.tcl
HANDOFF_CHECK := scripts/check_handoff.py
# Every layer up to TopMetal1 is closed but for the pins, and nothing lies on TopMetal2, where the
# chip's ring runs.
HANDOFF_LEF_LAYERS := --obstructed Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 --top-layer TopMetal1 \
  --free TopVia2 TopMetal2
# the kit's cell views whose conditions each corner's view must carry
KIT_CELL_LIBERTY_slow := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_LIBERTY_typ := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_LIBERTY_fast := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# a level's constraint files with those that they source
sdc_closure = $(sort $(1) $(filter constraints/%,$(shell sed -n 's|^\s*source \+\(\S\+\).*|\1|p' $(1))))
handoff_sdc_sources = $(call sdc_closure,$(call sdc_closure,$(call sdc_closure,\
  $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc))))

# the top reads its partitions through their hand-off timing views
bf_partition_HANDOFF_LIBERTY :=
malatyar_bf_HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(PARTITION)/$(PARTITION)_$(corner).lib)
bf_partition_HANDOFF_ENV :=
malatyar_bf_HANDOFF_ENV := FLOW_EXTRA_LIBERTY_SLOW=$(abspath $(HANDOFF)/$(PARTITION)/$(PARTITION)_slow.lib) \
  FLOW_EXTRA_LIBERTY_TYP=$(abspath $(HANDOFF)/$(PARTITION)/$(PARTITION)_typ.lib) \
  FLOW_EXTRA_LIBERTY_FAST=$(abspath $(HANDOFF)/$(PARTITION)/$(PARTITION)_fast.lib)

define copy_view
	@mkdir -p $(@D)
	cp $< $@
endef

STA ?= sta
HANDOFF_TIMING_CORNERS := slow fast

.PHONY: handoff handoff-broken handoff-timing integration-tables

# $(1) level
define handoff_level
$(1)_HANDOFF_WORK := $(HANDOFF_WORK)/$(1)
$(1)_HANDOFF := $(HANDOFF)/$(1)
$(1)_HANDOFF_VIEWS := $(1).gds $(1).lef $(1).v $(1).supply.v $(1).spares.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(MODES),sdc/$(1).$(mode).sdc) $$(addprefix sdc/,$$(call handoff_sdc_sources,$(1)))
$(1)_HANDOFF_STAGE = $$($(1)_ENV) FLOW_THREADS=$(HANDOFF_THREADS) FLOW_STAGE_DIR=$$(abspath $$(@D))

$$($(1)_HANDOFF_WORK)/inputs.sha256: $$($(1)_DIR)/route/final.odb $$($(1)_DIR)/route/final.def \
    $$(call handoff_sdc_sources,$(1)) $(HANDOFF_SCRIPTS) flow/$(1).tcl $$($(1)_EXTRA) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(EXTRACT_VERSION))

# parasitics of every corner from one extraction, by sign-off's rules
$$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF_WORK)/spef/$(1)_$$(corner).spef) &: $$($(1)_HANDOFF_WORK)/inputs.sha256
	$$(call extract,flow/handoff_spef.tcl,spef,$$($(1)_HANDOFF_STAGE) FLOW_CORNERS='$(HANDOFF_CORNERS)' \
	  FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.def),$(HANDOFF_THREADS))

$$($(1)_HANDOFF_WORK)/abstract/$(1).lef $$($(1)_HANDOFF_WORK)/abstract/$(1).v \
    $$($(1)_HANDOFF_WORK)/abstract/$(1).supply.v $$($(1)_HANDOFF_WORK)/abstract/$(1).spares.txt &: \
    $$($(1)_HANDOFF_WORK)/inputs.sha256
	$$(call place_and_route,flow/handoff_views.tcl,abstract,$$($(1)_HANDOFF_STAGE) FLOW_VIEW=abstract \
	  FLOW_CORNER=slow FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))

# the views are kept where they were written, beside their logs
.SECONDARY: $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF_WORK)/liberty/$(1)_$$(corner).lib) \
  $$(foreach mode,$(MODES),$$($(1)_HANDOFF_WORK)/sdc/$(1).$$(mode).sdc)

# one corner a session, from the functional constraints
$$($(1)_HANDOFF_WORK)/liberty/$(1)_%.lib: $$($(1)_HANDOFF_WORK)/spef/$(1)_%.spef $$($(1)_HANDOFF_LIBERTY)
	$$(call place_and_route,flow/handoff_views.tcl,liberty_$$*,$$($(1)_HANDOFF_STAGE) $$($(1)_HANDOFF_ENV) \
	  FLOW_VIEW=liberty FLOW_CORNER=$$* FLOW_SPEF=$$(abspath $$<) FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))

# one mode a session, with the parasitics of every corner
$$($(1)_HANDOFF_WORK)/sdc/$(1).%.sdc: $$(foreach corner,$(HANDOFF_CORNERS),$$($(1)_HANDOFF_WORK)/spef/$(1)_$$(corner).spef) \
    $$($(1)_HANDOFF_LIBERTY)
	$$(call place_and_route,flow/handoff_views.tcl,constraints_$$*,$$($(1)_HANDOFF_STAGE) $$($(1)_HANDOFF_ENV) \
	  FLOW_VIEW=constraints FLOW_MODE=$$* FLOW_SDC=$$(abspath constraints/$(1).$$*.sdc) \
	  FLOW_CORNERS='$(HANDOFF_CORNERS)' FLOW_SPEF_DIR=$$(abspath $$($(1)_HANDOFF_WORK)/spef) \
	  FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))

$$($(1)_HANDOFF)/$(1).gds: $$($(1)_DIR)/gds/$(1).gds
	$$(copy_view)
$$($(1)_HANDOFF)/$(1).lef $$($(1)_HANDOFF)/$(1).v $$($(1)_HANDOFF)/$(1).supply.v $$($(1)_HANDOFF)/$(1).spares.txt: \
    $$($(1)_HANDOFF)/%: $$($(1)_HANDOFF_WORK)/abstract/%
	$$(copy_view)
$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_HANDOFF_WORK)/liberty/$(1)_%.lib
	$$(copy_view)
$$($(1)_HANDOFF)/$(1)_%.spef: $$($(1)_HANDOFF_WORK)/spef/$(1)_%.spef
	$$(copy_view)
$$($(1)_HANDOFF)/sdc/$(1).%.sdc: $$($(1)_HANDOFF_WORK)/sdc/$(1).%.sdc
	$$(copy_view)
$$($(1)_HANDOFF)/sdc/constraints/%.sdc: constraints/%.sdc
	$$(copy_view)

# the checks, then each view with its size and checksum
$$($(1)_HANDOFF)/manifest.tsv: $$(addprefix $$($(1)_HANDOFF)/,$$($(1)_HANDOFF_VIEWS)) $(HANDOFF_CHECK)
	$(HANDOFF_CHECK) lef $$($(1)_HANDOFF)/$(1).lef --design $(1) --def $$($(1)_DIR)/route/final.def $(HANDOFF_LEF_LAYERS)
	$(HANDOFF_CHECK) liberty --design $(1) $$(foreach corner,$(HANDOFF_CORNERS),--corner $$(corner) \
	  $$($(1)_HANDOFF)/$(1)_$$(corner).lib $$(KIT_CELL_LIBERTY_$$(corner)))
	@cd $$(@D) && { printf 'file\tbytes\tsha256\n'; for view in $$($(1)_HANDOFF_VIEWS); do \
	  printf '%s\t%s\t%s\n' $$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -d ' ' -f 1); done; } > $$(@F)
	@echo "$$@: $$(words $$($(1)_HANDOFF_VIEWS)) views"

# the level timed from its hand-off views alone, one mode and corner a session
$(1)_HANDOFF_TIMING := $$(foreach mode,$(MODES),$$(foreach corner,$(HANDOFF_TIMING_CORNERS),\
  $$($(1)_HANDOFF_WORK)/timing/$$(mode)_$$(corner).figures))
$$($(1)_HANDOFF_WORK)/timing/%.figures: $$($(1)_HANDOFF)/manifest.tsv flow/handoff_timing.tcl
	@mkdir -p $$(@D)
	@echo "timing of the $(1) views, $$*: $$(@D)/$$*.log"
	@FLOW_HOME=$$(abspath flow) PDK_ROOT=$$(PDK_ROOT) FLOW_TECH_LEF=$$(TECH_LEF) FLOW_DESIGN=$(1) \
	  FLOW_CORNER=$$(word 2,$$(subst _, ,$$*)) FLOW_NETLIST=$$($(1)_HANDOFF)/$(1).v \
	  FLOW_EXTRA_LIBERTY='$$(filter %_$$(word 2,$$(subst _, ,$$*)).lib,$$($(1)_HANDOFF_LIBERTY))' \
	  FLOW_SPEF=$$($(1)_HANDOFF)/$(1)_$$(word 2,$$(subst _, ,$$*)).spef \
	  FLOW_SDC=$$($(1)_HANDOFF)/sdc/$(1).$$(word 1,$$(subst _, ,$$*)).sdc FLOW_OUTPUT=$$@ \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl > $$(@D)/$$*.log 2>&1 \
	  || { tail -20 $$(@D)/$$*.log; exit 1; }
endef

$(eval $(call handoff_level,$(PARTITION)))
$(eval $(call handoff_level,$(TOP)))

handoff: $(HANDOFF)/$(PARTITION)/manifest.tsv $(HANDOFF)/$(TOP)/manifest.tsv

handoff-timing: $(foreach level,$(PARTITION) $(TOP),$($(level)_HANDOFF_TIMING))
	@for figures in $^; do echo "$$figures: $$(cat $$figures)"; done

# the figures of the integration notes that follow the floorplan, from the routed build
integration-tables: $(BUILD)/$(TOP)/route/power_sources.toml $(BUILD)/$(PARTITION)/route/final.def \
    $(BUILD)/$(TOP)/route/final.def $(BUILD)/$(TOP)/timing/summary.rpt \
    $(foreach mode,$(MODES),$(HANDOFF)/$(TOP)/sdc/$(TOP).$(mode).sdc)
	scripts/integration_tables.py --top $(TOP) --partition $(PARTITION) --build $(BUILD) --sources $< \
	  --output runs/integration_tables.rst

# bad views, each of which the checks must catch with the line that names its fault
HANDOFF_CASES := tests/cases/handoff
HANDOFF_LEF_CASES := topmetal1_open topmetal1_over_pins topmetal2_used
topmetal1_open_CATCH := FAIL lef: TopMetal1: 4800.0 um2 of the 6000 um2 outline is neither obstructed nor pin
topmetal1_over_pins_CATCH := FAIL lef: TopMetal1: the obstruction covers 1200.0 um2 of its pins
topmetal2_used_CATCH := FAIL lef: TopMetal2 must stay free
HANDOFF_LIBERTY_CASES := fast_with_slow_delays typ_with_slow_conditions
fast_with_slow_delays_CATCH := FAIL liberty: 1 of 1 outputs do not speed up from slow to typ to fast
typ_with_slow_conditions_CATCH := block_typ.lib: nom_voltage 1.08, and the kit's typ corner has 1.2

handoff_case_lef = $(HANDOFF_CHECK) lef $(HANDOFF_CASES)/$(1).lef $(HANDOFF_LEF_LAYERS)
handoff_case_liberty = $(HANDOFF_CHECK) liberty --design block $(foreach corner,$(HANDOFF_CORNERS),\
  --corner $(corner) $(HANDOFF_CASES)/$(1)/block_$(corner).lib $(KIT_CELL_LIBERTY_$(corner)))

# $(1) case, $(2) check command
define handoff_case
	@$(2) > $(HANDOFF_WORK)/broken/$(1).txt; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF "$($(1)_CATCH)" $(HANDOFF_WORK)/broken/$(1).txt; then \
	  echo "caught $(1): $$(grep -F "$($(1)_CATCH)" $(HANDOFF_WORK)/broken/$(1).txt | head -1)"; \
	else echo "missed $(1): exit $$status, see $(HANDOFF_WORK)/broken/$(1).txt"; touch $(HANDOFF_WORK)/broken/missed; fi

endef

handoff-broken: $(HANDOFF_CHECK) $(wildcard $(HANDOFF_CASES)/*.lef $(HANDOFF_CASES)/*/*.lib)
	@mkdir -p $(HANDOFF_WORK)/broken && rm -f $(HANDOFF_WORK)/broken/missed
	$(foreach case,$(HANDOFF_LEF_CASES),$(call handoff_case,$(case),$(call handoff_case_lef,$(case))))
	$(foreach case,$(HANDOFF_LIBERTY_CASES),$(call handoff_case,$(case),$(call handoff_case_liberty,$(case))))
	@[ ! -e $(HANDOFF_WORK)/broken/missed ] && \
	  echo "all $(words $(HANDOFF_LEF_CASES) $(HANDOFF_LIBERTY_CASES)) bad views caught"
