# Spare cells for a metal-only change. The core is cut into squares of spare_pitch; every square
# that holds at least spare_least_cells standard cells gets one group of spare_kinds, in the free
# sites nearest the placed cell nearest the square's centre, so that no placed cell moves. Where
# a cell would still lie farther than spare_reach less spare_slack (x plus y)
# from every group, the farthest such cell gets a group of its own. Every input of a group is
# tied low, at most max_tie_loads inputs to a tie cell, and every output is left open.
proc spare_anchors {pitch least reach} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step [um $pitch]
  set columns [expr {int(ceil(double([$core dx]) / $step))}]
  set rows [expr {int(ceil(double([$core dy]) / $step))}]

  # placed standard cells by square
  set members [dict create]
  set points {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $step))}]
    set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $step))}]
    dict lappend members [list $column $row] [list $x $y]
    lappend points [list $x $y]
  }

  set anchors {}
  foreach square [lsort -dictionary [dict keys $members]] {
    set square_points [dict get $members $square]
    if {[llength $square_points] < $least} {
      continue
    }
    lassign $square column row
    set centre_x [expr {[$core xMin] + ($column + 0.5) * $step}]
    set centre_y [expr {[$core yMin] + ($row + 0.5) * $step}]
    set best ""
    set best_distance 0
    foreach point $square_points {
      lassign $point x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    lappend anchors [list [format "%02d_%02d" $column $row] {*}$best]
  }

  # groups for the cells that the grid leaves too far
  set limit [um $reach]
  set nearest {}
  foreach point $points {
    lassign $point x y
    set distance ""
    foreach anchor $anchors {
      set d [expr {abs($x - [lindex $anchor 1]) + abs($y - [lindex $anchor 2])}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    lappend nearest $distance
  }
  set extra 0
  while {1} {
    set worst -1
    set worst_index -1
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set worst_index $index
      }
      incr index
    }
    if {$worst <= $limit} {
      break
    }
    lassign [lindex $points $worst_index] anchor_x anchor_y
    lappend anchors [list [format "extra_%02d" $extra] $anchor_x $anchor_y]
    incr extra
    set updated {}
    foreach point $points distance $nearest {
      set d [expr {abs([lindex $point 0] - $anchor_x) + abs([lindex $point 1] - $anchor_y)}]
      lappend updated [expr {min($distance, $d)}]
    }
    set nearest $updated
  }
  return $anchors
}

# free stretches of each row, in database units, between placed cells, macros with their halos
# and placement blockages
proc row_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set width [expr {[$site getWidth] * [$row getSiteCount]}]
    lappend rows [list $y [expr {$y + [$site getHeight]}] $x [expr {$x + $width}] [$site getWidth] [$row getOrient]]
  }

  set blocked {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # row by row, from the rows' bottom edges
  set by_bottom [dict create]
  foreach row $rows {
    dict set by_bottom [lindex $row 0] {}
  }
  set bottoms [lsort -integer [dict keys $by_bottom]]
  set height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
  foreach box $blocked {
    lassign $box x1 y1 x2 y2
    foreach bottom $bottoms {
      if {$bottom >= $y2} {
        break
      }
      if {$bottom + $height > $y1} {
        dict lappend by_bottom $bottom [list $x1 $x2]
      }
    }
  }

  set gaps {}
  foreach row $rows {
    lassign $row bottom top left right step orient
    set spans [lsort -integer -index 0 [dict get $by_bottom $bottom]]
    set free {}
    set cursor $left
    foreach span $spans {
      lassign $span x1 x2
      if {$x1 > $cursor} {
        lappend free [list $cursor [expr {min($x1, $right)}]]
      }
      set cursor [expr {max($cursor, $x2)}]
    }
    if {$cursor < $right} {
      lappend free [list $cursor $right]
    }
    lappend gaps [list $bottom $left $step $orient $free]
  }
  return $gaps
}

