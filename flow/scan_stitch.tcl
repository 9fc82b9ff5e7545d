# clock structure in test mode
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer {master_name} {
  expr {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]}
}

proc is_repeater {master_name} {
  expr {[is_buffer $master_name] || [string match sg13g2_inv_* $master_name]}
}

# the input port behind a net through repeaters, where they do not invert it
proc traced_port {net} {
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set port [input_port $net]
    if {$port ne ""} {
      return [expr {$inverted ? "" : $port}]
    }
    set driver [driver_iterm $net]
    if {$driver eq "" || ![is_repeater [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# a clock pin's source with test_mode high, through repeaters, the A1 side of clock muxes and clock
# gates, to a phase gate (shift_phN) or an input port; anything else is named by its cell and pin
proc traced_clock {net} {
  global traced_clocks
  set start [$net getName]
  if {[info exists traced_clocks($start)]} {
    return $traced_clocks($start)
  }
  set source ""
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    set port [input_port $net]
    if {$port ne ""} {
      set source $port
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      set source "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_repeater $master]} {
      if {[string match sg13g2_inv_* $master]} {
        set inverted [expr {!$inverted}]
      }
      set next A
    } elseif {[string match sg13g2_mux2_* $master]} {
      set select [traced_port [[$inst findITerm S] getNet]]
      if {$select ne "test_mode"} {
        set source "[plain_name $inst]/S on '$select'"
        break
      }
      set next A1
    } elseif {[string match sg13g2_lgcp_* $master] && [regexp {u_phase_gate(\d+)\.} [plain_name $inst] -> phase]} {
      set source shift_ph$phase
      break
    } elseif {[string match sg13g2_lgcp_* $master] || [string match sg13g2_slgcp_* $master]} {
      set next CLK
    } else {
      set source "[plain_name $inst]/[[$driver getMTerm] getName]"
      break
    }
    set net [[$inst findITerm $next] getNet]
    if {$net eq "NULL"} {
      set source "[plain_name $inst]/$next open"
      break
    }
  }
  if {$inverted} {
    set source "inverted $source"
  }
  set traced_clocks($start) $source
  return $source
}

proc flop_clock {inst} {
  foreach pin {CLK GATE_N GATE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      if {[$iterm getNet] eq "NULL"} {
        return "open"
      }
      return [traced_clock [$iterm getNet]]
    }
  }
  return "open"
}

# test_clk pulses in every phase, so a flop on it cannot shift with any chain
proc shifts_with_chains {clock} {
  expr {$clock ne "test_clk" && ([string match shift_ph* $clock] || [input_port_exists $clock])}
}

proc input_port_exists {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  expr {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"}
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$block makeNewNetName]]
    $iterm connect $net
  }
  return $net
}

