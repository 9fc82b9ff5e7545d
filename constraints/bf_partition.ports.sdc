source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset from the top's synchronizer
set_input_delay {*}$outside -max $data_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# sample bus
set_input_delay {*}$outside -max $data_delay [get_ports smp_*]
set_input_delay {*}$outside -min 0.0 [get_ports smp_*]

# commands
set_input_delay {*}$outside -max $data_delay [get_ports cmd_* -filter "direction == input"]
set_input_delay {*}$outside -min 0.0 [get_ports cmd_* -filter "direction == input"]
set_output_delay {*}$outside -max $data_delay [get_ports cmd_free]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_free]

# partial sums
set_input_delay {*}$outside -max $data_delay [get_ports psum_credit]
set_input_delay {*}$outside -min 0.0 [get_ports psum_credit]
set_output_delay {*}$outside -max $data_delay [get_ports psum_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports psum_* -filter "direction == output"]

# configuration
set_input_delay {*}$outside -max $data_delay [get_ports cfg_*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_*]

# bist bus
set_input_delay {*}$outside -max $data_delay [get_ports bist_*]
set_input_delay {*}$outside -min 0.0 [get_ports bist_*]

# status
set_input_delay {*}$outside -max $data_delay [get_ports stat_clear]
set_input_delay {*}$outside -min 0.0 [get_ports stat_clear]
set_output_delay {*}$outside -max $data_delay [get_ports stat_* -filter "direction == output"]
set_output_delay {*}$outside -min 0.0 [get_ports stat_* -filter "direction == output"]

# scan and test controls
set_input_delay {*}$outside -max 8.0 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
