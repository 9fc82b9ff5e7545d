create_clock -name clk -period 6.667 [get_ports clk]
create_clock -name test_clk -period 20 [get_ports test_clk]

source constraints/malatyar_bf.cells.sdc

# axi clock gate
set axi_gate_out [clock_pin *u_axi_clock_gate*u_cell GCLK]
# the gate passes every other clk pulse: axi_clk rises with clk edge 1, falls with edge 2 and rises again with edge 5
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_out
# forwarded copy behind the test-mode gate; combinational, so its latency runs only through that gate
create_generated_clock -name axi_aclk -source $axi_gate_out -master_clock axi_clk -combinational [get_ports axi_aclk]

# functional mode: chains and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

# clock muxes
foreach mux {u_core_clock_mux u_partition_clock_mux0 u_partition_clock_mux1 u_partition_clock_mux2 u_partition_clock_mux3} {
  # cut the test input as well: case analysis leaves the timer's clock network whole, and every core register would carry both clocks
  set_disable_timing -from A1 -to X [clock_cell *${mux}*u_cell]
}

source constraints/boundary.sdc

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# west sample buses
set_input_delay {*}$core -max 2.7 [get_ports {adc* tx_strobe}]
set_input_delay {*}$core -min 0.0 [get_ports {adc* tx_strobe}]

# east beamformed stream
set_output_delay {*}$core -max 3.0 [get_ports bf_*]
set_output_delay {*}$core -min 0.0 [get_ports bf_*]

# axi4-lite, counted from the forwarded clock at its pin
set_input_delay -clock axi_aclk -max 7.3 [get_ports s_axi_* -filter "direction == input"]
set_input_delay -clock axi_aclk -min 0.0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay -clock axi_aclk -max 7.3 [get_ports s_axi_* -filter "direction == output"]
set_output_delay -clock axi_aclk -min 0.0 [get_ports s_axi_* -filter "direction == output"]

# test controls and scan
set_input_delay {*}$core -max 8.0 [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$core -max 8.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
# give scan data two cycles: it is never selected in func, and its 8 ns budget is longer than the period
set_multicycle_path 2 -setup -from [get_ports scan_in*]
# hold stays on the launching edge
set_multicycle_path 1 -hold -from [get_ports scan_in*]

# phase counter
set tester [at_mean_arrival test_clk]
set_output_delay {*}$tester -max 8.0 [get_ports test_phase*]
set_output_delay {*}$tester -min 0.0 [get_ports test_phase*]

# bist status
set_output_delay {*}$core -max 8.0 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {bist_done bist_fail}]
# bound the results to two periods: they are levels read long after they settle, and 8 ns outside is more than one period
set_max_delay 13.334 -ignore_clock_latency -to [get_ports {bist_done bist_fail}]

# asynchronous inputs, counted from their pins
set_input_delay {*}$core 0.0 [get_ports {rst_n bist_start}]
set_input_delay -clock axi_aclk 0.0 [get_ports axi_aresetn]
# bound rst_n to one clk period: a synchronizer takes it in each domain
set_max_delay 6.667 -ignore_clock_latency -from [get_ports rst_n]
# removal needs no check, since a synchronizer takes a release that misses an edge a cycle later
set_false_path -hold -from [get_ports rst_n]
# bound axi_aresetn to one axi_clk period: the axi reset synchronizer takes it
set_max_delay 13.334 -ignore_clock_latency -from [get_ports axi_aresetn]
# hold at the first stage needs no check, since the synchronizer resolves a late change
set_false_path -hold -from [get_ports axi_aresetn]
# bound bist_start to one clk period: its two-stage synchronizer takes it
set_max_delay 6.667 -ignore_clock_latency -from [get_ports bist_start]
# hold at the first stage needs no check, since the synchronizer resolves a late change
set_false_path -hold -from [get_ports bist_start]