# the free place nearest x y for a cell of the given width, taken out of the gaps
proc take_site {gaps_name width x y} {
  upvar $gaps_name gaps
  set best ""
  set best_distance 0
  set index 0
  foreach row $gaps {
    lassign $row bottom left step orient free
    set dy [expr {abs($bottom - $y)}]
    if {$best ne "" && $dy >= $best_distance} {
      incr index
      continue
    }
    set gap_index 0
    foreach gap $free {
      lassign $gap x1 x2
      # site-aligned, inside the gap
      set first [expr {$left + (($x1 - $left + $step - 1) / $step) * $step}]
      set last [expr {$left + (($x2 - $width - $left) / $step) * $step}]
      if {$last >= $first} {
        set want [expr {$left + round(double($x - $width / 2 - $left) / $step) * $step}]
        set place [expr {min($last, max($first, $want))}]
        set distance [expr {abs($place + $width / 2 - $x) + $dy}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $index $gap_index $place $bottom $orient]
          set best_distance $distance
        }
      }
      incr gap_index
    }
    incr index
  }
  if {$best eq ""} {
    error "no free site of [expr {$width}] dbu for a spare"
  }

  lassign $best index gap_index place bottom orient
  set row [lindex $gaps $index]
  set free [lindex $row 4]
  lassign [lindex $free $gap_index] x1 x2
  set pieces {}
  if {$place > $x1} {
    lappend pieces [list $x1 $place]
  }
  if {$place + $width < $x2} {
    lappend pieces [list [expr {$place + $width}] $x2]
  }
  set free [lreplace $free $gap_index $gap_index {*}$pieces]
  lset gaps $index 4 $free
  return [list $place $bottom $orient]
}

proc insert_spares {} {
  global spare_kinds spare_pitch spare_least_cells spare_reach spare_slack
  set max_tie_loads 8
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie_master [$db findMaster sg13g2_tielo]

  set anchors [spare_anchors $spare_pitch $spare_least_cells [expr {$spare_reach - $spare_slack}]]
  if {[llength $anchors] == 0} {
    error "no square of $spare_pitch um holds $spare_least_cells standard cells"
  }
  set gaps [row_gaps]
  set groups 0
  foreach anchor $anchors {
    lassign $anchor label x y
    set group spare_$label

    # the group's cells in the free sites nearest the anchor
    set inputs {}
    set untouched {}
    foreach {master_name count} $spare_kinds {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no cell $master_name for the spares"
      }
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block $master ${group}_${master_name}_$index]
        lassign [take_site gaps [$master getWidth] $x $y] place_x place_y orient
        $inst setOrient $orient
        $inst setLocation $place_x $place_y
        $inst setPlacementStatus PLACED
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$inst findITerm [$mterm getName]]
          }
        }
        if {![string match sg13g2_sdf* $master_name]} {
          lappend untouched $inst
        }
      }
    }

    # tie cells, each driving at most max_tie_loads inputs
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $max_tie_loads} {
      set tie [odb::dbInst_create $block $tie_master ${group}_tie_$tie_index]
      lassign [take_site gaps [$tie_master getWidth] $x $y] place_x place_y orient
      $tie setOrient $orient
      $tie setLocation $place_x $place_y
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${group}_low_$tie_index]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $max_tie_loads - 1}]] {
        $iterm connect $net
      }
      lappend untouched $tie
      $net setDoNotTouch 1
      incr tie_index
    }

    # dont_touch once connected; a spare flop under dont_touch stops the clock tree builder
    foreach inst $untouched {
      $inst setDoNotTouch 1
    }
    incr groups
  }
  puts "spare groups $groups at a pitch of $spare_pitch um, [expr {[llength $spare_kinds] / 2}] kinds a group"
}

# the spares by name and place, once legalized, and the farthest standard cell from a spare of
# each kind
proc report_spares {file} {
  global spare_kinds
  set block [ord::get_db_block]
  set by_kind [dict create]
  set lines {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    lappend lines [format "%-36s %-22s %10.2f %10.2f" $name [$master getName] [dbu $x] [dbu $y]]
    dict lappend by_kind [$master getName] [list $x $y]
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }

  set reach 0
  set farthest ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach {kind count} $spare_kinds {
      set nearest ""
      foreach point [dict get $by_kind $kind] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $reach} {
        set reach $nearest
        set farthest [format "%s at %.0f %.0f from %s" [$inst getName] [dbu $x] [dbu $y] $kind]
      }
    }
  }

  set channel [open $file w]
  puts $channel [format "# %d spare cells, %.0f um2; every standard cell within %.0f um (x plus y) of a spare of each kind" \
    [llength $lines] $area [dbu $reach]]
  puts $channel "# farthest: $farthest"
  puts $channel [format "# %-34s %-22s %10s %10s" name cell x_um y_um]
  puts $channel [join [lsort $lines] "\n"]
  close $channel
  return [dbu $reach]
}
