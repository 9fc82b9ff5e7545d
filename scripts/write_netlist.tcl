source $::env(FLOW_HOME)/kit.tcl

foreach lef [concat [kit_lefs] $::env(NETLIST_EXTRA_LEFS)] {
  read_lef $lef
}
foreach liberty [concat [kit_liberty slow] $::env(NETLIST_EXTRA_LIBERTY)] {
  read_liberty $liberty
}
read_def $::env(NETLIST_DEF)

# netlist
write_verilog $::env(NETLIST_OUTPUT)

# wire estimate of the placement, for timing before extraction
set_kit_wire_rc
estimate_parasitics -placement -spef_file $::env(NETLIST_ESTIMATE)

# copy without the ports that the reference leaves out, as plain wires
set channel [open $::env(NETLIST_OUTPUT)]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
if {![regexp {^(module\s+\S+\s*\()(.*)$} [string range $text 0 [expr {$header_end - 1}]] -> opening names]} {
  error "no module header in $::env(NETLIST_OUTPUT)"
}
set body [string range $text $header_end end]
set kept {}
set cut {}
foreach name [split $names ,] {
  set name [string trim $name]
  if {$name in $::env(NETLIST_CUT_PORTS)} {
    lappend cut $name
    set declaration [format {^(\s*)output(\s+\[\d+:\d+\])?\s+%s;} $name]
    if {[regsub -line $declaration $body "\\1wire\\2 $name;" body] != 1} {
      error "no output declaration of $name"
    }
  } else {
    lappend kept $name
  }
}
if {[llength $cut] != [llength $::env(NETLIST_CUT_PORTS)]} {
  error "ports to cut: $::env(NETLIST_CUT_PORTS), found: $cut"
}

set channel [open $::env(NETLIST_CUT_OUTPUT) w]
puts -nonewline $channel "$opening[join $kept ",\n    "]$body"
close $channel
puts "ports cut: $cut"
