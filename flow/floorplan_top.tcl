source $::env(FLOW_HOME)/common.tcl

read_libraries slow
read_verilog $::env(FLOW_INPUT)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set report $stage_dir/floorplan.rpt
file delete $report

# outline from the partition's size
set partitions [macro_insts $partition_cell]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [dbu [$partition_master getWidth]]
set partition_height [dbu [$partition_master getHeight]]
set top_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend top_cells $inst
  }
}
set die_width [expr {2 * $edge_gap_x + 2 * $partition_width + $stub_width}]

# The spine takes the rows that the top's cells need at the target utilization beyond the stubs'
# rows, within the outline's aspect window, and never less than its pins need.
set core_width [expr {$die_width - 2 * $edge_gap_x}]
set stub_rows [expr {2 * ($stub_width - 2 * $partition_halo) * $partition_height}]
set needed [expr {[placed_area $top_cells] / $logic_utilization}]
if {$spine_height eq "auto"} {
  set spine_height [expr {($needed - $stub_rows) / $core_width + 2 * $partition_halo}]
}
set spine_height [expr {max($spine_height, $spine_least_height)}]
set frame_height [expr {2 * $edge_gap_y + 2 * $partition_height}]
set spine_height [expr {max($spine_height, $die_width / $aspect_high - $frame_height)}]
set spine_height [expr {min($spine_height, $die_width / $aspect_low - $frame_height)}]
set spine_height [expr {ceil($spine_height)}]
set die_height [expr {$frame_height + $spine_height}]

