# outline: the figures that the floorplan report gave at the RTL freeze, since the die's area goal
# leaves no room to grow
set die_width 1700.0
set die_height 940.0
set aspect_ratio [expr {1500.0 / 880.0}]
set logic_utilization 0.62
set utilization_basis core
set plain_channel_limit 30.0

# macros
set macro_halo 10.0
# No wire crosses a memory from north to south, since Metal4 is closed over it and Metal5 runs
# east to west. The middle row of banks is crossed in the side strip and in two channels, the
# gap between the bank columns and the east edge gap.
set macro_edge_gap 30.0
set bank_column_gap 30.0
set bank_cell RM_IHPSG13_1P_256x48_c2_bm_bist
set state_cell RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_middle_fraction 0.5

# pins on the spine-facing edge, west to east in data-flow order
set pin_edge bottom
set pin_groups {
  sample    {smp_*}
  clock     {clk rst_n scan_en test_mode scan_in* scan_out*}
  command   {cmd_*}
  config    {cfg_* bist_* stat_*}
  psum      {psum_*}
}
set pin_layers {Metal2 Metal4}
set pin_width 0.2
set pin_length 0.72
set pin_field_start 10.0

# units placed by name
set unit_density 0.6
set unit_regions {
  crossbar {u_crossbar.*} side_strip
}

# read registers in a strip along their memory's pin edge
set pin_registers {
  RM_IHPSG13_1P_256x48_c2_bm_bist dout*
  RM_IHPSG13_2P_256x32_c2_bm_bist read_data*
}
set pin_register_depth 15.0

# global route capacity of Metal3
set metal3_adjustment 0.5

# routing
set signal_layers Metal2-Metal5
set top_signal_layer Metal5

# supply grid; the stripes are the supply pins, and their pitch divides the distance between the
# west and east partitions' origins at the top
set stripe_pitch 100.0
set stripe_width 30.0
set stripe_offset 25.0
set rail_width 0.44
# rails meet the stripes through a few cuts only, which leaves the tracks under the stripes open
set rail_via_columns 4
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# scan
set scan_exclude {}

# placement
set setup_repair_options {}
set place_density 0.70

# Spares for a metal-only change, a group in every square of 250 um that holds logic. Each group
# has the gates that most of the synthesized logic is made of, two of the three plainest, two of
# the design's one flop kind, a buffer and the hold repair's delay cell. Groups are placed for a
# reach short of spare_reach by spare_slack, since a group spreads over the free sites around it.
set spare_kinds {
  sg13g2_sdfrbpq_1 2
  sg13g2_inv_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a22oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_a21oi_1 1
  sg13g2_xnor2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_2 1
  sg13g2_dlygate4sd1_1 1
}
set spare_pitch 250.0
set spare_least_cells 20
set spare_reach 300.0
set spare_slack 30.0

# long nets get repeaters at this spacing
set max_wire_length 300
# slew and load are repaired in the functional mode only
set test_mode_limits_repair 0

# early drop analysis: fed along the supply pins, where the top's stripes lie on them
set ir_activity 0.1
set ir_supply 1.2
set ir_limit_pct 0.6
set ir_source_step 20.0
set partition_cell_pattern bf_partition
proc ir_sources {net_name} {
  global ir_source_step
  set block [ord::get_db_block]
  set sources {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getName] ne $net_name} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1" || [$box getDY] < [$box getDX]} {
          continue
        }
        set x [dbu [expr {([$box xMin] + [$box xMax]) / 2}]]
        set size [dbu [$box getDX]]
        for {set y [expr {[dbu [$box yMin]] + $ir_source_step / 2}]} {$y < [dbu [$box yMax]]} {set y [expr {$y + $ir_source_step}]} {
          lappend sources [list $x $y $size]
        }
      }
    }
  }
  return $sources
}

# no ECO after routing
set eco_hold_ports {}
