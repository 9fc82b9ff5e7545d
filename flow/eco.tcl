source $::env(FLOW_HOME)/closing.tcl

# Port paths whose hold slack is below the margin in any mode, at either corner, get one delay
# buffer on the routed layout; a level without such a margin is passed on as it is.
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
report_line $report "func mode: [llength $endpoints] port paths under $eco_hold_margin ns of hold slack"

# the test modes' own lists, written on this same layout
foreach mode $::env(FLOW_ECO_MODES) {
  set channel [open $stage_dir/eco_ports_$mode.txt]
  set listed [split [string trim [read $channel]] \n]
  close $channel
  report_line $report "$mode mode: [llength $listed] port paths under $eco_hold_margin ns of hold slack"
  foreach pin $listed {
    if {[lsearch -exact $endpoints $pin] < 0} {
      lappend endpoints $pin
    }
  }
}
report_line $report "[llength $endpoints] port paths under $eco_hold_margin ns of hold slack in some mode: $endpoints"

proc delay_endpoints {pins} {
  foreach pin $pins {
    insert_buffer -buffer_cell $::eco_hold_cell -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold
  }
}

set repairs {}
if {[llength $endpoints] > 0} {
  lappend repairs [list delay_endpoints $endpoints]
}

# The test modes' hold repairs see only their own mode's setup, so a buffer that they put on a
# long wire can leave a functional path short. Such paths are mended by sizing alone, which
# keeps every cell and net of the netlist.
set setup_misses [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
report_line $report "[llength $setup_misses] functional setup misses: [lmap path $setup_misses {get_full_name [get_property $path endpoint]}]"
if {[llength $setup_misses] > 0} {
  lappend repairs [list repair_timing -setup -sequence size -skip_last_gasp -skip_pin_swap -setup_margin $eco_setup_margin]
}

if {[llength $repairs] == 0} {
  foreach suffix {odb def} {
    file copy -force $input.$suffix $stage_dir/final.$suffix
  }
} else {
  repair_routed $repairs final
  report_line $report "after the ECO: [timing_figures]"
}

report_figures $stage_dir/figures_eco.rpt [route_figures]
