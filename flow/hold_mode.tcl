source $::env(FLOW_HOME)/closing.tcl

# The test modes clock the registers through other gates, so their hold is repaired too, one
# mode a session; the global route's repair then restores functional setup.
set mode $::env(FLOW_MODE)
read_corner_stage {slow fast}
read_constraints $::env(FLOW_MODE_SDC)
set_kit_wire_rc
set_dont_use $::env(FLOW_DONT_USE)
estimate_parasitics -placement

set report $stage_dir/cts.rpt
report_line $report "$mode mode before hold repair: [timing_figures]"
set added [repair_test_mode_hold]

# The functional repairs that follow see no use in these cells and would take them out again.
foreach inst $added {
  $inst setDoNotTouch 1
}
report_line $report "$mode mode hold cells kept: [llength $added]"
detailed_placement
check_placement
estimate_parasitics -placement
report_line $report "$mode mode after hold repair: [timing_figures] [area_figures]"

write_stage $::env(FLOW_OUTPUT_NAME)
