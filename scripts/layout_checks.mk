# checks of each routed level: a session for its constraints, macros, supplies and wires, then
# the judge over that report, the timing figures and the router's reports
.PHONY: check-layout check-layout-demo

LAYOUT_LEVELS := $(PARTITION) $(TOP)
LAYOUT_CHECK_SCRIPTS := $(CLOSING_SCRIPTS) flow/layout_checks.tcl
layout_sdcs = $(foreach mode,$(MODES),$(mode) $(abspath constraints/$(1).$(mode).sdc))
layout_judge = scripts/check_layout.py --modes '$(MODES)' --corners '$(TIMING_CORNERS)' --pending $(1)

# $(1) level
define layout_checks
$(BUILD)/$(1)/checks/layout_checks.rpt: $(BUILD)/$(1)/route/final.odb $(wildcard constraints/*.sdc) \
    $(LAYOUT_CHECK_SCRIPTS) flow/$(1).tcl $$($(1)_EXTRA)
	$$(call place_and_route,flow/layout_checks.tcl,layout_checks,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$<) FLOW_CHECK_SDCS='$$(call layout_sdcs,$(1))')
endef
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_checks,$(level))))

check-layout: $(foreach level,$(LAYOUT_LEVELS),$(BUILD)/$(level)/checks/layout_checks.rpt $(BUILD)/$(level)/timing/summary.rpt)
	$(call layout_judge,signoff/pending) $(addprefix $(BUILD)/,$(LAYOUT_LEVELS))

# demonstrations on the partition: each case gives the judge a level folder in which one input
# is bad, and the rest are links to the real ones
LAYOUT_DEMO := $(BUILD)/laychk/demo
DEMO_LEVEL := $(BUILD)/$(PARTITION)
demo_folder = $(LAYOUT_DEMO)/$(1)/$(PARTITION)

# faults planted into copies of the routed database, each caught by the check that it names
PLANTED_FAULTS := macro_off_grid macro_overlap macro_outside macro_unfixed supply_pin supply_grid unrouted open
macro_off_grid_CATCH := macros_off_grid
macro_overlap_CATCH := macro_overlaps
macro_outside_CATCH := macros_outside_die
macro_unfixed_CATCH := macros_not_fixed
supply_pin_CATCH := supply_pins_off_net
supply_grid_CATCH := supply_grid VDD
unrouted_CATCH := nets_unrouted
open_CATCH := nets_open

$(foreach fault,$(PLANTED_FAULTS),$(call demo_folder,$(fault))/plant/planted.odb): \
    $(LAYOUT_DEMO)/%/$(PARTITION)/plant/planted.odb: $(DEMO_LEVEL)/route/final.odb $(LAYOUT_CHECK_SCRIPTS)
	$(call place_and_route,flow/layout_checks.tcl,plant,$($(PARTITION)_ENV) FLOW_PLANT=$* \
	  FLOW_STAGE_DIR=$(abspath $(@D)) FLOW_INPUT=$(abspath $<) FLOW_OUTPUT=$(abspath $@))

$(foreach fault,$(PLANTED_FAULTS),$(call demo_folder,$(fault))/checks/layout_checks.rpt): \
    $(LAYOUT_DEMO)/%/$(PARTITION)/checks/layout_checks.rpt: $(LAYOUT_DEMO)/%/$(PARTITION)/plant/planted.odb
	$(call place_and_route,flow/layout_checks.tcl,layout_checks,$($(PARTITION)_ENV) \
	  FLOW_STAGE_DIR=$(abspath $(@D)) FLOW_INPUT=$(abspath $<) FLOW_CHECK_SDCS='$(call layout_sdcs,$(PARTITION))')

# constraints: a misspelt port in the functional mode, a mode without the status outputs' delays,
# and a mode whose file is missing, which stops both of its checks
SDC_FAULTS := sdc_name sdc_delay sdc_missing
sdc_name_CATCH := sdc_not_found func
sdc_delay_CATCH := unconstrained_endpoints shift
sdc_missing_CATCH := sdc_not_found capture error
sdc_name_MODE := func
sdc_delay_MODE := shift
sdc_missing_MODE := capture
demo_sdcs = $(foreach mode,$(MODES),$(mode) $(abspath \
  $(if $(filter $(mode),$($(1)_MODE)),$(LAYOUT_DEMO)/$(1)/$(mode).sdc,constraints/$(PARTITION).$(mode).sdc)))

$(LAYOUT_DEMO)/sdc_name/func.sdc: constraints/$(PARTITION).func.sdc
	@mkdir -p $(@D)
	sed 's/test_mode}/test_mdoe}/' $< > $@
	! cmp -s $< $@

$(LAYOUT_DEMO)/sdc_delay/shift.sdc: constraints/$(PARTITION).shift.sdc constraints/$(PARTITION).ports.sdc
	@mkdir -p $(@D)
	sed '/get_ports stat_\* -filter "direction == output"/d' $(word 2,$^) > $(@D)/ports.sdc
	! cmp -s $(word 2,$^) $(@D)/ports.sdc
	sed 's|constraints/$(PARTITION).ports.sdc|$(abspath $(@D))/ports.sdc|' $< > $@
	! cmp -s $< $@

$(foreach fault,$(SDC_FAULTS),$(call demo_folder,$(fault))/checks/layout_checks.rpt): \
    $(LAYOUT_DEMO)/%/$(PARTITION)/checks/layout_checks.rpt: $(DEMO_LEVEL)/route/final.odb $(LAYOUT_CHECK_SCRIPTS) \
    $(wildcard constraints/*.sdc) $(LAYOUT_DEMO)/sdc_name/func.sdc $(LAYOUT_DEMO)/sdc_delay/shift.sdc
	$(call place_and_route,flow/layout_checks.tcl,layout_checks,$($(PARTITION)_ENV) \
	  FLOW_STAGE_DIR=$(abspath $(@D)) FLOW_INPUT=$(abspath $<) FLOW_CHECK_SDCS='$(call demo_sdcs,$*)')

# figures with a negative slack, once failed and once excused by a pending row, and a set of
# figures that lacks a corner
$(call demo_folder,slack)/timing/func/slow.figures $(call demo_folder,slack_pending)/timing/func/slow.figures: \
    $(DEMO_LEVEL)/timing/summary.rpt
	rm -rf $(dir $(@D)) && mkdir -p $(dir $(@D)) && cp -r $(DEMO_LEVEL)/timing/* $(dir $(@D))
	sed -i 's/^setup_wns_slow .*/setup_wns_slow               -0.012/' $@
	grep -q '^setup_wns_slow *-0.012$$' $@
slack_CATCH := slack setup/func/slow
slack_pending_CATCH := OPEN $(PARTITION) slack setup/func/slow
slack_pending_STATUS := 0

$(LAYOUT_DEMO)/slack_pending/pending: signoff/pending
	@mkdir -p $(@D)
	{ cat $<; echo '$(PARTITION):slack:setup/func/*  the demonstration of an excused miss'; } > $@

$(call demo_folder,figures_missing)/timing/summary.rpt: $(DEMO_LEVEL)/timing/summary.rpt
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(DEMO_LEVEL)/timing/* $(@D)
	rm $(@D)/capture/fast.figures
figures_missing_CATCH := ERROR $(PARTITION) $(call demo_folder,figures_missing)/timing/capture/fast.figures
figures_missing_STATUS := 2

# router reports with one marker each
$(call demo_folder,drc)/route/drc.rpt: $(DEMO_LEVEL)/route/final.odb
	rm -rf $(@D) && mkdir -p $(@D) && cp $(DEMO_LEVEL)/route/antennas.rpt $(@D)
	printf 'violation type: Short\n\tsrcs: net:_00557_ net:_00558_\n\tbbox = ( 375.36, 585.90 ) - ( 375.56, 586.10 ) on Layer Metal2\n' > $@

$(call demo_folder,antenna)/route/drc.rpt: $(DEMO_LEVEL)/route/final.odb
	rm -rf $(@D) && mkdir -p $(@D) && cp $(DEMO_LEVEL)/route/drc.rpt $(@D)
	printf 'Net: _00557_\n  Pin: _19979_/A (sg13g2_nand2_1)\n    Metal2  PAR: 412.00* Ratio: 400.00\n' > $(@D)/antennas.rpt
drc_CATCH := router_drc
antenna_CATCH := router_antennas

LAYOUT_DEMO_CASES := $(PLANTED_FAULTS) $(SDC_FAULTS) slack slack_pending figures_missing drc antenna
LAYOUT_DEMO_INPUTS := $(foreach case,$(PLANTED_FAULTS) $(SDC_FAULTS),$(call demo_folder,$(case))/checks/layout_checks.rpt) \
  $(foreach case,slack slack_pending,$(call demo_folder,$(case))/timing/func/slow.figures) \
  $(LAYOUT_DEMO)/slack_pending/pending $(call demo_folder,figures_missing)/timing/summary.rpt \
  $(foreach case,drc antenna,$(call demo_folder,$(case))/route/drc.rpt) $(DEMO_LEVEL)/checks/layout_checks.rpt \
  $(DEMO_LEVEL)/timing/summary.rpt

# A case is caught when the judge ends with the status that the case expects (1 unless given)
# and prints the line that names the fault, which starts with FAIL unless the case gives its start.
define demo_case
	@folder=$(call demo_folder,$(1)); for part in checks timing route; do \
	  [ -e $$folder/$$part ] || ln -s $(abspath $(DEMO_LEVEL))/$$part $$folder/$$part; done; \
	$(call layout_judge,$(if $(filter slack_pending,$(1)),$(LAYOUT_DEMO)/slack_pending/pending,signoff/pending)) \
	  $$folder > $(LAYOUT_DEMO)/$(1)/judge.txt; status=$$?; \
	catch='$(if $(filter OPEN ERROR,$(firstword $($(1)_CATCH))),$($(1)_CATCH),FAIL $(PARTITION) $($(1)_CATCH))'; \
	if [ $$status -eq $(or $($(1)_STATUS),1) ] && grep -qF "$$catch" $(LAYOUT_DEMO)/$(1)/judge.txt; then \
	  echo "caught $(1): exit $$status, $$(grep -F "$$catch" $(LAYOUT_DEMO)/$(1)/judge.txt | head -1)"; \
	else echo "missed $(1): exit $$status, see $(LAYOUT_DEMO)/$(1)/judge.txt"; touch $(LAYOUT_DEMO)/missed; fi

endef

check-layout-demo: $(LAYOUT_DEMO_INPUTS)
	@rm -f $(LAYOUT_DEMO)/missed
	$(foreach case,$(LAYOUT_DEMO_CASES),$(call demo_case,$(case)))
	@[ ! -e $(LAYOUT_DEMO)/missed ] && echo "all $(words $(LAYOUT_DEMO_CASES)) bad inputs caught"
