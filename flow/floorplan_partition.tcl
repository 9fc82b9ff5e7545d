source $::env(FLOW_HOME)/common.tcl

read_libraries slow
read_verilog $::env(FLOW_INPUT)
link_design $design
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set report $stage_dir/floorplan.rpt
file delete $report

# Until the RTL is frozen the outline follows the cells: the area at the target utilization
# outside the macros, at the planned aspect ratio, and a width in whole stripe pitches.
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  } else {
    lappend cells $inst
  }
}
set cell_area [placed_area $cells]
set needed [expr {$macro_area + $cell_area / $logic_utilization}]
if {$die_width eq "auto"} {
  set die_width [expr {ceil(sqrt($needed * $aspect_ratio) / $stripe_pitch) * $stripe_pitch}]
  set die_height [expr {ceil(($needed / $die_width + 2 * $row_height) / 10.0) * 10.0}]
}

# rows stand on the row grid from the die origin and stop short of the edges, so that no rail
# reaches the boundary and becomes a pin of the abstract
set core_left [expr {2 * $site_width}]
set core_right [expr {$die_width - 2 * $site_width}]
set core_bottom $row_height
set core_top [expr {floor($die_height / $row_height - 1) * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] -site $site
make_kit_tracks

proc row_y {y} {
  global core_bottom row_height
  expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# macros: two banks on the far edge, a back-to-back pair of rows across the middle,
# the delay-state memory on the spine edge east of the pin field, all pins toward logic
set banks [macro_insts $bank_cell]
set states [macro_insts $state_cell]
if {[llength $banks] != 6 || [llength $states] != 1} {
  error "expected 6 banks and 1 delay-state memory, found [llength $banks] and [llength $states]"
}
set state [lindex $states 0]

set bank_master [[lindex $banks 0] getMaster]
set bank_width [dbu [$bank_master getWidth]]
set bank_height [dbu [$bank_master getHeight]]
set state_width [dbu [[$state getMaster] getWidth]]
set state_height [dbu [[$state getMaster] getHeight]]

set east_x [snap [expr {$die_width - $macro_edge_gap - $bank_width}] $site_width]
set west_x [snap [expr {$east_x - $bank_column_gap - $bank_width}] $site_width]
set far_y [row_y [expr {$die_height - $macro_edge_gap - $bank_height}]]
if {$far_y + $bank_height > $die_height} {
  set far_y [expr {$far_y - $row_height}]
}
set middle_y [row_y [expr {$die_height * $bank_middle_fraction}]]

set bank_slots [list \
  [list $west_x $far_y R0] \
  [list $east_x $far_y R0] \
  [list $west_x $middle_y MX] \
  [list $east_x $middle_y MX] \
  [list $west_x [expr {$middle_y - $bank_height}] R0] \
  [list $east_x [expr {$middle_y - $bank_height}] R0]]
foreach bank $banks slot $bank_slots {
  place_fixed $bank {*}$slot
}

set state_x [snap [expr {$die_width - $macro_edge_gap - $state_width}] $site_width]
set state_y [row_y $macro_edge_gap]
place_fixed $state $state_x $state_y MX

# halos, and no rows under a macro or its halo
foreach inst [concat $banks $states] {
  set halo [um $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The channels between the bank columns and along the east edge carry only the wires that
# cross the middle row, so the short row pieces left in them are dropped. Their rails would
# also meet the memory straps' vias there.
set channel_row_min_width 25.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $channel_row_min_width

# pins along the spine-facing edge, in data-flow order
set pins {}
foreach {group patterns} $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $name
        break
      }
    }
  }
  foreach name [lsort -dictionary $members] {
    if {[lsearch -exact $pins $name] < 0} {
      lappend pins $name
    }
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $pins [$bterm getName]] < 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports in no pin group: $unplaced"
}

