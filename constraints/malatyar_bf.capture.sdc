create_clock -name test_clk -period 20 [get_ports test_clk]

# capture: test mode on
set_case_analysis 1 [get_ports test_mode]
# capture: the scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# every phase gate passes every pulse
set chain_clocks {test_clk test_clk test_clk test_clk test_clk}
set core_clock test_clk
source constraints/malatyar_bf.test.sdc
