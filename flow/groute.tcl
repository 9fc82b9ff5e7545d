source $::env(FLOW_HOME)/closing.tcl

read_corner_stage {slow fast}
read_constraints
set_kit_wire_rc
set_routing_layers -signal $signal_layers
set_dont_use $::env(FLOW_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set report $stage_dir/groute.rpt
file delete $report

# A hardened block's abstract has no antenna values, so the nets across its edge get a diode
# beside each of its inputs and beside each gate that it drives.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {iterm} {
  global block diode_master diodes
  lassign [$iterm getAvgXY] found x y
  set inst [odb::dbInst_create $block $diode_master block_diode_$diodes]
  [$inst findITerm A] connect [$iterm getNet]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
foreach partition [macro_insts $partition_cell_pattern] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
if {$diodes > 0} {
  global_connect
  detailed_placement
  report_line $report "block diodes $diodes"
}

# Capacity is cut most on the lower layers, where the pins are. A flat cut of 0.3 left the
# partition's setup 1.5 ns worse at global route.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-$top_signal_layer 0.15

global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_line $report "before repair: [timing_figures]"

# Each round of repair moves and adds cells, whose new routes can take other ways round the
# crowded places; the rounds go on while they leave misses.
set repair_rounds 4
for {set round 1} {$round <= $repair_rounds} {incr round} {
  global_route -start_incremental
  # after the first round, buffer chains left on failing paths are built anew
  if {$round > 1} {
    set chain [chain_buffers 0]
    if {[llength $chain] > 0} {
      remove_buffers $chain
    }
  }
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup {*}$::setup_repair_options
  repair_timing -hold -hold_margin [hold_margin]
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  estimate_parasitics -global_routing
  report_line $report "after round $round: [timing_figures]"
  if {[worst_slack -max] > -0.05 && [worst_slack -min] > -0.02} {
    break
  }
}
check_placement

# At the top, an input pin on the die's edge can drive a gate hundreds of microns away on the
# upper layers, and the router found no room for a diode beside five such gates. Each gate that
# far from its pin gets a diode here, while the rows can still make room.
if {[info exists port_diode_distance]} {
  set before $diodes
  global_route -start_incremental
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq [$diode_master getName]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > [um $port_diode_distance]} {
        add_diode $load
      }
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  report_line $report "port diodes [expr {$diodes - $before}]"
}

repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement
set antenna_nets [check_antennas -report_file $stage_dir/antennas.rpt]

estimate_parasitics -global_routing
report_figures $stage_dir/figures.rpt [concat [timing_figures] [area_figures] \
  global_route_antenna_violations $antenna_nets block_diodes $diodes]
write_timing_reports $stage_dir/timing.rpt

write_stage groute
