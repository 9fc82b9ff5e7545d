create_clock -name clk -period 6.667 [get_ports clk]

# functional mode: chains and test mode off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/boundary.sdc

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# every data port is registered next to its pin at both levels, so the outside takes 60% of the period
set data_delay 4.0
source constraints/bf_partition.ports.sdc

# the chains are stitched after placement; until then no register takes scan data, and no exception is needed
set chain_heads [get_fanout -from [get_ports scan_in*] -endpoints_only -flat -only_cells]
if {[llength $chain_heads]} {
  # give scan data two cycles: it is never selected in func, and its 8 ns budget is longer than the period
  set_multicycle_path 2 -setup -from [get_ports scan_in*]
  # hold stays on the launching edge
  set_multicycle_path 1 -hold -from [get_ports scan_in*]
  # give the chain ends two cycles as well: they are read only in test mode
  set_multicycle_path 2 -setup -to [get_ports scan_out*]
  # hold stays on the launching edge
  set_multicycle_path 1 -hold -to [get_ports scan_out*]
}
