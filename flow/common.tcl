source $::env(FLOW_HOME)/kit.tcl
source $::env(FLOW_HOME)/$::env(FLOW_DESIGN).tcl

set design $::env(FLOW_DESIGN)
set stage_dir $::env(FLOW_STAGE_DIR)
file mkdir $stage_dir

set_thread_count $::env(FLOW_THREADS)

# options beyond OpenROAD's come from the place-and-route tool's hook file, if it has one
proc cut_rows_extra {min_height} {
  return {}
}
proc repair_design_extra {} {
  return {}
}
if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
  source $::env(FLOW_TOOL_HOOKS)
}

proc extra_lefs {} {
  if {[info exists ::env(FLOW_EXTRA_LEFS)]} { return $::env(FLOW_EXTRA_LEFS) }
  return {}
}

proc extra_liberty {corner} {
  set name FLOW_EXTRA_LIBERTY_[string toupper $corner]
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

proc read_libraries {corner} {
  foreach lef [concat [kit_lefs] [extra_lefs]] {
    read_lef $lef
  }
  foreach liberty [concat [kit_liberty $corner] [extra_liberty $corner]] {
    read_liberty $liberty
  }
}

proc read_stage {corner} {
  read_libraries $corner
  read_db $::env(FLOW_INPUT)
}

proc write_stage {name} {
  global stage_dir
  write_db $stage_dir/$name.odb
  write_def $stage_dir/$name.def
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

proc um {value} {
  ord::microns_to_dbu $value
}

proc dbu {value} {
  ord::dbu_to_microns $value
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc macro_insts {{master_pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
      lappend found $inst
    }
  }
  lsort -command compare_names $found
}

proc compare_names {a b} {
  string compare -nocase [plain_name $a] [plain_name $b]
}

proc excluded_from_scan {name} {
  global scan_exclude
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# area of the cells as placed: each flop counts as the scan twin that replaces it
proc placed_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[string match sg13g2_dfrbp* [$master getName]] && ![excluded_from_scan [plain_name $inst]]} {
      set master [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} [$master getName]]]
    }
    set area [expr {$area + [dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  }
  return $area
}

proc report_line {file text} {
  puts $text
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc report_timing_summary {file} {
  set channel [open $file w]
  puts $channel "wns [format %.3f [sta::worst_slack -max]]"
  puts $channel "tns [format %.3f [sta::total_negative_slack -max]]"
  close $channel
  report_tns
  report_wns
  report_design_area

  set macro_inputs {}
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend macro_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    } elseif {[string match sg13g2_*df* [$master getName]]} {
      lappend flops [get_cells [$inst getName]]
    }
  }
  set fields {slew cap fanout input_pin}
  with_output_to_variable text {
    puts "worst paths of each group"
    report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields $fields -digits 3
    if {[llength $macro_inputs] > 0} {
      puts "worst paths into macro inputs"
      report_checks -path_delay max -to $macro_inputs -group_path_count 3 -endpoint_path_count 1 -fields $fields -digits 3
    }
    puts "worst paths between flops"
    report_checks -path_delay max -from $flops -to $flops -group_path_count 3 -endpoint_path_count 1 -fields $fields -digits 3
    puts "worst endpoints"
    report_checks -path_delay max -format end -group_path_count 100
  }
  set channel [open $file a]
  puts $channel $text
  close $channel
}
