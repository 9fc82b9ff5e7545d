source $::env(FLOW_HOME)/common.tcl
source $::env(FLOW_HOME)/scan_stitch.tcl

read_stage slow

set block [ord::get_db_block]
set db [ord::get_db]
set report $stage_dir/scan.rpt
file delete $report

set scan_enable [port_net scan_en]

# scan data inputs stay open until the chains are stitched after global placement
set swapped 0
set kept {}
set unclocked {}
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
  set clock [flop_clock $inst]
  if {![shifts_with_chains $clock]} {
    lappend unclocked "[plain_name $inst] on $clock"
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
    if {![excluded_from_scan [plain_name $inst]] && [shifts_with_chains [flop_clock $inst]]} {
      incr plain
      report_line $report "not swapped: [plain_name $inst] $master"
    }
  }
}
report_line $report "scan flops $swapped, excluded [llength $kept], on no chain clock [llength $unclocked], other registers left $plain"
foreach name $kept {
  report_line $report "excluded: $name"
}
foreach entry $unclocked {
  report_line $report "no chain clock: $entry"
}
if {$plain > 0} {
  error "$plain registers have no scan twin"
}

write_stage scan
