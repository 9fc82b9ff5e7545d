source /opt/signoff/sdc.tcl

# scan chains, eight bits a group and four in the last
foreach group {0 1 2 3 4} {
  set first [expr {8 * $group}]
  set last [expr {min($first + 7, 35)}]
  set inputs {}
  set outputs {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend inputs [get_ports "scan_in\[$bit\]"]
    lappend outputs [get_ports "scan_out\[$bit\]"]
  }
  set chain [at_mean_arrival [lindex $chain_clocks $group]]
  set_input_delay {*}$chain -max 8.0 $inputs
  set_input_delay {*}$chain -min 0.0 $inputs
  set_output_delay {*}$chain -max 8.0 $outputs
  set_output_delay {*}$chain -min 0.0 $outputs
}

# phase counter
set tester [at_mean_arrival test_clk]
set_output_delay {*}$tester -max 8.0 [get_ports test_phase*]
set_output_delay {*}$tester -min 0.0 [get_ports test_phase*]

set core [at_mean_arrival $core_clock]

# test controls and the unused functional clock
set_input_delay {*}$core -max 8.0 [get_ports {scan_en test_mode clk}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode clk}]

# west sample buses
set_input_delay {*}$core -max 8.0 [get_ports {adc* tx_strobe}]
set_input_delay {*}$core -min 0.0 [get_ports {adc* tx_strobe}]

# east beamformed stream
set_output_delay {*}$core -max 8.0 [get_ports bf_*]
set_output_delay {*}$core -min 0.0 [get_ports bf_*]

# axi4-lite, with its clock output held low
set_input_delay {*}$core -max 8.0 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$core -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$core -max 8.0 [get_ports {s_axi_* axi_aclk} -filter "direction == output"]
set_output_delay {*}$core -min 0.0 [get_ports {s_axi_* axi_aclk} -filter "direction == output"]

# bist status
set_output_delay {*}$core -max 8.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail}]

# asynchronous inputs, counted from their pins
set_input_delay {*}$core 0.0 [get_ports {rst_n axi_aresetn bist_start}]
# bound rst_n to one test_clk period: in test mode it bypasses the synchronizers and clears every register directly
set_max_delay 20 -ignore_clock_latency -from [get_ports rst_n]
# removal is not timed, so the tester changes rst_n only while test_clk is stopped
set_false_path -hold -from [get_ports rst_n]
# bound axi_aresetn to one test_clk period: in test mode it bypasses its synchronizer
set_max_delay 20 -ignore_clock_latency -from [get_ports axi_aresetn]
# hold is not timed, so the tester changes axi_aresetn only while test_clk is stopped
set_false_path -hold -from [get_ports axi_aresetn]
# bound bist_start to one test_clk period: its two-stage synchronizer takes it
set_max_delay 20 -ignore_clock_latency -from [get_ports bist_start]
# hold at the first stage needs no check, since the synchronizer resolves a late change
set_false_path -hold -from [get_ports bist_start]
