BUILD ?= build
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

PARTITION := bf_partition
TOP := malatyar_bf

# kit
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# the flow platform's technology LEF: its generated via rules are the ones sign-off reads
ORFS_FLOW := $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TECH_LEF := $(ORFS_FLOW)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
KIT_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
KIT_LEFS := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
# the flow platform's layer map: pins on the drawing and pin layers of their metal, with a label
LAYER_MAP := $(ORFS_FLOW)/platforms/ihp-sg13g2/sg13g2.map
KIT_SLOW_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# clock gates and latches only where the RTL places them; scan flops only by the scan swap
DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* \
  sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) sg13g2_sdf*
# Hold repair after the clock tree may use the delay cells, which cost a third of the area of the
# buffers that they replace. The repairs at and after global route may not: from one tree, they
# left the partition's reset paths 0.5 ns short with them and met without.
CTS_DONT_USE_CELLS := $(filter-out sg13g2_dl*,$(DONT_USE_CELLS)) sg13g2_dlh* sg13g2_dll*

# sources
RTL_PACKAGE ?= rtl/bf_pkg.sv
RTL_LIBRARY ?= $(sort $(wildcard rtl/lib/*.sv))
PARTITION_RTL_DIR ?= rtl/partition
TOP_RTL_DIR ?= rtl/top
bf_partition_RTL = $(RTL_PACKAGE) $(RTL_LIBRARY) $(sort $(wildcard $(PARTITION_RTL_DIR)/*.sv))
malatyar_bf_RTL = $(RTL_PACKAGE) $(RTL_LIBRARY) $(sort $(wildcard $(TOP_RTL_DIR)/*.sv))
bf_partition_SDC ?= constraints/bf_partition.func.sdc
malatyar_bf_SDC ?= constraints/malatyar_bf.func.sdc
bf_partition_TEST_SDC := constraints/bf_partition.shift.sdc constraints/bf_partition.capture.sdc
malatyar_bf_TEST_SDC := constraints/malatyar_bf.shift.sdc constraints/malatyar_bf.capture.sdc

# units that placement finds by their paths
bf_partition_KEEP ?= gather_crossbar
malatyar_bf_KEEP ?= clock_reset_unit sample_input tx_delay_engine line_sequencer psum_adder \
  axi_lite_slave register_file mbist_controller

# The partition's views as the top reads them. Its timing models are the hand-off's, written
# from the parasitics by sign-off's rules, so that the top's flow, the top's sign-off and the chip
# read one model.
VIEWS := $(BUILD)/$(PARTITION)/views
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
PARTITION_LEF := $(VIEWS)/$(PARTITION).lef
PARTITION_LIBERTY = $(HANDOFF)/$(PARTITION)/$(PARTITION)_$(1).lib
bf_partition_EXTRA :=
malatyar_bf_EXTRA := $(PARTITION_LEF) $(foreach corner,slow typ fast,$(call PARTITION_LIBERTY,$(corner)))
bf_partition_SYNTH_LIBERTY := $(KIT_SLOW_LIBERTY)
malatyar_bf_SYNTH_LIBERTY := $(KIT_SLOW_LIBERTY) $(call PARTITION_LIBERTY,slow)
PARTITION_GDS := $(BUILD)/$(PARTITION)/gds/$(PARTITION).gds
bf_partition_GDS_EXTRA :=
malatyar_bf_GDS_EXTRA := $(PARTITION_GDS)
# cells whose outlines a level's fill leaves to their own
bf_partition_FILL_BLOCKS :=
malatyar_bf_FILL_BLOCKS := $(PARTITION)
# The top's fill keeps 1 um from its wires, which run for millimetres: at the rules' 0.42 um the
# scan inputs' wires to the partitions lost 0.2 ns at the slow corner. The partition needs the
# rules' space to reach 35% on Metal2 and Metal3.
bf_partition_FILL_WIRE_SPACE := 0
malatyar_bf_FILL_WIRE_SPACE := 1.0
# Fill keeps further from the wires of every net on a path whose setup slack at the slow corner is
# under the level's margin in any mode. The margin is the most setup slack that fill took from any
# endpoint at the slow corner, between the unfilled and filled parasitics of make fill-timing on
# layouts d2 before the keep-away: 0.231 ns in the partition at the rules' space, 0.131 ns at the
# top at 1 um from its wires.
bf_partition_FILL_MARGIN := 0.25
malatyar_bf_FILL_MARGIN := 0.15
# The space from those wires holds on their own layer and the layers above and below. On layouts
# d2, with the partition's fill at 1.0, 1.5 and 2.0 um from them on all three layers, its worst
# setup with fill was -0.004, +0.013 and +0.012 ns and Metal3 fell from 36.1 to 35.8 and 35.5%; the
# top met at 1.5 and 2.0 um alike. On layouts d3 the partition's Metal3 fell to 34.97% at 1.5 um,
# under the minimum of 35%, so over and under its wires the partition's fill keeps only 0.5 um
# beyond their edges, and 1.0 um beside them: Metal3 35.5%, worst setup with fill +0.058 ns. The
# top's scan input wires lost 23 ps to fill 0.5 um over and under them, so the top keeps 1.5 um
# on all three layers.
bf_partition_FILL_KEEPAWAY := 1.0
malatyar_bf_FILL_KEEPAWAY := 1.5
bf_partition_FILL_KEEPAWAY_ADJACENT := 0.5
malatyar_bf_FILL_KEEPAWAY_ADJACENT := 1.5
# The top routes TopMetal1 between the partition's stripes, since the abstract that its layout
# reads leaves TopMetal1 open, so the partition's fill keeps off TopMetal1.
bf_partition_FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5
malatyar_bf_FILL_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
bf_partition_KIND := partition
bf_partition_IMAGE_WIDTH := 560
malatyar_bf_IMAGE_WIDTH := 900
malatyar_bf_KIND := top

FLOW_SCRIPTS := flow/kit.tcl flow/common.tcl $(PNR_HOOKS)
MODES := func shift capture
TIMING_CORNERS := slow typ fast
CLOSING_SCRIPTS := $(FLOW_SCRIPTS) flow/closing.tcl flow/handoff_spef.tcl

# A stage is redone when the content of its inputs or its settings change, not their dates. The
# new stamp is written under the shell's own name, so that makes run side by side can check one
# stamp at once.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE flow layout check-floorplan pictures ir ir-shift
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

$$($(1)_DIR)/place/inputs.sha256: $$($(1)_DIR)/power/power.odb $$($(1)_SDC) $(FLOW_SCRIPTS) flow/$(1).tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl FORCE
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

# static drop in shift mode on the routed level: the shift clocks at the tester's period, and every
# net toggling on half the edges, as random scan data makes it
.PHONY: ir-shift-$(1)
ir-shift-$(1): runs/$(1)_ir_shift.rpt
$$($(1)_DIR)/ir_shift/inputs.sha256: $$($(1)_DIR)/route/final.odb constraints/$(1).shift.sdc $(FLOW_SCRIPTS) flow/$(1).tcl \
    flow/ir_drop.tcl $$($(1)_IR_SHIFT_INPUTS) FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $(SHIFT_ACTIVITY))
$$($(1)_DIR)/ir_shift/ir.rpt: $$($(1)_DIR)/ir_shift/inputs.sha256
	$$(call place_and_route,flow/ir_drop.tcl,ir,$$($(1)_ENV) FLOW_SDC=$$(abspath constraints/$(1).shift.sdc) \
	  FLOW_IR_ACTIVITY=$(SHIFT_ACTIVITY) FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb) \
	  FLOW_PARTITION_POWER=$$(abspath $(BUILD)/$(PARTITION)/ir_shift/power.rpt))
runs/$(1)_ir_shift.rpt: $$($(1)_DIR)/ir_shift/ir.rpt
	cp $$< $$@

runs/$(1)_ir.rpt: $$($(1)_DIR)/ir/ir.rpt
	cp $$< $$@

runs/$(1)_placed.png: $$($(1)_DIR)/place/placed.def flow/picture.tcl flow/kit.tcl
	$$(call draw,flow/picture.tcl,$$($(1)_ENV) FLOW_INPUT=$$(abspath $$<) FLOW_OUTPUT=$$(abspath $$@) \
	  FLOW_IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH),$$($(1)_DIR)/place/picture.log)

# clock tree, global route and detailed route, each stage from the database of the one before
.PHONY: cts-$(1) groute-$(1) route-$(1) gds-$(1) views-$(1)
cts-$(1): $$($(1)_DIR)/cts/cts.odb
groute-$(1): $$($(1)_DIR)/groute/groute.odb
route-$(1): $$($(1)_DIR)/route/final.odb
gds-$(1): $$($(1)_DIR)/gds/$(1).gds
views-$(1): $$($(1)_DIR)/views/$(1).lef $$(foreach corner,slow typ fast,$(HANDOFF)/$(1)/$(1)_$$(corner).lib)

# the tree and functional repair, then hold repair in each test mode, a session each
$$($(1)_DIR)/cts/inputs.sha256: $$($(1)_DIR)/place/placed.odb $$($(1)_SDC) $$($(1)_TEST_SDC) $(CLOSING_SCRIPTS) flow/$(1).tcl \
    flow/cts_$$($(1)_KIND).tcl flow/hold_mode.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(CTS_DONT_USE_CELLS))
$$($(1)_DIR)/cts/cts.odb: $$($(1)_DIR)/cts/inputs.sha256
	$$(call place_and_route,flow/cts_$$($(1)_KIND).tcl,cts,$$($(1)_ENV) FLOW_DONT_USE='$(CTS_DONT_USE_CELLS)' \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/place/placed.odb))
	$$(call place_and_route,flow/hold_mode.tcl,hold_shift,$$($(1)_ENV) FLOW_DONT_USE='$(CTS_DONT_USE_CELLS)' \
	  FLOW_MODE=shift FLOW_MODE_SDC=$$(abspath $$(word 1,$$($(1)_TEST_SDC))) FLOW_OUTPUT_NAME=tree_shift \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/tree.odb))
	$$(call place_and_route,flow/hold_mode.tcl,hold_capture,$$($(1)_ENV) FLOW_DONT_USE='$(CTS_DONT_USE_CELLS)' \
	  FLOW_MODE=capture FLOW_MODE_SDC=$$(abspath $$(word 2,$$($(1)_TEST_SDC))) FLOW_OUTPUT_NAME=cts \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/tree_shift.odb))

$$($(1)_DIR)/groute/inputs.sha256: $$($(1)_DIR)/cts/cts.odb $$($(1)_SDC) $$($(1)_TEST_SDC) $(CLOSING_SCRIPTS) flow/$(1).tcl flow/groute.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(DONT_USE_CELLS))
$$($(1)_DIR)/groute/groute.odb: $$($(1)_DIR)/groute/inputs.sha256
	$$(call place_and_route,flow/groute.tcl,groute,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/cts/cts.odb))

# fill, detailed route and functional repair, then hold repair in each test mode, a session each
$$($(1)_DIR)/route/inputs.sha256: $$($(1)_DIR)/groute/groute.odb $$($(1)_SDC) $$($(1)_TEST_SDC) $(CLOSING_SCRIPTS) \
    flow/$(1).tcl flow/route.tcl flow/route_hold.tcl flow/eco_ports.tcl flow/eco.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS) $$(EXTRACT_VERSION) $$(DONT_USE_CELLS))
$$($(1)_DIR)/route/final.odb: $$($(1)_DIR)/route/inputs.sha256
	$$(call place_and_route,flow/route.tcl,route,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/groute/groute.odb))
	$$(call place_and_route,flow/route_hold.tcl,hold_shift,$$($(1)_ENV) \
	  FLOW_MODE=shift FLOW_MODE_SDC=$$(abspath $$(word 1,$$($(1)_TEST_SDC))) FLOW_OUTPUT_NAME=routed_shift \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/routed.odb))
	$$(call place_and_route,flow/route_hold.tcl,hold_capture,$$($(1)_ENV) \
	  FLOW_MODE=capture FLOW_MODE_SDC=$$(abspath $$(word 2,$$($(1)_TEST_SDC))) FLOW_OUTPUT_NAME=routed_capture \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/routed_shift.odb))
	$$(call place_and_route,flow/eco_ports.tcl,eco_shift,$$($(1)_ENV) \
	  FLOW_MODE=shift FLOW_MODE_SDC=$$(abspath $$(word 1,$$($(1)_TEST_SDC))) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/routed_capture.odb))
	$$(call place_and_route,flow/eco_ports.tcl,eco_capture,$$($(1)_ENV) \
	  FLOW_MODE=capture FLOW_MODE_SDC=$$(abspath $$(word 2,$$($(1)_TEST_SDC))) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/routed_capture.odb))
	$$(call place_and_route,flow/eco.tcl,eco,$$($(1)_ENV) FLOW_ECO_MODES='shift capture' \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$(@D)/routed_capture.odb))
$$($(1)_DIR)/route/final.def: $$($(1)_DIR)/route/final.odb ;

# the kit's drawn cells and memories, and at the top the partition's own filled GDS, take the
# place of their LEF views
$$($(1)_DIR)/gds/inputs.sha256: $$($(1)_DIR)/route/final.def flow/gds.py $(KIT_LEFS) $(KIT_GDS) $(LAYER_MAP) \
    $$(filter %.lef,$$($(1)_EXTRA)) $$($(1)_GDS_EXTRA) FORCE
	$$(call stamp,$$(STREAM_VERSION))
$$($(1)_DIR)/gds/$(1).unfilled.gds: $$($(1)_DIR)/gds/inputs.sha256
	$$(call stream,flow/gds.py,GDS_DESIGN=$(1) GDS_DEF=$$(abspath $$($(1)_DIR)/route/final.def) \
	  GDS_OUTPUT=$$(abspath $$@) GDS_LAYER_MAP=$(LAYER_MAP) \
	  GDS_LEFS='$(KIT_LEFS) $$(abspath $$(filter %.lef,$$($(1)_EXTRA)))' \
	  GDS_FILES='$(KIT_GDS) $$(abspath $$($(1)_GDS_EXTRA))',$$(@D)/gds.log)

# nets on paths with little setup slack at the slow corner, one session a mode, whose wires the
# fill keeps further from
$$($(1)_DIR)/keepaway/%.shapes: $$($(1)_DIR)/route/final.odb constraints/$(1).%.sdc \
    $(HANDOFF_WORK)/$(1)/spef/$(1)_slow.spef flow/fill_keepaway.tcl $(CLOSING_SCRIPTS) flow/$(1).tcl $$($(1)_EXTRA)
	$$(call place_and_route,flow/fill_keepaway.tcl,$$*,$$($(1)_ENV) FLOW_SDC=$$(abspath constraints/$(1).$$*.sdc) \
	  FLOW_SPEF=$$(abspath $(HANDOFF_WORK)/$(1)/spef/$(1)_slow.spef) FLOW_FILL_MARGIN=$$($(1)_FILL_MARGIN) \
	  FLOW_OUTPUT=$$(abspath $$@) FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))

# metal fill in the level's own top cell, with its density in fill.rpt and its shapes for the
# fill timing
$$($(1)_DIR)/gds/$(1).gds $$($(1)_DIR)/gds/fill.shapes &: $$($(1)_DIR)/gds/$(1).unfilled.gds flow/fill.py \
    $$(foreach mode,$(MODES),$$($(1)_DIR)/keepaway/$$(mode).shapes) $$($(1)_DIR)/route/final.def $(CELL_LEF)
	@echo "fill: $$($(1)_DIR)/gds/fill.log"
	@FILL_DESIGN=$(1) FILL_BLOCKS='$$($(1)_FILL_BLOCKS)' FILL_WIRE_SPACE_UM=$$($(1)_FILL_WIRE_SPACE) \
	  FILL_KEEPAWAY='$$(abspath $$(filter %.shapes,$$^))' FILL_KEEPAWAY_UM=$$($(1)_FILL_KEEPAWAY) \
	  FILL_KEEPAWAY_ADJACENT_UM=$$($(1)_FILL_KEEPAWAY_ADJACENT) \
	  FILL_DEF=$$(abspath $$($(1)_DIR)/route/final.def) FILL_SITE_LEF=$(CELL_LEF) \
	  FILL_LAYERS='$$($(1)_FILL_LAYERS)' FILL_INPUT=$$(abspath $$<) \
	  FILL_OUTPUT=$$(abspath $$($(1)_DIR)/gds/$(1).gds) FILL_REPORT=$$(abspath $$(@D))/fill.rpt \
	  FILL_SHAPES=$$(abspath $$(@D))/fill.shapes /usr/bin/time -f '%e s, %M kB' -o $$(@D)/fill.time \
	  $(STREAM_TOOL) -zz -r $(abspath flow/fill.py) > $$(@D)/fill.log 2>&1 || { tail -20 $$(@D)/fill.log; exit 1; }

# the abstract that the top's layout reads; the timing models are the hand-off's
$$($(1)_DIR)/views/inputs.sha256: $$($(1)_DIR)/route/final.odb $(CLOSING_SCRIPTS) flow/$(1).tcl flow/views.tcl FORCE
	$$(call stamp,$$(TOOL_VERSIONS))
$$($(1)_DIR)/views/$(1).lef: $$($(1)_DIR)/views/inputs.sha256
	$$(call place_and_route,flow/views.tcl,lef,$$($(1)_ENV) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))

# timing of the routed level in each mode and corner, a session each
.PHONY: timing-$(1)
timing-$(1): $$($(1)_DIR)/timing/summary.rpt

$$($(1)_DIR)/timing/summary.rpt: $$(foreach mode,$(MODES),$$(foreach corner,$(TIMING_CORNERS),\
    $$($(1)_DIR)/timing/$$(mode)/$$(corner).figures))
	@for figures in $$^; do echo "== $$$$figures"; cat $$$$figures; done > $$@

# every session reads the parasitics that the hand-off extracts from the routed DEF, one file a corner
$$($(1)_DIR)/timing/inputs.sha256: $$($(1)_DIR)/route/final.odb $$(foreach mode,$(MODES),constraints/$(1).$$(mode).sdc) \
    $(CLOSING_SCRIPTS) flow/$(1).tcl flow/timing.tcl \
    $$(foreach corner,$(TIMING_CORNERS),$(HANDOFF_WORK)/$(1)/spef/$(1)_$$(corner).spef) FORCE
	$$(call stamp,$$(TOOL_VERSIONS))
$$(foreach mode,$(MODES),$$(foreach corner,$(TIMING_CORNERS),$$($(1)_DIR)/timing/$$(mode)/$$(corner).figures)): \
    $$($(1)_DIR)/timing/inputs.sha256
	$$(call place_and_route,flow/timing.tcl,$$(notdir $$(basename $$@)),$$($(1)_ENV) \
	  FLOW_SDC=$$(abspath constraints/$(1).$$(notdir $$(@D)).sdc) FLOW_CORNER=$$(notdir $$(basename $$@)) \
	  FLOW_SPEF=$$(abspath $(HANDOFF_WORK)/$(1)/spef/$(1)_$$(notdir $$(basename $$@)).spef) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))

runs/$(1)_routed.png: $$($(1)_DIR)/route/final.def flow/picture_routed.tcl flow/kit.tcl
	$$(call draw,flow/picture_routed.tcl,$$($(1)_ENV) FLOW_INPUT=$$(abspath $$<) FLOW_OUTPUT=$$(abspath $$@) \
	  FLOW_IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH),$$($(1)_DIR)/route/picture.log)
endef

malatyar_bf_IR_INPUTS := $(BUILD)/$(PARTITION)/ir/ir.rpt
malatyar_bf_IR_SHIFT_INPUTS := $(BUILD)/$(PARTITION)/ir_shift/ir.rpt
SHIFT_ACTIVITY := 0.5

$(eval $(call level,$(PARTITION)))
$(eval $(call level,$(TOP)))

# Timing with the GDS's fill, taken into a copy of the DEF as one grounded special net and
# extracted as the hand-off extracts, against the same steps without it. Each variant is
# extracted once for both corners, and each mode and corner is timed in a session of its own.
FILL_TIMING_CORNERS := slow fast
FILL_TIMING_VARIANTS := unfilled filled
.PHONY: fill-timing
fill-timing: fill-timing-$(PARTITION) fill-timing-$(TOP)
	@printf '%-14s %-9s %-8s %-6s %9s %9s %9s %9s\n' level variant mode corner setup_wns setup_tns hold_wns hold_tns
	@cat $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)/fill_timing/summary.rpt)

# setup and hold of at least 0 with and without fill, every mode and corner of both levels; the
# broken case is the partition's summary of layouts d3 with its filled functional setup at the
# slow corner made negative
.PHONY: fill-timing-check fill-timing-check-broken
fill-timing-check: fill-timing
	scripts/check_fill_timing.py $(foreach level,$(PARTITION) $(TOP),$(BUILD)/$(level)/fill_timing/summary.rpt)

fill-timing-check-broken:
	@if scripts/check_fill_timing.py tests/cases/fill_timing/setup_missed.rpt > $(BUILD)/fill_timing_broken.log; \
	then echo "a missed setup passed"; exit 1; fi
	@grep -q '^FAIL bf_partition filled func slow: setup -0.012 ns' $(BUILD)/fill_timing_broken.log \
	  || { echo "missed setup not caught"; exit 1; }
	@echo "missed setup with fill caught, as it should be"

# $(1) level
define fill_timing
.PHONY: fill-timing-$(1)
fill-timing-$(1): $$($(1)_DIR)/fill_timing/summary.rpt
$$($(1)_DIR)/fill_timing/summary.rpt: $$(foreach variant,$(FILL_TIMING_VARIANTS),$$(foreach mode,$(MODES),\
    $$(foreach corner,$(FILL_TIMING_CORNERS),$$($(1)_DIR)/fill_timing/$$(variant)/$$(mode)/$$(corner).figures)))
	@awk 'FNR == 1 {n = split(FILENAME, part, "/"); sub(/[.]figures$$$$/, "", part[n]); \
	  key = sprintf("%-14s %-9s %-8s %-6s", "$(1)", part[n - 2], part[n - 1], part[n]); keys[++count] = key} \
	  $$$$1 ~ /^(setup|hold)_(wns|tns)_/ {sub(/_[a-z]+$$$$/, "", $$$$1); value[key, $$$$1] = $$$$2} \
	  END {for (i = 1; i <= count; i++) printf "%s %9s %9s %9s %9s\n", keys[i], value[keys[i], "setup_wns"], \
	    value[keys[i], "setup_tns"], value[keys[i], "hold_wns"], value[keys[i], "hold_tns"]}' $$^ > $$@
$$($(1)_DIR)/fill_timing/%/slow.spef $$($(1)_DIR)/fill_timing/%/fast.spef: $$($(1)_DIR)/route/final.odb \
    $$($(1)_DIR)/gds/fill.shapes scripts/fill_timing.tcl $(CLOSING_SCRIPTS) flow/$(1).tcl $$($(1)_EXTRA)
	$$(call place_and_route,scripts/fill_timing.tcl,spef,$$($(1)_ENV) FLOW_CORNERS='$(FILL_TIMING_CORNERS)' \
	  FILL_SHAPES=$$(if $$(filter filled,$$*),$$(abspath $$($(1)_DIR)/gds/fill.shapes)) \
	  FLOW_STAGE_DIR=$$(abspath $$(@D)) FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))
endef
$(foreach level,$(PARTITION) $(TOP),$(eval $(call fill_timing,$(level))))

# $(1) level, $(2) variant, $(3) mode, $(4) corner
define fill_timing_session
$$($(1)_DIR)/fill_timing/$(2)/$(3)/$(4).figures: $$($(1)_DIR)/fill_timing/$(2)/$(4).spef constraints/$(1).$(3).sdc \
    flow/timing.tcl $(CLOSING_SCRIPTS) flow/$(1).tcl
	$$(call place_and_route,flow/timing.tcl,$(4),$$($(1)_ENV) FLOW_SDC=$$(abspath constraints/$(1).$(3).sdc) \
	  FLOW_CORNER=$(4) FLOW_SPEF=$$(abspath $$<) FLOW_STAGE_DIR=$$(abspath $$(@D)) \
	  FLOW_INPUT=$$(abspath $$($(1)_DIR)/route/final.odb))
endef
$(foreach level,$(PARTITION) $(TOP),$(foreach variant,$(FILL_TIMING_VARIANTS),$(foreach mode,$(MODES),\
  $(foreach corner,$(FILL_TIMING_CORNERS),$(eval $(call fill_timing_session,$(level),$(variant),$(mode),$(corner)))))))

# the top is placed with the views of the routed partition
flow: place-$(PARTITION) views-$(PARTITION) place-$(TOP)

layout: gds-$(PARTITION) views-$(PARTITION) gds-$(TOP) views-$(TOP) timing-$(PARTITION) timing-$(TOP) \
  runs/$(PARTITION)_routed.png runs/$(TOP)_routed.png

ir: ir-$(PARTITION) ir-$(TOP)

ir-shift: ir-shift-$(PARTITION) ir-shift-$(TOP)

pictures: picture-$(PARTITION) picture-$(TOP)

check-floorplan: $(BUILD)/$(PARTITION)/place/placed.def $(BUILD)/$(TOP)/place/placed.def $(PARTITION_LEF)
	scripts/check_floorplan.py --design $(PARTITION) --def $(BUILD)/$(PARTITION)/place/placed.def \
	  --scan-def $(BUILD)/$(PARTITION)/scan/scan.def \
	  --settings flow/$(PARTITION).tcl --limits signoff/$(PARTITION).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
	  --rtl $(bf_partition_RTL) --scan-chains 0 8 clk --pending signoff/pending
	scripts/check_floorplan.py --design $(TOP) --def $(BUILD)/$(TOP)/place/placed.def \
	  --scan-def $(BUILD)/$(TOP)/scan/scan.def \
	  --settings flow/$(TOP).tcl --limits signoff/$(TOP).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(PARTITION_LEF) \
	  --rtl $(malatyar_bf_RTL) --scan-chains 32 4 shift_ph0 --pending signoff/pending

# the floorplan check on bad inputs: a partition held to a utilization that it does not have, the
# top with ten row pieces of its spine taken out, which leaves a plain channel over 30 um, and a
# partition with one input of each spare group's first inverter cut from its tie and a reach of
# 100 um for its spares
FLOORPLAN_DEMO := $(BUILD)/fpchk/demo
.PHONY: check-floorplan-demo
check-floorplan-demo: $(BUILD)/$(PARTITION)/place/placed.def $(BUILD)/$(TOP)/place/placed.def $(PARTITION_LEF)
	@mkdir -p $(FLOORPLAN_DEMO)
	@if scripts/check_floorplan.py --design $(PARTITION) --def $(BUILD)/$(PARTITION)/place/placed.def \
	  --scan-def $(BUILD)/$(PARTITION)/scan/scan.def \
	  --settings tests/cases/floorplan/partition_utilization.tcl --limits signoff/$(PARTITION).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
	  --rtl $(bf_partition_RTL) --scan-chains 0 8 clk --pending signoff/pending > $(FLOORPLAN_DEMO)/utilization.log; \
	  then echo "a wrong utilization passed"; exit 1; fi
	@grep -q '^FAIL utilization' $(FLOORPLAN_DEMO)/utilization.log || { echo "utilization not caught"; exit 1; }
	@echo "wrong utilization caught, as it should be"
	@awk -v low=$$(awk '/^DIEAREA/ {print int($$8 / 2) - 19000}' $(BUILD)/$(TOP)/place/placed.def) \
	  '/^ROW / && $$5 >= low && removed < 10 {removed++; next} {print}' $(BUILD)/$(TOP)/place/placed.def \
	  > $(FLOORPLAN_DEMO)/gap.def
	@if scripts/check_floorplan.py --design $(TOP) --def $(FLOORPLAN_DEMO)/gap.def \
	  --scan-def $(BUILD)/$(TOP)/scan/scan.def \
	  --settings flow/$(TOP).tcl --limits signoff/$(TOP).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(PARTITION_LEF) \
	  --rtl $(malatyar_bf_RTL) --scan-chains 32 4 shift_ph0 --pending signoff/pending > $(FLOORPLAN_DEMO)/channel.log; \
	  then echo "a wide channel passed"; exit 1; fi
	@grep -q '^FAIL plain channels' $(FLOORPLAN_DEMO)/channel.log || { echo "wide channel not caught"; exit 1; }
	@echo "wide channel caught, as it should be"
	@sed -E 's/ \( spare_[0-9_]+sg13g2_inv_1_0 A \)//' $(BUILD)/$(PARTITION)/place/placed.def > $(FLOORPLAN_DEMO)/spares.def
	@if scripts/check_floorplan.py --design $(PARTITION) --def $(FLOORPLAN_DEMO)/spares.def \
	  --scan-def $(BUILD)/$(PARTITION)/scan/scan.def \
	  --settings tests/cases/floorplan/partition_spare_reach.tcl --limits signoff/$(PARTITION).limits.toml \
	  --lef $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef) \
	  --rtl $(bf_partition_RTL) --scan-chains 0 8 clk --pending signoff/pending > $(FLOORPLAN_DEMO)/spares.log; \
	  then echo "loose spares passed"; exit 1; fi
	@grep -q '^FAIL spare connections' $(FLOORPLAN_DEMO)/spares.log || { echo "untied spare input not caught"; exit 1; }
	@grep -q '^FAIL spare reach' $(FLOORPLAN_DEMO)/spares.log || { echo "spares out of reach not caught"; exit 1; }
	@echo "untied spare input and spares out of reach caught, as they should be"

# the top's feed points, which sign-off's configuration of the top repeats under [power]
.PHONY: power-sources check-power-sources
power-sources: $(BUILD)/$(TOP)/route/power_sources.toml
$(BUILD)/$(TOP)/route/power_sources.toml: $(BUILD)/$(TOP)/route/final.odb flow/power_sources.tcl
	$(call place_and_route,flow/power_sources.tcl,power_sources,$($(TOP)_ENV) FLOW_STAGE_DIR=$(abspath $(@D)) \
	  FLOW_INPUT=$(abspath $<) FLOW_OUTPUT=$(abspath $@))
check-power-sources: $(BUILD)/$(TOP)/route/power_sources.toml
	scripts/check_power_sources.py $< signoff/$(TOP).toml
