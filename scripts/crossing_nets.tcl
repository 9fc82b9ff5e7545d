source $::env(FLOW_HOME)/kit.tcl
foreach lef [concat [kit_lefs] $::env(CROSSING_LEFS)] {
  read_lef $lef
}
read_def $::env(CROSSING_DEF)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# repeaters added by placement and repair carry no unit in their names
proc repeater {inst} {
  expr {![string match u_* [$inst getName]] && [regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]}
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the pins at the ends of a net, through any repeaters
proc ends {net} {
  set found {}
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      lappend found "port [regsub {\[.*} [$bterm getName] {}]"
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        lappend queue [signal_input $inst] [signal_output $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        regexp {^([a-z]+)_} [[$iterm getMTerm] getName] -> prefix
        lappend found "partition $prefix"
      } elseif {[regexp {^(u_[a-z_]+[a-z])} [$inst getName] -> unit]} {
        lappend found $unit
      }
    }
  }
  return [lsort -unique $found]
}

# an interface is named by the partition pins or ports at its ends, else by its units
proc interface_of {net} {
  set ends [ends $net]
  foreach kind {partition port} {
    set named [lsearch -all -inline $ends "$kind *"]
    if {[llength $named] > 0} {
      return [lindex $named 0]
    }
  }
  if {[llength $ends] == 1} {
    return "inside [lindex $ends 0]"
  }
  return [join $ends " - "]
}

set cuts $::env(CROSSING_CUTS_X)
set counts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set kind ""
  foreach cut $cuts {
    if {$low < $cut && $high > $cut} {
      if {$kind eq ""} {
        set kind [interface_of $net]
      }
      dict incr counts "$cut|$kind"
    }
  }
}
foreach cut $cuts {
  set total 0
  foreach key [lsort [dict keys $counts "$cut|*"]] {
    set value [dict get $counts $key]
    incr total $value
    puts [format "cut %7.1f  %-44s %5d" $cut [lindex [split $key |] 1] $value]
  }
  puts [format "cut %7.1f  %-44s %5d" $cut total $total]
}
