source $::env(FLOW_HOME)/closing.tcl

# Port paths that sign-off times against the top's own registers but flat timing against every
# register of the die get one delay buffer where their hold slack is below the margin, on the
# routed layout; a level without such a margin is passed on as it is.
read_corner_stage {slow fast}
set report $stage_dir/eco.rpt
file delete $report
set input [file rootname $::env(FLOW_INPUT)]

if {$eco_hold_ports eq ""} {
  foreach suffix {odb def} {
    file copy -force $input.$suffix $stage_dir/final.$suffix
  }
  report_line $report "no ECO for this level"
  exit
}

read_constraints $::env(FLOW_SDC)
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)
extract_corners $stage_dir

set endpoints {}
foreach path [find_timing_paths -path_delay min -from [get_ports $eco_hold_ports] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
report_line $report "[llength $endpoints] port paths under $eco_hold_margin ns of hold slack: $endpoints"

proc delay_endpoints {pins} {
  foreach pin $pins {
    insert_buffer -buffer_cell $::eco_hold_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
  }
}

if {[llength $endpoints] == 0} {
  foreach suffix {odb def} {
    file copy -force $input.$suffix $stage_dir/final.$suffix
  }
} else {
  repair_routed [list [list delay_endpoints $endpoints]] final
  report_line $report "after the ECO: [timing_figures]"
}

report_figures $stage_dir/figures_eco.rpt [route_figures]
