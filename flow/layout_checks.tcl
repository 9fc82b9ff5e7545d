source $::env(FLOW_HOME)/closing.tcl

# A check that stops writes "error" in place of its count in the report, so that the judge
# fails it.
set report $stage_dir/layout_checks.rpt
file delete $report
set results {}
set detail_limit 10

proc check {name key script} {
  global results
  if {[catch {uplevel 1 $script} count]} {
    puts "check $name $key stopped: $count"
    set count error
  }
  lappend results [join [concat $name $key $count]]
}

proc detail {name items} {
  global detail_limit
  foreach item [lrange $items 0 [expr {$detail_limit - 1}]] {
    puts "$name: $item"
  }
  if {[llength $items] > $detail_limit} {
    puts "$name: and [expr {[llength $items] - $detail_limit}] more"
  }
}

read_corner_stage {slow}
set block [ord::get_db_block]

# faults for the demonstrations, planted into a copy that a later session checks
if {[info exists ::env(FLOW_PLANT)]} {
  set macros [macro_insts]
  set grid [um 0.005]

  # a fixed macro keeps its status through the move
  proc move_by {inst dx dy} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    $inst setPlacementStatus $status
  }

  foreach fault $::env(FLOW_PLANT) {
    switch $fault {
      macro_off_grid {
        move_by [lindex $macros 0] 1 0
      }
      macro_overlap {
        set first [[lindex $macros 0] getBBox]
        set second [[lindex $macros 1] getBBox]
        move_by [lindex $macros 1] [expr {[$first xMin] + [um 20] - [$second xMin]}] [expr {[$first yMin] - [$second yMin]}]
      }
      macro_outside {
        set box [[lindex $macros end] getBBox]
        set shift [expr {[[$block getDieArea] xMax] - ([$box xMin] + [$box xMax]) / 2}]
        move_by [lindex $macros end] [expr {$shift / $grid * $grid}] 0
      }
      macro_unfixed {
        [lindex $macros 2] setPlacementStatus PLACED
      }
      supply_pin {
        foreach inst [standard_cells] {
          set iterm [lsearch -inline -not -exact [lmap iterm [$inst getITerms] {
            expr {[[$iterm getMTerm] getSigType] eq "POWER" ? $iterm : ""}
          }] ""]
          if {$iterm ne ""} {
            puts "planted: [plain_name $inst]/[[$iterm getMTerm] getName] off its net"
            $iterm disconnect
            break
          }
        }
      }
      supply_grid {
        set die [$block getDieArea]
        set x [expr {([$die xMin] + [$die xMax]) / 2}]
        set y [expr {([$die yMin] + [$die yMax]) / 2}]
        odb::dbSBox_create [lindex [[$block findNet VDD] getSWires] 0] [[ord::get_db_tech] findLayer TopMetal2] \
          $x $y [expr {$x + [um 2]}] [expr {$y + [um 10]}] STRIPE
      }
      unrouted {
        foreach net [$block getNets] {
          if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
            puts "planted: [plain_name $net] without wires"
            odb::dbWire_destroy [$net getWire]
            break
          }
        }
      }
      open {
        foreach inst [standard_cells] {
          set outputs [lsearch -all -inline -not -exact [lmap iterm [$inst getITerms] {
            expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : ""}
          }] ""]
          set net [lindex $outputs 0]
          if {$net ne "" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 3} {
            puts "planted: [plain_name $inst] moved off the wires of [plain_name $net]"
            move_by $inst [um 4.8] 0
            break
          }
        }
      }
      default {
        error "no fault named $fault"
      }
    }
  }
  write_db $::env(FLOW_OUTPUT)
  exit
}

# macros
set macros [macro_insts]
puts "macros: [llength $macros]"
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [um 0.005]

proc inside {box area} {
  expr {[$box xMin] >= [$area xMin] && [$box yMin] >= [$area yMin]
        && [$box xMax] <= [$area xMax] && [$box yMax] <= [$area yMax]}
}

check macros_outside_die "" {
  set found [lsearch -all -inline -not -exact [lmap inst $macros {
    expr {[inside [$inst getBBox] $die] ? "" : [plain_name $inst]}
  }] ""]
  detail macros_outside_die $found
  llength $found
}
check macros_off_grid "" {
  set found {}
  foreach inst $macros {
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid != 0} {
        lappend found [plain_name $inst]
        break
      }
    }
  }
  detail macros_off_grid $found
  llength $found
}
check macro_overlaps "" {
  set found {}
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend found "[plain_name $first] [plain_name $second]"
      }
    }
  }
  detail macro_overlaps $found
  llength $found
}
check macros_not_fixed "" {
  set found [lsearch -all -inline -not -exact [lmap inst $macros {
    expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} ? "" : "[plain_name $inst] [$inst getPlacementStatus]"}
  }] ""]
  detail macros_not_fixed $found
  llength $found
}

# supplies
check supply_pins_off_net "" {
  set found {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [dict get {POWER VDD GROUND VSS} $type]
      if {$net eq "NULL" || [$net getName] ne $wanted || [$net getSigType] ne $type} {
        lappend found "[plain_name $inst]/[[$iterm getMTerm] getName]"
      }
    }
  }
  detail supply_pins_off_net $found
  llength $found
}

# The top has no supply pins of its own and is fed at taps, so a supply net without terminals
# is checked without them.
foreach net_name {VDD VSS} {
  check supply_grid $net_name {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    set options {}
    if {[llength [$net getBTerms]] == 0} {
      lappend options -dont_require_terminals
    }
    expr {[catch {check_power_grid -net $net_name {*}$options}] ? 1 : 0}
  }
}

