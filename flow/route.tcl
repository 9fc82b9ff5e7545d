source $::env(FLOW_HOME)/closing.tcl

read_corner_stage {slow fast}
read_constraints
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)
set report $stage_dir/route.rpt
file delete $report

# Fill goes in before the wires, which then keep clear of it. Decap cells are left out, since
# they break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement

route_and_save routed
extract_corners $stage_dir
report_line $report "routed: [timing_figures]"

# Rounds go on while setup keeps less than 50 ps in hand, hold misses or a pin is over a limit.
set eco_rounds 5
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set misses [electrical_misses]
  report_line $report "pins over a limit: $misses"
  if {[worst_slack -max] >= 0.05 && [worst_slack -min] >= 0 && $misses == 0} {
    break
  }
  repair_routed [repair_steps 0.05] routed
  report_line $report "after repair round $round: [timing_figures]"
}

report_figures $stage_dir/figures.rpt [concat [route_figures] [clock_figures clk] [memory_lead_figures clk]]
write_timing_reports $stage_dir/timing.rpt
