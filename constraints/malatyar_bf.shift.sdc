create_clock -name test_clk -period 20 [get_ports test_clk]

source constraints/malatyar_bf.cells.sdc

# phase gates
foreach phase {0 1 2 3} {
  set first [expr {2 * $phase + 1}]
  # gate p passes one test_clk pulse in four, the one that rises at edge 2p + 1
  create_generated_clock -name shift_ph$phase -source [get_ports test_clk] -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [clock_pin *u_phase_gate${phase}*u_cell GCLK]
}

# shift: chains on in test mode
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/boundary.sdc

# drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# chain groups 0 to 3 belong to u_part0 to u_part3, group 4 to the top
set chain_clocks {shift_ph0 shift_ph1 shift_ph2 shift_ph3 shift_ph0}
set core_clock shift_ph0
source constraints/malatyar_bf.test.sdc
