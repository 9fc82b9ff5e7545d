source $::env(FLOW_HOME)/kit.tcl

set timing $::env(MP_TIMING)
set corner $::env(MP_CORNER)
set top $::env(MP_TOP)
set partition $::env(MP_PARTITION)
if {$timing ni {flat model}} {
  error "MP_TIMING is $timing, not flat or model"
}

foreach liberty [kit_liberty $corner] {
  read_liberty $liberty
}
if {$timing eq "model"} {
  read_liberty $::env(MP_PARTITION_LIBERTY)
} else {
  read_verilog $::env(MP_PARTITION_NETLIST)
}
read_verilog $::env(MP_TOP_NETLIST)
link_design $top

set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] != 4} {
  error "[llength $instances] instances of $partition in $top, not 4"
}
foreach instance $instances {
  set hierarchical [get_property $instance is_hierarchical]
  if {$hierarchical != ($timing eq "flat")} {
    error "[get_full_name $instance] is hierarchical $hierarchical in $timing timing"
  }
}

proc read_parasitics {} {
  global timing instances
  read_spef $::env(MP_TOP_SPEF)
  if {$timing eq "flat"} {
    foreach instance $instances {
      read_spef -path [get_full_name $instance] $::env(MP_PARTITION_SPEF)
    }
  }
}

# Constraints that find the mean arrival themselves need the tree's delays first, as in flat timing.
# The hand-off's constraints name their registers, and the parasitics are then read once only,
# since a second read adds the partitions' wire capacitance again.
set clock_tree_built 1
if {!$::env(MP_SDC_NAMED)} {
  read_parasitics
}
read_sdc $::env(MP_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# the worst path through a pin: slack, its start and end, the arrival at the start and the
# required time at the end, which at a port count from the reference register of its budget
proc worst_through {pin delay} {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    return [list none none none none none]
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set points [get_property $worst points]
  set arrival [get_property [lindex $points 0] arrival]
  # a path point carries no required time, so it follows from the end's arrival and the slack
  set end_arrival [get_property [lindex $points end] arrival]
  set required [expr {$delay eq "max" ? $end_arrival + $slack : $end_arrival - $slack}]
  return [list [format %.4f $slack] [get_full_name [get_property $worst startpoint]] \
    [format %.4f $arrival] [get_full_name [get_property $worst endpoint]] [format %.4f $required]]
}

if {[regexp {^worst (\d+) (max|min)$} $::env(MP_PINS) -> count delay]} {
  if {$timing ne "model"} {
    error "pins are chosen by slack in model timing only"
  }
  set slacks {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_$delay]
      if {[string is double -strict $slack]} {
        lappend slacks [list [get_full_name $pin] $slack]
      }
    }
  }
  set pins [lmap entry [lrange [lsort -real -index 1 $slacks] 0 [expr {$count - 1}]] {lindex $entry 0}]
} else {
  set channel [open $::env(MP_PINS)]
  set pins [lsearch -all -inline -not [split [string trim [read $channel]] \n] {}]
  close $channel
}
if {[llength $pins] == 0} {
  error "no pins to time"
}

# the whole search first, which the searches through each pin then reuse
sta::worst_slack -max
sta::worst_slack -min

file delete $::env(MP_OUTPUT).rpt
set channel [open $::env(MP_OUTPUT) w]
puts $channel "# $timing timing, corner $corner, constraints $::env(MP_SDC)"
puts $channel [join {pin direction setup setup_start setup_start_arrival setup_end setup_end_required \
  hold hold_start hold_start_arrival hold_end hold_end_required} \t]
foreach pin $pins {
  if {[llength [get_pins -quiet $pin]] != 1} {
    error "no pin $pin"
  }
  set row [list $pin [get_property [get_pins $pin] direction]]
  foreach delay {max min} {
    lappend row {*}[worst_through $pin $delay]
    report_checks -through [get_pins $pin] -path_delay $delay -format full_clock_expanded \
      -fields {slew cap input_pin fanout} -digits 3 >> $::env(MP_OUTPUT).rpt
  }
  puts $channel [join $row \t]
}
close $channel
puts "[llength $pins] pins: $::env(MP_OUTPUT)"
