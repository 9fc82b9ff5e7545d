create_clock -name clk -period 20 [get_ports clk]

# capture: test mode on
set_case_analysis 1 [get_ports test_mode]
# capture: the functional inputs of the scan flops take the pulse
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

set data_delay 8.0
source constraints/bf_partition.ports.sdc
