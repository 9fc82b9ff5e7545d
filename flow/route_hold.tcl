source $::env(FLOW_HOME)/closing.tcl

# Hold in a test mode after routing, a session a mode, since a session holds one mode's
# constraints; the last session writes the final layout.
set mode $::env(FLOW_MODE)
read_corner_stage {slow fast}
read_constraints $::env(FLOW_MODE_SDC)
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)
set report $stage_dir/route.rpt

extract_corners $stage_dir
report_line $report "$mode mode: [timing_figures]"
# slew and load on nets that the functional mode holds constant, then hold
set repairs {}
if {$test_mode_limits_repair && [llength [weak_port_buffers $test_mode_load_limit]] > 0} {
  lappend repairs [list strengthen_port_buffers $test_mode_load_limit]
}
if {[worst_slack -min] < 0} {
  lappend repairs repair_test_mode_hold
}
if {[llength $repairs] > 0} {
  repair_routed $repairs $::env(FLOW_OUTPUT_NAME)
  report_line $report "$mode mode after repair: [timing_figures]"
} else {
  # extraction has dropped the router's patches from this session's layout, so the input is
  # passed on as it is
  set input [file rootname $::env(FLOW_INPUT)]
  foreach suffix {odb def} {
    file copy -force $input.$suffix $stage_dir/$::env(FLOW_OUTPUT_NAME).$suffix
  }
}

report_figures $stage_dir/figures_$mode.rpt [route_figures]
