BUILD ?= build
PDK_ROOT ?= /opt/pdk

PARTITION := bf_partition
TOP := malatyar_bf

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's technology LEF: its generated via rules are the ones sign-off reads
ORFS_FLOW := $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TECH_LEF := $(ORFS_FLOW)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# clock gates and latches only where the RTL places them; scan flops only by the scan swap
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) sg13g2_sdf*

# sources
RTL_PACKAGE ?= rtl/bf_pkg.sv
RTL_LIBRARY ?= $(sort $(wildcard rtl/lib/*.sv))
PARTITION_RTL_DIR ?= rtl/partition
TOP_RTL_DIR ?= rtl/top
bf_partition_RTL = $(RTL_PACKAGE) $(RTL_LIBRARY) $(sort $(wildcard $(PARTITION_RTL_DIR)/*.sv))
malatyar_bf_RTL = $(RTL_PACKAGE) $(RTL_LIBRARY) $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
bf_partition_SDC ?= constraints/bf_partition.func.sdc
malatyar_bf_SDC ?= constraints/malatyar_bf.func.sdc

# units that placement finds by their paths
bf_partition_KEEP ?= gather_crossbar
malatyar_bf_KEEP ?= clock_reset_unit sample_input tx_delay_engine line_sequencer psum_adder \
  axi_lite_slave register_file mbist_controller

# the partition's views, as the top reads them
VIEWS := $(BUILD)/$(PARTITION)/views
PARTITION_LEF := $(VIEWS)/$(PARTITION).lef
PARTITION_LIBERTY = $(VIEWS)/$(PARTITION)_$(1).lib
bf_partition_EXTRA :=
malatyar_bf_EXTRA := $(PARTITION_LEF) $(foreach corner,slow typ fast,$(call PARTITION_LIBERTY,$(corner)))
bf_partition_SYNTH_LIBERTY := $(KIT_SLOW_LIBERTY)
malatyar_bf_SYNTH_LIBERTY := $(KIT_SLOW_LIBERTY) $(call PARTITION_LIBERTY,slow)
bf_partition_KIND := partition
bf_partition_IMAGE_WIDTH := 560
malatyar_bf_IMAGE_WIDTH := 900
malatyar_bf_KIND := top

FLOW_SCRIPTS := flow/kit.tcl flow/common.tcl

# a stage is redone when the content of its inputs or its settings change, not their dates
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE flow check-floorplan pictures ir
FORCE:

# $(1) level
define level
$(1)_DIR := $(BUILD)/$(1)
$(1)_ENV = FLOW_HOME=$(abspath flow) FLOW_DESIGN=$(1) FLOW_THREADS=$(THREADS) FLOW_TECH_LEF=$(TECH_LEF) \
  FLOW_SDC=$$(abspath $$($(1)_SDC)) FLOW_DONT_USE='$(DONT_USE_CELLS)' \
  FLOW_EXTRA_LEFS='$$(abspath $$(filter %.lef,$$($(1)_EXTRA)))' \
  FLOW_EXTRA_LIBERTY_SLOW='$$(abspath $$(filter %_slow.lib,$$($(1)_EXTRA)))' \
  FLOW_EXTRA_LIBERTY_TYP='$$(abspath $$(filter %_typ.lib,$$($(1)_EXTRA)))' \
  FLOW_EXTRA_LIBERTY_FAST='$$(abspath $$(filter %_fast.lib,$$($(1)_EXTRA)))'

.PHONY: synth-$(1) floorplan-$(1) scan-$(1) power-$(1) place-$(1) ir-$(1) picture-$(1)
synth-$(1): $$($(1)_DIR)/synth/synth.v
floorplan-$(1): $$($(1)_DIR)/floorplan/floorplan.odb
scan-$(1): $$($(1)_DIR)/scan/scan.odb
power-$(1): $$($(1)_DIR)/power/power.odb
place-$(1): $$($(1)_DIR)/place/placed.odb
ir-$(1): runs/$(1)_ir.rpt
picture-$(1): runs/$(1)_placed.png

$$($(1)_DIR)/synth/inputs.sha256: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl $$($(1)_SYNTH_LIBERTY) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$($(1)_KEEP) $$(SYNTH_DONT_USE_CELLS))
$$($(1)_DIR)/synth/synth.v: $$($(1)_DIR)/synth/inputs.sha256
	$$(call synthesize,$(1),$$($(1)_RTL),$$($(1)_SDC),$$($(1)_SYNTH_LIBERTY),$$($(1)_KEEP),$$(SYNTH_DONT_USE_CELLS))
	@flow/cell_counts.tcl $$@ > $$(@D)/cell_counts.txt

$$($(1)_DIR)/floorplan/inputs.sha256: $$($(1)_DIR)/synth/synth.v $$($(1)_SDC) $$($(1)_EXTRA) $(FLOW_SCRIPTS) \
    flow/$(1).tcl flow/floorplan_$$($(1)_KIND).tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))
$$($(1)_DIR)/floorplan/floorplan.odb: $$($(1)_DIR)/floorplan/inputs.sha256
	$$(call place_and_route,flow/floorplan_$$($(1)_KIND).tcl,floorplan,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/synth/synth.v))

$$($(1)_DIR)/scan/inputs.sha256: $$($(1)_DIR)/floorplan/floorplan.odb $(FLOW_SCRIPTS) flow/$(1).tcl flow/scan_swap.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))
$$($(1)_DIR)/scan/scan.odb: $$($(1)_DIR)/scan/inputs.sha256
	$$(call place_and_route,flow/scan_swap.tcl,scan,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/floorplan/floorplan.odb))

$$($(1)_DIR)/power/inputs.sha256: $$($(1)_DIR)/scan/scan.odb $(FLOW_SCRIPTS) flow/$(1).tcl flow/power_$$($(1)_KIND).tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))
$$($(1)_DIR)/power/power.odb: $$($(1)_DIR)/power/inputs.sha256
	$$(call place_and_route,flow/power_$$($(1)_KIND).tcl,power,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/scan/scan.odb))

$$($(1)_DIR)/place/inputs.sha256: $$($(1)_DIR)/power/power.odb $$($(1)_SDC) $(FLOW_SCRIPTS) flow/$(1).tcl flow/place.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(DONT_USE_CELLS))
$$($(1)_DIR)/place/placed.odb: $$($(1)_DIR)/place/inputs.sha256
	$$(call place_and_route,flow/place.tcl,place,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/power/power.odb))
$$($(1)_DIR)/place/placed.def: $$($(1)_DIR)/place/placed.odb ;

$$($(1)_DIR)/ir/inputs.sha256: $$($(1)_DIR)/place/placed.odb $$($(1)_SDC) $(FLOW_SCRIPTS) flow/$(1).tcl flow/ir_drop.tcl \
    $$($(1)_IR_INPUTS) FORCE
	$$(call stamp,$$(TOOL_VERSIONS))
$$($(1)_DIR)/ir/ir.rpt: $$($(1)_DIR)/ir/inputs.sha256
	$$(call place_and_route,flow/ir_drop.tcl,ir,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/place/placed.odb) \
	  FLOW_PARTITION_POWER=$$(abspath $(BUILD)/$(PARTITION)/ir/power.rpt))

runs/$(1)_ir.rpt: $$($(1)_DIR)/ir/ir.rpt
	cp $$< $$@

runs/$(1)_placed.png: $$($(1)_DIR)/place/placed.def flow/picture.tcl flow/kit.tcl
	$$(call draw,flow/picture.tcl,$$($(1)_ENV) FLOW_INPUT=$$(abspath $$<) FLOW_OUTPUT=$$(abspath $$@) \
	  FLOW_IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH),$$($(1)_DIR)/place/picture.log)
endef

malatyar_bf_IR_INPUTS := $(BUILD)/$(PARTITION)/ir/ir.rpt

$(eval $(call level,$(PARTITION)))
$(eval $(call level,$(TOP)))

# partition views, each corner in a session of its own so that no corner's delays leak into another's view
.PHONY: views-$(PARTITION)
views-$(PARTITION): $(PARTITION_LEF) $(foreach corner,slow typ fast,$(call PARTITION_LIBERTY,$(corner)))

$(VIEWS)/inputs.sha256: $(BUILD)/$(PARTITION)/place/placed.odb $($(PARTITION)_SDC) $(FLOW_SCRIPTS) \
    flow/$(PARTITION).tcl flow/views.tcl FORCE
	$(call stamp,$(TOOL_VERSIONS))
$(PARTITION_LEF): $(VIEWS)/inputs.sha256
	$(call place_and_route,flow/views.tcl,lef,$($(PARTITION)_ENV) FLOW_VIEW=lef FLOW_CORNER=slow \
	  FLOW_STAGE_DIR=$(abspath $(@D)) FLOW_INPUT=$(abspath $(BUILD)/$(PARTITION)/place/placed.odb))
$(VIEWS)/$(PARTITION)_%.lib: $(VIEWS)/inputs.sha256
	$(call place_and_route,flow/views.tcl,liberty_$*,$($(PARTITION)_ENV) FLOW_VIEW=liberty FLOW_CORNER=$* \
	  FLOW_STAGE_DIR=$(abspath $(@D)) FLOW_INPUT=$(abspath $(BUILD)/$(PARTITION)/place/placed.odb))

flow: place-$(PARTITION) views-$(PARTITION) place-$(TOP)

ir: ir-$(PARTITION) ir-$(TOP)

pictures: picture-$(PARTITION) picture-$(TOP)

check-floorplan: $(BUILD)/$(PARTITION)/place/placed.def $(BUILD)/$(TOP)/place/placed.def $(PARTITION_LEF)
	scripts/check_floorplan.py --design $(PARTITION) --def $(BUILD)/$(PARTITION)/place/placed.def \
	  --scan-def $(BUILD)/$(PARTITION)/scan/scan.def \
	  --settings flow/$(PARTITION).tcl --limits signoff/$(PARTITION).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
	scripts/check_floorplan.py --design $(TOP) --def $(BUILD)/$(TOP)/place/placed.def \
	  --scan-def $(BUILD)/$(TOP)/scan/scan.def \
	  --settings flow/$(TOP).tcl --limits signoff/$(TOP).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(PARTITION_LEF)
