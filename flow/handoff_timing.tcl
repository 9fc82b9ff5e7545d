source $::env(FLOW_HOME)/kit.tcl

# the hand-off views alone, as the chip reads them: netlist, timing models, parasitics and the
# generated constraints
set corner $::env(FLOW_CORNER)
foreach liberty [concat [kit_liberty $corner] $::env(FLOW_EXTRA_LIBERTY)] {
  read_liberty $liberty
}
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_DESIGN)
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)

report_checks -path_delay max -group_path_count 3 -digits 3 > $::env(FLOW_OUTPUT).rpt
report_checks -path_delay min -group_path_count 3 -digits 3 >> $::env(FLOW_OUTPUT).rpt
set channel [open $::env(FLOW_OUTPUT) w]
puts $channel [format "setup %.3f hold %.3f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
