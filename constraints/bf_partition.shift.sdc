create_clock -name clk -period 80 [get_ports clk]

# shift: chains on in test mode
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/boundary.sdc

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set data_delay 8.0
source constraints/bf_partition.ports.sdc
