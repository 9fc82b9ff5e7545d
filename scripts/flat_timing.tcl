source $::env(FLOW_HOME)/kit.tcl

set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set clocks $::env(FLAT_CLOCKS)
set output $::env(FLAT_OUTPUT)
file mkdir $output

foreach liberty [kit_liberty $corner] {
  read_liberty $liberty
}

# the partition as a module, so that every instance of it is timed cell by cell
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] == 0} {
  error "no instance of $partition in $top"
}
foreach instance $instances {
  if {![get_property $instance is_hierarchical]} {
    error "[get_full_name $instance] is a library cell, not the netlist of $partition"
  }
}

proc read_parasitics {} {
  global parasitics instances
  if {$parasitics eq "none"} {
    return
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(FLAT_PARTITION_SPEF)
  }
}

# Constraints that find the mean arrival themselves need the tree's delays first, and a load set after
# the parasitics is timed wrongly until they are read again. The hand-off's constraints name their
# registers, and are read ahead of the parasitics, which are read only once: a second read of the
# partitions' files adds their wire capacitance again.
set read_twice [expr {$clocks eq "propagated" && !$::env(FLAT_SDC_NAMED)}]
if {$read_twice} {
  set clock_tree_built 1
  read_parasitics
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

set notes [list "mode $mode, corner $corner, $top with [llength $instances] instances of $partition in full"]
switch $parasitics {
  none {
    lappend notes "parasitics: none, ideal wires"
  }
  estimate {
    lappend notes "parasitics: the placement's wire estimate, not extracted"
  }
  default {
    lappend notes "parasitics: extracted"
  }
}
if {$clocks eq "propagated"} {
  lappend notes "clocks: propagated through the top's clock muxes into each partition"
} else {
  lappend notes "clocks: ideal, since no clock tree is built yet"
}
foreach note $notes {
  puts $note
}

# unclocked registers, unconstrained endpoints and loops
check_setup -verbose > $output/checks.rpt
set channel [open $output/checks.rpt]
set messages {}
foreach line [split [read $channel] \n] {
  if {[string match Warning:* $line]} {
    lappend messages [string trim [string range $line 8 end]] {}
  } elseif {[string trim $line] ne "" && [llength $messages] > 0} {
    lset messages end [linsert [lindex $messages end] end [string trim $line]]
  }
}
close $channel
set findings {}
foreach {message names} $messages {
  if {[llength $names] > 0} {
    set message "[string trimright $message .] ([join [lrange $names 0 9] {, }][expr {[llength $names] > 10 ? ", ..." : ""}])."
  }
  lappend findings $message
}

# worst paths
set fields {slew cap input_pin fanout}
foreach {check delay} {setup max hold min} {
  set channel [open $output/$check.rpt w]
  puts $channel [join $notes \n]
  close $channel
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields $fields -digits 3 >> $output/$check.rpt
}

# clock arrival at the registers of the top and of each partition, earliest and latest
set arrivals {}
if {$clocks eq "propagated"} {
  set groups [lmap instance $instances {get_full_name $instance}]
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group $top
    foreach instance $groups {
      if {[string match $instance/* $name]} {
        set group $instance
        break
      }
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string match -nocase *inf* $arrival]} {
      continue
    }
    if {[dict exists $arrivals $group]} {
      lassign [dict get $arrivals $group] earliest latest
      dict set arrivals $group [list [expr {min($earliest, $arrival)}] [expr {max($latest, $arrival)}]]
    } else {
      dict set arrivals $group [list $arrival $arrival]
    }
  }
}

# The hand-off's constraints name the register from which each clock's port budgets count. Its
# arrival is set against the mean over the top's own registers of that clock, the point that the
# name stands for.
set references {}
if {$clocks eq "propagated"} {
  set channel [open $::env(FLAT_SDC)]
  set named {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
      dict set named $clock $pin 1
    }
  }
  close $channel
  dict for {clock pins} $named {
    if {[dict size $pins] != 1} {
      error "clock $clock counts its port budgets from [dict size $pins] registers: [dict keys $pins]"
    }
    set pin [lindex [dict keys $pins] 0]
    set times {}
    foreach register [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
      set inside [lmap instance $instances {string match [get_full_name $instance]/* [get_full_name $register]}]
      if {1 in $inside} {
        continue
      }
      # a generated clock's registers are listed under its master too
      if {$clock ni [lmap arriving [get_property $register clocks] {get_name $arriving}]} {
        continue
      }
      set early [get_property $register arrival_min_rise]
      set late [get_property $register arrival_max_rise]
      if {[string match -nocase *inf* $early$late]} {
        continue
      }
      lappend times [expr {($early + $late) / 2}]
    }
    if {[llength $times] == 0} {
      error "clock $clock reaches no register of $top outside the partitions"
    }
    set reference [get_pins $pin]
    set at [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set references $clock [list $pin $at $mean [llength $times]]
  }
}

set summary [dict create mode $mode corner $corner parasitics $parasitics clocks $clocks arrivals $arrivals \
  references $references findings $findings]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no constrained $check path in mode $mode"
  }
  # read the path before anything else runs the search again, which frees it
  set worst [lindex $ends 0]
  set path [dict create \
    start [get_full_name [get_property $worst startpoint]] \
    end [get_full_name [get_property $worst endpoint]] \
    slack [get_property $worst slack]]
  dict set path wns [sta::worst_slack -$delay]
  dict set path tns [sta::total_negative_slack -$delay]
  dict set summary $check $path
  puts "$check: worst slack [dict get $path slack] from [dict get $path start] to [dict get $path end]"
}

set channel [open $output/summary.txt w]
puts $channel $summary
close $channel
