source $::env(FLOW_HOME)/common.tcl

read_stage slow

set block [ord::get_db_block]
set db [ord::get_db]
set report $stage_dir/scan.rpt
file delete $report

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name for the scan enable"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]

# one tie for all scan data inputs until the chains are stitched; placement buffers it
set tie_master [$db findMaster sg13g2_tielo]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set tie_net [odb::dbNet_create $block scan_data_low]
[$tie findITerm L_LO] connect $tie_net

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set old_name [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $old_name]} {
    continue
  }
  set name [$inst getName]
  if {[excluded_from_scan [plain_name $inst]]} {
    lappend kept [plain_name $inst]
    continue
  }
  set master [$db findMaster [string map {sg13g2_dfrbp sg13g2_sdfrbp} $old_name]]
  if {$master eq "NULL"} {
    error "no scan twin for $old_name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $tie_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  $scan_inst setDoNotTouch $dont_touch
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master] || [string match sg13g2_dl* $master]} {
    if {![excluded_from_scan [plain_name $inst]]} {
      incr plain
      report_line $report "not swapped: [plain_name $inst] $master"
    }
  }
}
report_line $report "scan flops $swapped, excluded [llength $kept], other registers left $plain"
foreach name $kept {
  report_line $report "excluded: $name"
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}

write_stage scan
