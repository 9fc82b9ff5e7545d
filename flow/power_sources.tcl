source $::env(FLOW_HOME)/common.tcl

# The chip's feed points of the routed top, in the form of sign-off's [power] sources: five taps
# a rail on each of the north and south edges, as ir_sources places them for the drop analysis.
read_stage slow
set target [open $::env(FLOW_OUTPUT) w]
puts $target "# feed points of the routed top, written by flow/power_sources.tcl (make power-sources)"
puts $target "\[power\]"
foreach net_name {VDD VSS} {
  set points [lmap source [ir_sources $net_name] {
    lassign $source x y size
    format {["TopMetal1", %.3f, %.3f]} $x $y
  }]
  puts $target "sources.$net_name = \[[join $points {, }]\]"
}
close $target
