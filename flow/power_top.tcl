source $::env(FLOW_HOME)/common.tcl

read_stage slow

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]

# stripe geometry from the partition's supply pins
set partition_master [[lindex [macro_insts $partition_cell] 0] getMaster]
set stripes {}
foreach net_name {VDD VSS} {
  set centres {}
  foreach mpin [[$partition_master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$partition_master getHeight] / 2} {
        lappend centres [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
        set stripe_width [dbu [$box getDX]]
      }
    }
  }
  set centres [lsort -real -unique $centres]
  dict set stripes $net_name [lindex $centres 0]
  set stripe_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
}
set stripe_offset [dict get $stripes VDD]
set partition_step [expr {[dbu [$partition_master getWidth]] + $stub_width}]
if {abs($partition_step / $stripe_pitch - round($partition_step / $stripe_pitch)) > 1e-6} {
  error "the stripe pitch $stripe_pitch does not divide the $partition_step um between partition origins"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [dbu [$die xMax]]
set die_height [dbu [$die yMax]]

# rails first; the stripes and bars are drawn below, since the grid would stop at the partitions
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
pdngen

# Both rails have a TopMetal1 bar along the north and south edges, which spreads each tap's
# current to every stripe: the inner bar's rail runs its stripes into it, and the outer bar's
# rail passes under the inner bar on a short Metal5 jumper at each of its stripes.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer TopMetal1]
set jumper_layer [$tech findLayer Metal5]
set spacing [dbu [$top_layer getSpacing]]
set inner_low [expr {$edge_margin + $stripe_landing + $spacing}]
set inner_high [expr {$inner_low + $inner_bar_width}]
set outer_low [expr {$inner_high + $spacing}]
set jumper_high [expr {$outer_low + $stripe_landing}]
if {$jumper_high > $edge_gap_y - $edge_margin} {
  error "the edge bars need [expr {$jumper_high + $edge_margin}] um and the edge gap is $edge_gap_y um"
}
set south $edge_gap_y
set north [expr {$die_height - $edge_gap_y}]

# distances from the partitions' edge outward, south then north
set edges [list \
  south -1 $south VDD VSS \
  north 1 $north VSS VDD]
set stripe_ends [dict create]
set jumpers {}
foreach {edge sign base inner outer} $edges {
  set bars [list $inner $inner_low $inner_high $outer $outer_low [expr {$edge_gap_y - $edge_margin}]]
  foreach {net_name near far} $bars {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set y1 [expr {$base + $sign * $near}]
    set y2 [expr {$base + $sign * $far}]
    odb::dbSBox_create $swire $top_layer [um $edge_margin] [um [expr {min($y1, $y2)}]] \
      [um [expr {$die_width - $edge_margin}]] [um [expr {max($y1, $y2)}]] STRIPE
  }
  dict set stripe_ends $inner $edge [expr {$base + $sign * $inner_high}]
  dict set stripe_ends $outer $edge [expr {$base + $sign * ($edge_margin + $stripe_landing)}]
  lappend jumpers $outer [expr {$base + $sign * $edge_margin}] [expr {$base + $sign * $jumper_high}]
}

# stripes at full height over the partitions' supply pins, then vias down to the jumpers and rails
# in a second pass over the wires that now stand
set half [um [expr {$stripe_width / 2.0}]]
foreach net_name {VDD VSS} {
  set low [dict get $stripe_ends $net_name south]
  set high [dict get $stripe_ends $net_name north]
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  for {set x [expr {$edge_gap_x + [dict get $stripes $net_name]}]} {$x < $die_width - $edge_gap_x} {set x [expr {$x + $stripe_pitch}]} {
    odb::dbSBox_create $swire $top_layer [expr {[um $x] - $half}] [um $low] [expr {[um $x] + $half}] [um $high] STRIPE
  }
}
foreach {net_name y1 y2} $jumpers {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  for {set x [expr {$edge_gap_x + [dict get $stripes $net_name]}]} {$x < $die_width - $edge_gap_x} {set x [expr {$x + $stripe_pitch}]} {
    odb::dbSBox_create $swire $jumper_layer [expr {[um $x] - $half}] [um [expr {min($y1, $y2)}]] \
      [expr {[um $x] + $half}] [um [expr {max($y1, $y2)}]] STRIPE
  }
}
pdngen -reset
define_pdn_grid -existing -name full_stripes
add_pdn_connect -grid full_stripes -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid full_stripes -layers {Metal5 TopMetal1}
pdngen

# the taps are the only sources; the top has no supply pins of its own
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

write_stage power
