source $::env(FLOW_HOME)/closing.tcl

# one mode a session, at the slow corner, on the hand-off's parasitics
read_corner_stage slow
read_spef -corner slow $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# A net is kept when the worst setup path through its driver has less slack than the margin,
# which is the most that fill took from any endpoint of the level (see the margins in flow.mk).
set margin $::env(FLOW_FILL_MARGIN)
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [get_ports [$bterm getName]]
        break
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set slack [get_property $driver slack_max]
  if {$slack ne "INF" && $slack < $margin} {
    lappend kept $net
  }
}

# wires and via pads of the kept nets on the routing layers, in database units
set channel [open $::env(FLOW_OUTPUT) w]
set shape [odb::dbShape]
set shapes 0
set length 0
foreach net $kept {
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia]} {
      puts $channel "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      set length [expr {$length + max([$shape getDX], [$shape getDY])}]
      incr shapes
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "ROUTING"} {
        puts $channel "[[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]\
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]"
        incr shapes
      }
    }
  }
}
close $channel

report_figures $stage_dir/[file rootname [file tail $::env(FLOW_OUTPUT)]].figures \
  [list margin_ns $margin setup_wns [format %.3f [worst_slack -max]] kept_nets [llength $kept] \
     kept_shapes $shapes kept_wire_um [format %.0f [dbu $length]]]
