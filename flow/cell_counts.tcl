#!/usr/bin/env tclsh
# counts the cells of a flat netlist: all, standard cells, and logic without buffers and ties
set netlist [lindex $argv 0]
set channel [open $netlist]
set counts [dict create all 0 standard 0 logic 0 buffers 0 ties 0 registers 0 macros 0]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s+(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> cell name]} {
    continue
  }
  dict incr counts all
  if {![string match sg13g2_* $cell]} {
    dict incr counts macros
    continue
  }
  dict incr counts standard
  if {[string match sg13g2_buf_* $cell]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* $cell]} {
    dict incr counts ties
  } else {
    dict incr counts logic
    if {[regexp {^sg13g2_(s?df|dl)} $cell]} {
      dict incr counts registers
    }
  }
}
close $channel
dict for {kind count} $counts {
  puts [format "%-10s %7d" $kind $count]
}
