# outline from the partitions: stubs between them, the spine across the middle
# The north and south gaps hold the supply bars along the edges; the west and east ones only the
# partitions' halos.
set edge_gap_x 5.0
set edge_gap_y 30.0
# The north stub carries the north pins' wires to the spine past the AXI slave and a transmit
# engine. The partitions' stripe pitch of 100 um has to divide the 1,800 um between their origins.
set stub_width 100.0
# The spine would follow the cells at the target utilization within the aspect window of the
# outline goals (auto), but at 194 and 210 um global routing overflowed where the spine's wires
# cross between the halves. It is set at 226 um, where the die meets its area goal.
set logic_utilization 0.64
set utilization_basis rows
set plain_channel_limit 30.0
set spine_height 226.0
# Two plain channels of seven rows take out the rows that the target utilization leaves empty.
# They lie one row off the partitions' halos, where the partitions' pin wires fan out, so that no
# gap passes 30 um, and rows stay within 350 um of the stub. Channels across the whole spine, or at a third and two thirds of its
# height, overflowed at global route at the stub's mouth and around the register file.
set spine_channel_rows 7
set spine_channel_fractions {0.02 0.98}
set spine_channel_stub_clearance 350.0
set spine_least_height 175.0
set aspect_low 1.56
set aspect_high 1.645

# partitions by index: every partition's pin edge faces the spine
set partition_cell bf_partition
set partition_halo 5.0
set partition_slots {
  1 {west north R0}
  2 {east north R0}
  0 {west south MX}
  3 {east south MX}
}

# pins, in order along each edge (west and east from south to north, north and south from west to
# east). The test and scan pins stand on the south edge, under the south stub: with them on the north
# edge as well, the north stub's mouth held more wires than tracks.
set pin_edges {
  left   {{adc0_*} {adc3_*} {tx_strobe} {adc2_*} {adc1_*}}
  right  {{bf_valid} {bf_data*}}
  top    {{s_axi_* axi_*} {clk rst_n} {bist_*}}
  bottom {{test_* scan_en scan_in* scan_out*}}
}
# each edge alternates two layers, one track apart, so that each layer holds a pin every other track
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_steps {left 0.42 right 0.42 top 0.48 bottom 0.48}
set pin_width 0.2
set pin_length 0.72

# units fenced along the data flow, each in a box sized to its cells; the sequencer and the
# transmit engines take the stubs, and the sequencer is left free between the spine's ends, where
# its wires draw it
set unit_density 0.65
set region_least_length 40.0
set unit_regions {
  sample_input   {u_sample_input.*}                  spine_west
  clock_reset    {u_clock_reset.*}                   spine_centre
  registers      {u_register_file.*}                 spine_stub_west
  psum_adder     {u_psum_adder.*}                    spine_east
  axi            {u_axi_slave.*}                     stub_north
  transmit_north {u_tx_engine0.*}                    stub_north
  bist           {u_mbist_controller.*}              stub_south
  transmit_south {u_tx_engine1.*}                    stub_south
}

# The spine's wires between the halves run on Metal3 and Metal5 only, so the top keeps more of
# Metal3 for them than the partition, whose Metal3 serves its pins.
set metal3_adjustment 0.35

# routing
# gates this far from the input pin that drives them get a diode at global route
set port_diode_distance 400.0
set signal_layers Metal2-TopMetal1
set top_signal_layer TopMetal1

# supply grid: the stripes lie on the partitions' own, and taps on both edges feed it
set rail_width 0.44
# rails meet the stripes through a few cuts only, which leaves the tracks under the stripes open
set rail_via_columns 4
set edge_margin 1.0
set stripe_landing 4.0
set inner_bar_width 9.0
set tap_fractions {0.1 0.3 0.5 0.7 0.9}

# Left free, the tree builder clocked the west input registers 0.36 ns after the mean arrival
# that the port budgets count from, for their setup, and hold repair then took 1,800 buffers
# there. The skew is bounded instead.
set clock_max_skew 0.1

# delay cells for the west input registers, where hold slack after the tree is under the margin,
# which covers the 0.1 ns that global routing takes as well
set west_hold_ports {adc* tx_strobe}
set west_hold_cell sg13g2_dlygate4sd3_1
set west_hold_margin 0.15

# the phase counter runs the shift clocks and is left out of the chains
set scan_exclude {u_clock_reset.phase_count*}

# placement
set place_density 0.70
# Setup repair keeps the gates and their pin order as synthesized: swapped pins and rebuilt
# cones left the equivalence proof of the top without an answer.
set setup_repair_options {-skip_pin_swap}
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
  sg13g2_dlygate4sd3_1 1
}
set spare_pitch 250.0
set spare_least_cells 20
set spare_reach 300.0
set spare_slack 30.0

# long nets get repeaters at this spacing
set max_wire_length 500
# The scan outputs are held low outside test mode, so the functional repairs never see the
# long wires from their port buffers to the north pins. The test modes give those buffers the
# drive that the wires need.
set test_mode_limits_repair 1
# Sign-off's extraction read one such wire at 301.5 fF where the flow read it under the cells'
# 300 fF, so the test modes hold these buffers to 270 fF.
set test_mode_load_limit 0.27

# early drop analysis: fed only at the taps, five a rail on each of the north and south edges,
# on the stripe of that rail nearest each place
set ir_activity 0.1
set ir_supply 1.2
set ir_limit_pct 1.0
set partition_cell_pattern bf_partition
proc ir_sources {net_name} {
  global tap_fractions
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [dbu [$die xMax]]
  set stripes {}
  set bars {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      if {[$box getDY] > [$die yMax] / 2} {
        lappend stripes [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu [$box getDX]]]
      } elseif {[$box getDX] > [$die xMax] / 2} {
        lappend bars [dbu [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set bars [lsort -real $bars]
  set sources {}
  foreach fraction $tap_fractions {
    set target [expr {$fraction * $width}]
    set nearest [lindex [lsort -real -index 0 [lmap stripe $stripes {list [expr {abs([lindex $stripe 0] - $target)}] {*}$stripe}]] 0]
    lassign $nearest distance x size
    lappend sources [list $x [lindex $bars 0] $size] [list $x [lindex $bars end] $size]
  }
  return $sources
}

# ECO after routing: west port paths with less than 0.1 ns of hold slack in any mode get a delay
# buffer. The flow counts the budgets from the register nearest the mean arrival at both corners
# together, sign-off at each corner alone, and the fast corner's hold is repaired with no margin.
set eco_hold_ports {adc* tx_strobe}
set eco_hold_margin 0.1
set eco_hold_cell sg13g2_buf_1
# sizing on functional paths that the test modes' hold repairs left short
set eco_setup_margin 0.05
