Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-26 00:42 UTC. The parasitics are extracted from each level's DEF by sign-off's rules at each corner, as the hand-off's are, and the partition's are read once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   8aa0aeb52050
bf_partition  ``build/bf_partition/route/final.def``  a32a3c5487bc
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.078      0.000      0.241     0.000     57.97 s
func     fast    2.942      0.000      0.072     0.000     60.61 s
shift    slow    9.725      0.000      0.241     0.000     57.88 s
shift    fast    11.036     0.000      0.072     0.000     68.36 s
capture  slow    5.588      0.000      0.241     0.000     62.01 s
capture  fast    9.639      0.000      0.072     0.000     68.79 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ======================================================  ========================================================  =====
Check  Worst path from                                         To                                                        Slack
=====  ======================================================  ========================================================  =====
setup  ``scan_in[9]``                                          ``u_part1/u_elements.g_entry[31].row[19]$_DFF_PN0_/SCD``  0.078
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``    0.241
=====  ======================================================  ========================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There are 324 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.228     3.425
``u_part0``      1.982     3.348
``u_part1``      1.990     3.356
``u_part2``      2.011     3.377
``u_part3``      2.034     3.400
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ================================================  =======  ==========  =========  ===============
Clock     Named register                                    Arrival  Top's mean  Registers  Difference (ps)
========  ================================================  =======  ==========  =========  ===============
clk       ``u_sample_input.input_data[369]$_DFF_PN0_/CLK``  3.167    3.166       5123       1.2
test_clk  ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``    3.062    3.062       4          0.0
========  ================================================  =======  ==========  =========  ===============

Mode func, fast corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``adc2_data[74]``                                       ``u_sample_input.input_data[266]$_DFF_PN0_/D``          2.942
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.072
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There are 324 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.323     1.396
``u_part0``      0.854     1.447
``u_part1``      0.858     1.451
``u_part2``      0.834     1.426
``u_part3``      0.843     1.435
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ================================================  =======  ==========  =========  ===============
Clock     Named register                                    Arrival  Top's mean  Registers  Difference (ps)
========  ================================================  =======  ==========  =========  ===============
clk       ``u_sample_input.input_data[369]$_DFF_PN0_/CLK``  1.271    1.273       5123       -1.4
test_clk  ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``    1.264    1.264       4          0.0
========  ================================================  =======  ==========  =========  ===============

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_clock_reset.phase_count[1]$_DFF_PN0_/Q``            ``test_phase[1]``                                       9.725
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There are 324 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.128     3.273
``u_part0``      1.896     3.262
``u_part1``      21.847    23.214
``u_part2``      41.834    43.201
``u_part3``      61.863    63.230
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

=========  ================================================  =======  ==========  =========  ===============
Clock      Named register                                    Arrival  Top's mean  Registers  Difference (ps)
=========  ================================================  =======  ==========  =========  ===============
shift_ph0  ``u_sample_input.input_data[231]$_DFF_PN0_/CLK``  3.027    3.025       5213       1.7
test_clk   ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``    3.062    3.062       4          0.0
=========  ================================================  =======  ==========  =========  ===============

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[1]$_DFF_PN0_/Q``            ``test_phase[1]``                                       11.036
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.072
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) reports the following.

* There are 324 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.293     1.366
``u_part0``      0.838     1.430
``u_part1``      20.820    21.412
``u_part2``      40.789    41.382
``u_part3``      60.801    61.393
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

=========  ================================================  =======  ==========  =========  ===============
Clock      Named register                                    Arrival  Top's mean  Registers  Difference (ps)
=========  ================================================  =======  ==========  =========  ===============
shift_ph0  ``u_sample_input.input_data[231]$_DFF_PN0_/CLK``  1.245    1.247       5213       -1.9
test_clk   ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``    1.264    1.264       4          0.0
=========  ================================================  =======  ==========  =========  ===============

Mode capture, slow corner
-------------------------

=====  =================================================================  ======================================================  =====
Check  Worst path from                                                    To                                                      Slack
=====  =================================================================  ======================================================  =====
setup  ``u_part1/u_control.g_entry[1].g_line[4].tx_row[21]$_DFF_PN0_/Q``  ``scan_out[15]``                                        5.588
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``             ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  =================================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There are 324 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.128     3.273
``u_part0``      1.896     3.262
``u_part1``      1.847     3.214
``u_part2``      1.834     3.201
``u_part3``      1.863     3.230
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ================================================  =======  ==========  =========  ===============
Clock     Named register                                    Arrival  Top's mean  Registers  Difference (ps)
========  ================================================  =======  ==========  =========  ===============
test_clk  ``u_sample_input.input_data[231]$_DFF_PN0_/CLK``  3.027    3.025       5217       1.7
========  ================================================  =======  ==========  =========  ===============

Mode capture, fast corner
-------------------------

=====  =================================================================  ======================================================  =====
Check  Worst path from                                                    To                                                      Slack
=====  =================================================================  ======================================================  =====
setup  ``u_part1/u_control.g_entry[1].g_line[4].tx_row[21]$_DFF_PN0_/Q``  ``scan_out[15]``                                        9.639
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``             ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.072
=====  =================================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There are 324 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.293     1.366
``u_part0``      0.838     1.430
``u_part1``      0.820     1.412
``u_part2``      0.789     1.382
``u_part3``      0.801     1.393
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ================================================  =======  ==========  =========  ===============
Clock     Named register                                    Arrival  Top's mean  Registers  Difference (ps)
========  ================================================  =======  ==========  =========  ===============
test_clk  ``u_sample_input.input_data[231]$_DFF_PN0_/CLK``  1.245    1.247       5217       -1.9
========  ================================================  =======  ==========  =========  ===============