proc load_count {net} {
  set count 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr count
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# constant drivers left without loads go, with the repeaters behind them
proc remove_dead_drivers {net} {
  if {[load_count $net] > 0} {
    return
  }
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![is_repeater $master] && ![string match sg13g2_tie* $master]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# whether a net comes through repeaters from an AND gate with test_mode
proc gated_by_test_mode {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_and2_* $master]} {
      return [expr {[traced_port [[$inst findITerm A] getNet]] eq "test_mode"
                    || [traced_port [[$inst findITerm B] getNet]] eq "test_mode"}]
    }
    if {![is_buffer $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc constant_driven {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![is_repeater $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# where a flop's Q feeds only the D pin of another flop of its phase, the second follows the first in
# the chain on the same net; a synchronizer's first stage thus shifts into its own second stage, ends
# no chain and feeds nothing else
proc scan_segments {flops} {
  set phase_of [dict create]
  foreach flop $flops {
    dict set phase_of $flop [flop_clock $flop]
  }
  set next [dict create]
  set previous [dict create]
  foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [load_count $net] != 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && $load ne $flop && [dict exists $phase_of $load]
          && [dict get $phase_of $load] eq [dict get $phase_of $flop]} {
        dict set next $flop $load
        dict set previous $load $flop
      }
    }
  }

  set segments {}
  set placed [dict create]
  set heads {}
  foreach flop $flops {
    if {![dict exists $previous $flop]} {
      lappend heads $flop
    }
  }
  # closed rings have no head: open each at one flop
  foreach flop $flops {
    lappend heads $flop
  }
  foreach head $heads {
    if {[dict exists $placed $head]} {
      continue
    }
    set segment {}
    set flop $head
    while {$flop ne "" && ![dict exists $placed $flop]} {
      lappend segment $flop
      dict set placed $flop 1
      set flop [expr {[dict exists $next $flop] ? [dict get $next $flop] : ""}]
    }
    lappend segments [list [dict get $phase_of $head] $segment]
  }
  return $segments
}

proc segment_point {segment} {
  set xs 0.0
  set ys 0.0
  foreach flop $segment {
    lassign [$flop getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  list [expr {$xs / [llength $segment]}] [expr {$ys / [llength $segment]}]
}

# split items {u v size ...} along u into count groups of equal size
proc split_even {items count} {
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  set groups [dict create]
  set done 0
  foreach item [lsort -real -index 0 $items] {
    set size [lindex $item 2]
    dict lappend groups [expr {min($count - 1, int(($done + $size / 2.0) * $count / $total))}] $item
    incr done $size
  }
  lmap index [lsort -integer [dict keys $groups]] {dict get $groups $index}
}

# snake through bands across v, starting from the low or the high side
proc snake {items v_low v_high from_low} {
  if {[llength $items] == 0} {
    return {}
  }
  set us [lmap item $items {lindex $item 0}]
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$us] - [tcl::mathfunc::min {*}$us])}]
  set height [expr {max(1.0, $v_high - $v_low)}]
  set band [expr {1.7 * sqrt($width * $height / [llength $items])}]
  set bands [expr {max(1, int(ceil($height / $band)))}]
  set rows [dict create]
  foreach item $items {
    set offset [expr {$from_low ? [lindex $item 1] - $v_low : $v_high - [lindex $item 1]}]
    dict lappend rows [expr {min($bands - 1, max(0, int($offset / $band)))}] $item
  }
  set order {}
  set forward 1
  foreach index [lsort -integer [dict keys $rows]] {
    set sorted [lsort -real -index 0 [dict get $rows $index]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# each chain leaves the scan pins' side on one half of its slice and returns on the other
proc order_slice {items ports_low} {
  set sorted [lsort -real -index 0 $items]
  set half [expr {[llength $sorted] / 2}]
  set vs [lmap item $items {lindex $item 1}]
  set v_low [tcl::mathfunc::min {*}$vs]
  set v_high [tcl::mathfunc::max {*}$vs]
  concat [snake [lrange $sorted 0 [expr {$half - 1}]] $v_low $v_high $ports_low] \
    [lreverse [snake [lrange $sorted $half end] $v_low $v_high $ports_low]]
}

proc stitch_scan_chains {chain_file report} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # chain ports: scan inputs that nothing reads, with the tied scan outputs of the same bits
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]
        && ([$bterm getNet] eq "NULL" || [load_count [$bterm getNet]] == 0)} {
      lappend bits $bit
    }
  }
  set bits [lsort -integer $bits]
  if {[llength $bits] == 0} {
    error "no free scan_in port for a chain"
  }
  foreach bit $bits {
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![constant_driven [$bterm getNet]]} {
      error "scan_out\[$bit\] is not tied low for chain $bit"
    }
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # chains per phase, in proportion to the phase's flops
  set by_phase [dict create]
  set segments [scan_segments $flops]
  set longest [tcl::mathfunc::max {*}[lmap entry $segments {llength [lindex $entry 1]}]]
  report_line $report "scan segments [llength $segments], longest $longest flops"
  foreach entry $segments {
    lassign $entry phase segment
    if {![shifts_with_chains $phase]} {
      error "[plain_name [lindex $segment 0]] is a scan flop on '$phase', which no chain shifts with"
    }
    lassign [segment_point $segment] x y
    dict lappend by_phase $phase [list $x $y [llength $segment] $segment]
  }
  set phases [lsort [dict keys $by_phase]]
  if {[llength $phases] > [llength $bits]} {
    error "[llength $phases] phases ($phases) and only [llength $bits] chains: chains would need lockup latches"
  }
  set counts {}
  foreach phase $phases {
    set size 0
    foreach item [dict get $by_phase $phase] {
      incr size [lindex $item 2]
    }
    lappend counts [expr {max(1, int(round(double($size) * [llength $bits] / [llength $flops])))}]
  }
  lset counts end [expr {[llength $bits] - [tcl::mathop::+ {*}[lrange $counts 0 end-1]]}]

  # slices along the core's longer side, matched to the ports in the same order
  set core [$block getCoreArea]
  set across_x [expr {[$core dx] >= [$core dy]}]
  set port_us {}
  set port_vs {}
  foreach bit $bits {
    set box [[$block findBTerm "scan_in\[$bit\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend port_us [list $bit [expr {$across_x ? $pin_x : $pin_y}]]
    lappend port_vs [expr {$across_x ? $pin_y : $pin_x}]
  }
  set core_middle [expr {$across_x ? ([$core yMin] + [$core yMax]) / 2.0 : ([$core xMin] + [$core xMax]) / 2.0}]
  set ports_low [expr {[tcl::mathop::+ {*}$port_vs] / [llength $port_vs] < $core_middle}]
  set ordered_bits [lmap entry [lsort -real -index 1 $port_us] {lindex $entry 0}]

  set chains {}
  set port_index 0
  foreach phase $phases count $counts {
    set items {}
    foreach item [dict get $by_phase $phase] {
      lassign $item x y size segment
      lappend items [expr {$across_x ? [list $x $y $size $segment] : [list $y $x $size $segment]}]
    }
    foreach slice [split_even $items $count] {
      set order {}
      foreach item [order_slice $slice $ports_low] {
        lappend order {*}[lindex $item 3]
      }
      lappend chains [list [lindex $ordered_bits $port_index] $phase $order]
      incr port_index
    }
  }

  # chain ends are held low outside test mode where the level's other scan outputs are
  set gated 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit] && $bit ni $bits && [$bterm getNet] ne "NULL"
        && [gated_by_test_mode [$bterm getNet]]} {
      set gated 1
    }
  }
  set test_mode [port_net test_mode]
  set gate_master [$db findMaster sg13g2_and2_1]

  set channel [open $chain_file w]
  foreach chain [lsort -integer -index 0 $chains] {
    lassign $chain bit phase order
    set data [port_net "scan_in\[$bit\]"]
    foreach flop $order {
      set scan_data [$flop findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $data
      set data [output_net $flop Q]
    }

    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set tied [$bterm getNet]
    $bterm disconnect
    remove_dead_drivers $tied
    if {$gated} {
      set gate [odb::dbInst_create $block $gate_master scan_out_gate_$bit]
      [$gate findITerm A] connect $data
      [$gate findITerm B] connect $test_mode
      set data [odb::dbNet_create $block scan_chain_out_$bit]
      [$gate findITerm X] connect $data
      set box [$bterm getBBox]
      set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$gate_master getWidth])}]
      set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$gate_master getHeight])}]
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    $bterm connect $data

    puts $channel "chain scan_in\[$bit\] scan_out\[$bit\] $phase [llength $order]"
    foreach flop $order {
      puts $channel "  [plain_name $flop]"
    }
    report_line $report "chain $bit: [llength $order] flops on $phase"
  }
  close $channel

  set open 0
  foreach flop $flops {
    if {[[$flop findITerm SCD] getNet] eq "NULL"} {
      incr open
    }
  }
  if {$open > 0} {
    error "$open scan flops left out of every chain"
  }
  set lengths [lmap chain $chains {llength [lindex $chain 2]}]
  report_line $report "scan chains [llength $chains], flops [llength $flops], lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], phases $phases, ends gated by test_mode $gated"
}