set pin_field_end [expr {$state_x - $macro_halo}]
set pin_pitch [expr {floor(($pin_field_end - $pin_field_start) / [llength $pins] / $site_width) * $site_width}]
set pin_start [expr {ceil($pin_field_start / $site_width) * $site_width}]
set index 0
foreach name $pins {
  set x [expr {$pin_start + $index * $pin_pitch}]
  set layer [lindex $pin_layers [expr {$index % [llength $pin_layers]}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
  incr index
}

# units placed by name, each fenced in a box of the side strip sized to its cells

set strip_right [expr {$west_x - $macro_halo}]
foreach {unit pattern area} $unit_regions {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] == 0} {
    error "no cell matches $pattern for the region $unit"
  }
  if {$area ne "side_strip"} {
    error "unknown area $area"
  }
  set height [expr {min([placed_area $cells] / $unit_density / ($strip_right - $core_left), $core_top - $core_bottom)}]
  set low [expr {max($core_bottom, min($middle_y - $height / 2.0, $core_top - $height))}]
  set box [list $core_left [row_y $low] [snap $strip_right $site_width] [row_y [expr {$low + $height}]]]
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {um $value}]
  set group [odb::dbGroup_create $region $unit]
  foreach inst $cells {
    $group addInst $inst
  }
  report_line $report [format "region %-10s %6d cells %8.0f um2 in %.2f %.2f %.2f %.2f" $unit [llength $cells] [placed_area $cells] {*}$box]
}

# each memory's read registers stand in a strip along its pin edge, so that nothing but a wire
# lies between the read data and its first register
foreach {cell pattern} $pin_registers {
  foreach macro [macro_insts $cell] {
    set prefix [join [lrange [split [plain_name $macro] .] 0 end-1] .]
    set cells {}
    set full_pattern [string map {[ \\[ ] \\]} $prefix].$pattern
    foreach inst [$block getInsts] {
      if {[string match $full_pattern [plain_name $inst]]} {
        lappend cells $inst
      }
    }
    if {[llength $cells] == 0} {
      error "no register matches $prefix.$pattern at [plain_name $macro]"
    }
    set box [$macro getBBox]
    set x1 [dbu [$box xMin]]
    set x2 [dbu [$box xMax]]
    set depth [expr {max([placed_area $cells] / $unit_density / ($x2 - $x1), $pin_register_depth)}]
    set rows [expr {ceil($depth / $row_height)}]
    if {[$macro getOrient] eq "R0"} {
      set edge [expr {[dbu [$box yMin]] - $macro_halo}]
      set y2 [expr {$core_bottom + floor(($edge - $core_bottom) / $row_height) * $row_height}]
      set y1 [expr {$y2 - $rows * $row_height}]
    } else {
      set edge [expr {[dbu [$box yMax]] + $macro_halo}]
      set y1 [expr {$core_bottom + ceil(($edge - $core_bottom) / $row_height) * $row_height}]
      set y2 [expr {$y1 + $rows * $row_height}]
    }
    set name [string map {[ _ ] _ . _} $prefix]_read
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x1] [um $y1] [um $x2] [um $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
      $group addInst $inst
    }
    report_line $report [format "region %-22s %4d cells in %.2f %.2f %.2f %.2f" $name [llength $cells] $x1 $y1 $x2 $y2]
  }
}

# outline figures
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set halo_area 0.0
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set width [dbu [$box getDX]]
  set height [dbu [$box getDY]]
  set halo_area [expr {$halo_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo) - $width * $height}]
}
report_line $report [format "outline %.2f x %.2f um, core %.0f um2, macros %.0f um2, halos %.0f um2" $die_width $die_height $core_area $macro_area $halo_area]
report_line $report [format "cells %.0f um2 with scan flops, logic utilization %.1f%% of the core outside macros" $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
report_line $report [format "at %.0f%%: core %.0f um2, %.0f x %.0f um at the aspect ratio %.3f" [expr {100 * $logic_utilization}] $needed [expr {sqrt($needed * $aspect_ratio)}] [expr {sqrt($needed / $aspect_ratio)}] $aspect_ratio]
foreach inst [macro_insts] {
  set box [$inst getBBox]
  report_line $report [format "macro %-28s %-3s %8.2f %8.2f %8.2f %8.2f" [plain_name $inst] [$inst getOrient] [dbu [$box xMin]] [dbu [$box yMin]] [dbu [$box xMax]] [dbu [$box yMax]]]
}
report_line $report [format "pins %d at %.2f um from x %.2f to %.2f" [llength $pins] $pin_pitch $pin_field_start [expr {$pin_field_start + ([llength $pins] - 1) * $pin_pitch}]]

write_stage floorplan
