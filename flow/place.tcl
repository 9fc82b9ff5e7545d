source $::env(FLOW_HOME)/common.tcl

read_stage slow
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)

# slow corner with on-chip variation; the uncertainty comes from the constraints
set_timing_derate -early 0.95
set_timing_derate -late 1.05

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
detailed_placement

repair_timing -setup
detailed_placement
check_placement

estimate_parasitics -placement
report_timing_summary $stage_dir/timing.rpt

write_stage placed
