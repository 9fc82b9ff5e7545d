source $::env(FLOW_HOME)/closing.tcl

# Port paths under the ECO's hold margin in one test mode, at both corners, a session a mode; the
# ECO stage pads them together with those of the functional mode.
set mode $::env(FLOW_MODE)
set list $stage_dir/eco_ports_$mode.txt
file delete $list
read_corner_stage {slow fast}
if {$eco_hold_ports eq ""} {
  close [open $list w]
  exit
}
read_constraints $::env(FLOW_MODE_SDC)
set_kit_wire_rc
set_routing_layers -signal $signal_layers
extract_corners $stage_dir

set endpoints {}
foreach path [find_timing_paths -path_delay min -from [get_ports $eco_hold_ports] -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
set channel [open $list.new w]
puts $channel [join $endpoints \n]
close $channel
file rename -force $list.new $list
