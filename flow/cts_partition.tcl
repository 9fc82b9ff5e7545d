source $::env(FLOW_HOME)/closing.tcl

read_corner_stage {slow fast}
read_sdc $::env(FLOW_SDC)
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set report $stage_dir/cts.rpt
file delete $report

# memories leave the clock net: they get a short branch of their own after the register tree
set clock_net [$block findNet clk]
set memory_pins {}
foreach macro [macro_insts] {
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend memory_pins $iterm
      $iterm disconnect
    }
  }
}

report_line $report "fences dropped: [drop_fences]"
report_line $report "port buffers: [buffer_all_ports]"
detailed_placement

# register tree; the kit's fanout limit of 8 binds the leaves
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# memory branch: a root buffer by the clock pin, and a leaf buffer for each band of at most
# eight memory clock pins, amid its pins
proc place_buffer {name master net x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [dbu [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set memory_root [place_buffer memory_clock_root sg13g2_buf_16 $clock_net $port_x [expr {2 * $row_height}]]
set memory_trunk [$memory_root findITerm X]

set memory_pins [lsort -command {apply {{a b} {
  expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
}}} $memory_pins]
set memory_leaves {}
set leaf_size 8
for {set first 0} {$first < [llength $memory_pins]} {incr first $leaf_size} {
  set band [lrange $memory_pins $first [expr {$first + $leaf_size - 1}]]
  set x 0.0
  set y 0.0
  foreach iterm $band {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [dbu $pin_x] / [llength $band]}]
    set y [expr {$y + [dbu $pin_y] / [llength $band]}]
  }
  set leaf [place_buffer memory_clock_leaf[llength $memory_leaves] sg13g2_buf_8 [$memory_trunk getNet] $x $y]
  foreach iterm $band {
    $iterm connect [[$leaf findITerm X] getNet]
  }
  lappend memory_leaves $leaf
}
detailed_placement
estimate_parasitics -placement

# The memories are clocked ahead of the registers, so that their read data, 5.6 ns after the
# clock at the slow corner, reaches the registers in time. Delay cells between the clock pin and
# the register tree set the lead.
set lead_target 1.1
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set register_pins [register_clock_pins clk]
set memory_clock_pins [lmap iterm $memory_pins {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}]

proc memory_lead {corner} {
  global register_pins memory_clock_pins
  expr {[mean_arrival $register_pins $corner] - [mean_arrival $memory_clock_pins $corner]}
}

# each step takes the largest delay cell that does not pass the target
set chain {}
set tree_roots {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $memory_root} {
    lappend tree_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
while {1} {
  set lead [memory_lead slow]
  report_line $report [format "memory lead at slow %.3f ns with %d delay cells" $lead [llength $chain]]
  set short [expr {$lead_target - $lead}]
  set added 0
  foreach cell $delay_cells {
    set inst [insert_buffer -buffer_cell $cell -load_pins $tree_roots \
      -buffer_name register_clock_delay -net_name register_clock_delay]
    # remove_buffers with no instance would strip every buffer, the clock tree's too
    if {$inst eq "" || $inst eq "NULL"} {
      error "no delay cell $cell could be inserted ahead of the register tree"
    }
    estimate_parasitics -placement
    set gain [expr {[memory_lead slow] - $lead}]
    if {$gain <= $short + 0.05} {
      lappend chain $inst
      set tree_roots [get_pins -of_objects $inst -filter "direction == input"]
      set added 1
      break
    }
    remove_buffers [list [get_full_name $inst]]
    estimate_parasitics -placement
  }
  if {!$added} {
    break
  }
}
detailed_placement
estimate_parasitics -placement

foreach inst [concat [list $memory_root] $memory_leaves] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst $chain {
  set_dont_touch $inst
}

# timing repair against the budgets that follow the tree
read_constraints
estimate_parasitics -placement
repair_timing -setup {*}$::setup_repair_options
repair_timing -hold -hold_margin [hold_margin]
detailed_placement
check_placement
estimate_parasitics -placement

set figures {}
foreach corner [corners] {
  lappend figures memory_lead_$corner [format %.3f [memory_lead $corner]]
}
lappend figures {*}[clock_figures clk] {*}[timing_figures] {*}[area_figures] delay_cells [llength $chain]
report_figures $stage_dir/figures.rpt $figures
write_timing_reports $stage_dir/timing.rpt

write_stage tree
