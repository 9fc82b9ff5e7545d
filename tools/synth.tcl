set top $env(SYNTH_TOP)
set output $env(SYNTH_OUTPUT)
set reports $env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $env(SYNTH_THREADS)

# slow corner only; the cell library goes first, since it sets the units
foreach liberty $env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# technology LEF, so that wires come from the layers and not a wire-load model
foreach lef $env(SYNTH_LEF) {
  read_lef $lef
}

set_dont_use $env(SYNTH_DONT_USE)

read_rtl -top $top {*}$env(SYNTH_RTL)

# registers as written, so that signoff's rtl check and the equivalence check pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the units that placement finds by name keep their paths on every cell
if {$env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$env(SYNTH_KEEP_MODULES)
}

# the constraints source the sign-off helper and their neighbours
set sdc_options {}
foreach folder $env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options $env(SYNTH_SDC)

synthesize

write_netlist -flat -paths $output

report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/checks.rpt
report_design_area > $reports/area.rpt
