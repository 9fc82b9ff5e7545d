source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/scan_stitch.tcl
source $::env(FLOW_HOME)/spares.tcl

read_stage slow
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)

# slow corner with on-chip variation; the uncertainty comes from the constraints
set_timing_derate -early 0.95
set_timing_derate -late 1.05

global_placement -timing_driven -density $place_density

# chains by location, before repair buffers the chain nets and scan_en
set report $stage_dir/scan_chains.rpt
file delete $report
stitch_scan_chains $stage_dir/scan_chains.txt $report

# again, for the exceptions that the constraints give only to stitched chains
read_sdc $::env(FLOW_SDC)

estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length {*}[repair_design_extra]
detailed_placement

repair_timing -setup {*}$::setup_repair_options
detailed_placement
check_placement

# spares after the chains, which leave them out, and after repair, which they would disturb
insert_spares
check_placement

set reach [report_spares $stage_dir/spares.rpt]
if {$reach > $spare_reach} {
  error "a standard cell lies [format %.0f $reach] um from the nearest spare of one kind, over $spare_reach um"
}

estimate_parasitics -placement
report_timing_summary $stage_dir/timing.rpt

write_stage placed
write_verilog $stage_dir/placed.v