# routing
check nets_unrouted "" {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend found [plain_name $net]
    }
  }
  detail nets_unrouted $found
  llength $found
}

# Each net's wire, as the database holds it, is taken apart into rectangles. Rectangles on a
# common layer that touch are joined, and the net is open if its pins do not end up in one piece.
set decoder [odb::dbWireDecoder]
set pin_layers {}

proc wire_shapes {wire} {
  global decoder
  set shapes {}
  $decoder begin $wire
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set point {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$point eq {}} {
        lappend shapes [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      } else {
        lassign $point x0 y0
        lappend shapes [list $layer [expr {min($x0, $x) - $half}] [expr {min($y0, $y) - $half}] \
          [expr {max($x0, $x) + $half}] [expr {max($y0, $y) + $half}]]
      }
      set point [list $x $y]
    } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set box [$via getBBox]
      lassign $point x y
      lappend shapes [list [list [$via getBottomLayer] [$via getTopLayer]] [expr {$x + [$box xMin]}] \
        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] dx1 dy1 dx2 dy2
      lassign $point x y
      lappend shapes [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
  }
  return $shapes
}

proc term_shapes {net} {
  global pin_layers
  set shapes {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {![dict exists $pin_layers $mterm]} {
      set layers {}
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          lappend layers [$box getTechLayer]
        }
      }
      dict set pin_layers $mterm [lsort -unique $layers]
    }
    set box [$iterm getBBox]
    lappend shapes [list [dict get $pin_layers $mterm] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [$box getTechLayer]
      }
    }
    set box [$bterm getBBox]
    lappend shapes [list [lsort -unique $layers] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

proc root {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

proc pieces_of_terms {net} {
  set terms [term_shapes $net]
  set shapes [concat $terms [wire_shapes [$net getWire]]]
  array set parent {}
  set by_layer {}
  set index 0
  foreach shape $shapes {
    set parent($index) $index
    foreach layer [lindex $shape 0] {
      dict lappend by_layer $layer [list $index {*}[lrange $shape 1 end]]
    }
    incr index
  }
  dict for {layer boxes} $by_layer {
    set boxes [lsort -integer -index 1 $boxes]
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] a ax1 ay1 ax2 ay2
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] b bx1 by1 bx2 by2
        if {$bx1 > $ax2} {
          break
        }
        if {$by1 <= $ay2 && $ay1 <= $by2} {
          set parent([root $a]) [root $b]
        }
      }
    }
  }
  set roots {}
  for {set term 0} {$term < [llength $terms]} {incr term} {
    lappend roots [root $term]
  }
  llength [lsort -unique $roots]
}

check nets_open "" {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set pieces [pieces_of_terms $net]
    if {$pieces > 1} {
      lappend found "[plain_name $net] ($pieces pieces)"
    }
  }
  detail nets_open $found
  llength $found
}

# constraints of each mode
# Each mode gets a scene of its own at the slow corner, so that check_setup sees that mode's
# constraints alone. The first mode takes over the scene that the libraries were read for.
set libraries [concat [kit_liberty slow] [extra_liberty slow]]
foreach {mode sdc} $::env(FLOW_CHECK_SDCS) {
  set_mode $mode
  if {[llength [get_scenes -modes $mode]] == 0} {
    define_scene slow_$mode -mode $mode -liberty $libraries
  }
  set_scene [lindex [get_scenes -modes $mode] 0]

  set ::clock_tree_built 1
  puts "sdc_read $mode begin $sdc"
  set failed [catch {tee -quiet -variable warnings [list read_sdc $sdc]} message]
  puts -nonewline $warnings
  puts "sdc_read $mode end"
  if {$failed} {
    puts "sdc_read $mode stopped: $message"
  }
  check sdc_not_found $mode {
    if {$failed} {
      error "the constraints were not read"
    }
    set found [lsearch -all -inline -regexp [split $warnings "\n"] {not found|there is no clock}]
    llength $found
  }

  check unconstrained_endpoints $mode {
    if {$failed} {
      error "the constraints were not read"
    }
    set_propagated_clock [all_clocks]
    tee -quiet -variable text {check_setup -verbose -unconstrained_endpoints}
    set count 0
    set endpoints {}
    foreach line [split $text "\n"] {
      if {[regexp {There (?:are|is) (\d+) unconstrained endpoints?} $line -> count]} {
        continue
      }
      if {[string match "  *" $line]} {
        lappend endpoints [string trim $line]
      }
    }
    if {$count != [llength $endpoints]} {
      error "check_setup gave $count unconstrained endpoints but listed [llength $endpoints]"
    }
    # A forwarded clock's port and an input that nothing reads are no timing endpoints.
    # Sign-off's structure check holds the unread inputs to its list.
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set block [ord::get_db_block]
    set kept {}
    set passed {}
    foreach endpoint $endpoints {
      set bterm [$block findBTerm $endpoint]
      if {$endpoint in $clock_ports} {
        lappend passed "$endpoint (clock)"
      } elseif {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
                && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        lappend passed "$endpoint (unread)"
      } else {
        lappend kept $endpoint
      }
    }
    detail "unconstrained_endpoints $mode" $kept
    detail "not_endpoints $mode" $passed
    llength $kept
  }
}

set channel [open $report w]
puts $channel [join $results "\n"]
close $channel
puts [join $results "\n"]