set core_left [expr {ceil($edge_gap_x / $site_width) * $site_width}]
set core_right [expr {floor(($die_width - $edge_gap_x) / $site_width) * $site_width}]
set core_bottom [expr {ceil($edge_gap_y / $row_height) * $row_height}]
set core_top [expr {floor(($die_height - $edge_gap_y) / $row_height) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
make_kit_tracks

# partitions by their index, pins toward the spine
set column_x [dict create west $edge_gap_x east [expr {$edge_gap_x + $partition_width + $stub_width}]]
set row_y [dict create south $edge_gap_y north [expr {$edge_gap_y + $partition_height + $spine_height}]]
foreach inst $partitions {
  if {![regexp {(\d+)\D*$} [plain_name $inst] -> index]} {
    error "no index in the partition name [plain_name $inst]"
  }
  lassign [dict get $partition_slots $index] column row orient
  $inst setOrient $orient
  $inst setLocation [um [dict get $column_x $column]] [um [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
  set halo [um $partition_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 20 {*}[cut_rows_extra 20]

set spine_bottom [expr {$edge_gap_y + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set stub_west [expr {$edge_gap_x + $partition_width}]
set stub_east [expr {$stub_west + $stub_width}]


# pins on their edges, centred on the spine or the north stub
proc matching_ports {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend group $name
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

set placed_pins {}
foreach {edge groups} $pin_edges {
  set names {}
  foreach group $groups {
    foreach name [matching_ports $group] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  set count [llength $names]
  set step [dict get $pin_steps $edge]
  if {$edge in {top bottom}} {
    set layers $pin_layers_vertical
    set size [list $pin_width $pin_length]
    set centre [expr {($stub_west + $stub_east) / 2.0}]
    set room $stub_width
  } else {
    set layers $pin_layers_horizontal
    set size [list $pin_length $pin_width]
    set centre [expr {($spine_bottom + $spine_top) / 2.0}]
    set room [expr {$spine_height - 2 * $partition_halo}]
  }
  if {$count * $step > $room} {
    error "$count pins on the $edge edge need [expr {$count * $step}] um, and $room um are free"
  }
  set first [snap [expr {$centre - ($count - 1) * $step / 2.0}] $step]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      left  { set location [list [expr {$pin_length / 2}] $along] }
      right { set location [list [expr {$die_width - $pin_length / 2}] $along] }
      top   { set location [list $along [expr {$die_height - $pin_length / 2}]] }
      bottom { set location [list $along [expr {$pin_length / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed_pins $name
    incr index
  }
  report_line $report [format "pins %-5s %4d from %.2f to %.2f" $edge $count $first [expr {$first + ($count - 1) * $step}]]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports on no edge: $unplaced"
}

# units along the data flow, each fenced in a box sized to its cells
proc unit_cells {patterns} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}


set spine_low [expr {$spine_bottom + $partition_halo}]
set spine_high [expr {$spine_top - $partition_halo}]

# plain channels along the spine, each a band of rows taken out across the whole core
set spine_rows {}
foreach row [$block getRows] {
  set y [dbu [[$row getBBox] yMin]]
  if {$y >= $spine_low && $y + $row_height <= $spine_high} {
    lappend spine_rows $y
  }
}
set spine_rows [lsort -real -unique $spine_rows]
set channel_bands {}
set keep_west [snap [expr {$stub_west - $spine_channel_stub_clearance}] $site_width]
set keep_east [snap [expr {$stub_east + $spine_channel_stub_clearance}] $site_width]
foreach fraction $spine_channel_fractions {
  set first [expr {int(round($fraction * ([llength $spine_rows] - $spine_channel_rows)))}]
  set low [lindex $spine_rows $first]
  set high [expr {$low + $spine_channel_rows * $row_height}]
  lappend channel_bands [list $low $high]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [dbu [$box yMin]]
    if {$y < $low - 0.001 || $y >= $high - 0.001} {
      continue
    }
    set x1 [expr {max([dbu [$box xMin]], $keep_west)}]
    set x2 [expr {min([dbu [$box xMax]], $keep_east)}]
    set name [$row getName]
    set site_master [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$x2 - $x1 >= $site_width} {
      odb::dbRow_create $block ${name}_kept $site_master [um $x1] [um $y] $orient HORIZONTAL \
        [expr {int(round(($x2 - $x1) / $site_width))}] [um $site_width]
    }
  }
  report_line $report [format "plain channel along the spine from %.2f to %.2f um, rows kept from %.2f to %.2f um" \
    $low $high $keep_west $keep_east]
}
set channel_share [expr {1.0 - max(0.0, $keep_east - $keep_west) / ($core_right - $core_left)}]
set spine_width [expr {$spine_high - $spine_low - $channel_share * [llength $spine_channel_fractions] * $spine_channel_rows * $row_height}]
set stub_low [expr {$stub_west + $partition_halo}]
set stub_high [expr {$stub_east - $partition_halo}]
set stub_span [expr {$stub_high - $stub_low}]

set needs {}
foreach {unit patterns area} $unit_regions {
  set cells [unit_cells $patterns]
  if {[llength $cells] == 0} {
    error "no cell matches $patterns for the region $unit"
  }
  dict set needs $unit [list $area $cells [expr {[placed_area $cells] / $unit_density}]]
}

# the spine's ends first, then its centre, which spills into the south stub when it is full
set boxes {}
set west_end $core_left
set east_start $core_right
dict for {unit need} $needs {
  lassign $need area cells needed
  set length [expr {max($needed / $spine_width, $region_least_length)}]
  if {$area eq "spine_west"} {
    dict set boxes $unit [list [list $core_left $spine_low [expr {$core_left + $length}] $spine_high]]
    set west_end [expr {$core_left + $length}]
  } elseif {$area eq "spine_east"} {
    dict set boxes $unit [list [list [expr {$core_right - $length}] $spine_low $core_right $spine_high]]
    set east_start [expr {$core_right - $length}]
  }
}
# each stub is shared by its units in proportion to their cells, the first listed next to the spine
set stub_start [dict create north [expr {$spine_top + $partition_halo}] south [expr {$spine_bottom - $partition_halo}]]
set stub_end [dict create north $core_top south $core_bottom]
foreach side {north south} {
  set members {}
  set total 0.0
  dict for {unit need} $needs {
    lassign $need area cells needed
    if {$area eq "stub_$side"} {
      lappend members $unit $needed
      set total [expr {$total + $needed}]
    }
  }
  set start [dict get $stub_start $side]
  set length [expr {abs([dict get $stub_end $side] - $start)}]
  set sign [expr {$side eq "north" ? 1 : -1}]
  foreach {unit needed} $members {
    set share [expr {$length * $needed / $total}]
    set end [expr {$start + $sign * $share}]
    dict set boxes $unit [list [list $stub_low [expr {min($start, $end)}] $stub_high [expr {max($start, $end)}]]]
    set start $end
  }
}
dict for {unit need} $needs {
  lassign $need area cells needed
  if {$area ne "spine_stub_west"} {
    continue
  }
  set length [expr {max($needed / $spine_width, $region_least_length)}]
  dict set boxes $unit [list [list [expr {$stub_west - $length}] $spine_low $stub_west $spine_high]]
}
dict for {unit need} $needs {
  lassign $need area cells needed
  if {$area ne "spine_centre"} {
    continue
  }
  set room [expr {$east_start - $west_end}]
  set length [expr {min(max($needed / $spine_width, $region_least_length), $room)}]
  set x1 [expr {min(max($die_width / 2.0 - $length / 2.0, $west_end), $east_start - $length)}]
  dict set boxes $unit [list [list $x1 $spine_low [expr {$x1 + $length}] $spine_high]]
}

dict for {unit unit_boxes} $boxes {
  set cells [lindex [dict get $needs $unit] 1]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  set shown {}
  foreach box $unit_boxes {
    set box [lmap value $box {snap $value $site_width}]
    lassign $box x1 y1 x2 y2
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
    odb::dbBox_create $region {*}[lmap value $box {um $value}]
    lappend shown [format "%.2f %.2f %.2f %.2f" {*}$box]
  }
  set group [odb::dbGroup_create $region $unit]
  foreach inst $cells {
    $group addInst $inst
  }
  set density [expr {[placed_area $cells] / $box_area}]
  if {$density > 0.85} {
    error [format "the region %s would be %.0f%% full" $unit [expr {100 * $density}]]
  }
  report_line $report [format "region %-12s %6d cells %9.0f um2, %.0f%% full, in %s" $unit [llength $cells] \
    [placed_area $cells] [expr {100 * $density}] [join $shown ", "]]
}

# outline figures, with the utilization of the rows outside the partitions
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [dbu [$box getDX]] * [dbu [$box getDY]]}]
}
set area [placed_area $top_cells]
report_line $report [format "outline %.2f x %.2f um, aspect %.3f, area %.0f um2, spine %.0f um, stubs %.0f um, edge gaps %.0f um west and east, %.0f um north and south" \
  $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $spine_height $stub_width $edge_gap_x $edge_gap_y]
report_line $report [format "top cells %.0f um2 with scan flops, %.1f%% of the %.0f um2 of rows outside the partitions, target %.0f%%" \
  $area [expr {100.0 * $area / $row_area}] $row_area [expr {100 * $logic_utilization}]]
foreach inst $partitions {
  set box [$inst getBBox]
  report_line $report [format "partition %-20s %-3s %8.2f %8.2f %8.2f %8.2f" [plain_name $inst] [$inst getOrient] [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}

write_stage floorplan
