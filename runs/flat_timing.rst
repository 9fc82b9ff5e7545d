Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-25 14:21 UTC. The parasitics are extracted from each level's DEF by sign-off's rules at each corner, as the hand-off's are, and the partition's are read once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   91c57440812d
bf_partition  ``build/bf_partition/route/final.def``  056b1797ae5f
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.048      0.000      0.241     0.000     51.26 s
func     fast    2.907      0.000      0.073     0.000     54.88 s
shift    slow    9.762      0.000      0.241     0.000     54.11 s
shift    fast    11.058     0.000      0.073     0.000     53.14 s
capture  slow    4.551      0.000      0.241     0.000     47.47 s
capture  fast    9.359      0.000      0.073     0.000     48.24 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``scan_in[11]``                                         ``u_part1/u_elements.data_q[5]$_DFF_PN0_/SCD``          0.048
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There are 332 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.235     3.386
``u_part0``      1.838     3.188
``u_part1``      1.897     3.247
``u_part2``      1.988     3.338
``u_part3``      1.998     3.348
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ==============================================  =======  ==========  =========  ===============
Clock     Named register                                  Arrival  Top's mean  Registers  Difference (ps)
========  ==============================================  =======  ==========  =========  ===============
clk       ``u_tx_engine1.remainder[7]$_DFFE_PN0P_/CLK``   3.127    3.128       5121       -1.3
test_clk  ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``  3.099    3.099       4          0.0
========  ==============================================  =======  ==========  =========  ===============

Mode func, fast corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``adc3_data[85]``                                       ``u_sample_input.input_data[373]$_DFF_PN0_/D``          2.907
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There are 332 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.327     1.418
``u_part0``      0.811     1.374
``u_part1``      0.842     1.405
``u_part2``      0.852     1.415
``u_part3``      0.855     1.418
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ==============================================  =======  ==========  =========  ===============
Clock     Named register                                  Arrival  Top's mean  Registers  Difference (ps)
========  ==============================================  =======  ==========  =========  ===============
clk       ``u_tx_engine1.remainder[7]$_DFFE_PN0P_/CLK``   1.298    1.296       5121       2.8
test_clk  ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``  1.289    1.289       4          0.0
========  ==============================================  =======  ==========  =========  ===============

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       9.762
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There are 332 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.108     3.271
``u_part0``      1.809     3.159
``u_part1``      21.929    23.280
``u_part2``      41.914    43.264
``u_part3``      61.930    63.280
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

=========  ==============================================  =======  ==========  =========  ===============
Clock      Named register                                  Arrival  Top's mean  Registers  Difference (ps)
=========  ==============================================  =======  ==========  =========  ===============
shift_ph0  ``u_tx_engine1.remainder[7]$_DFFE_PN0P_/CLK``   3.012    3.014       5211       -2.3
test_clk   ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``  3.099    3.099       4          0.0
=========  ==============================================  =======  ==========  =========  ===============

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       11.058
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) reports the following.

* There are 332 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.297     1.388
``u_part0``      0.813     1.376
``u_part1``      20.872    21.436
``u_part2``      40.830    41.393
``u_part3``      60.838    61.401
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

=========  ==============================================  =======  ==========  =========  ===============
Clock      Named register                                  Arrival  Top's mean  Registers  Difference (ps)
=========  ==============================================  =======  ==========  =========  ===============
shift_ph0  ``u_tx_engine1.remainder[7]$_DFFE_PN0P_/CLK``   1.273    1.270       5211       2.6
test_clk   ``u_clock_reset.phase_count[1]$_DFF_PN0_/CLK``  1.289    1.289       4          0.0
=========  ==============================================  =======  ==========  =========  ===============

Mode capture, slow corner
-------------------------

=====  ============================================================  ======================================================  =====
Check  Worst path from                                               To                                                      Slack
=====  ============================================================  ======================================================  =====
setup  ``u_part1/g_lane[1].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                        4.551
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``        ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ============================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There are 332 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.108     3.271
``u_part0``      1.809     3.159
``u_part1``      1.929     3.280
``u_part2``      1.914     3.264
``u_part3``      1.930     3.280
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  =============================================  =======  ==========  =========  ===============
Clock     Named register                                 Arrival  Top's mean  Registers  Difference (ps)
========  =============================================  =======  ==========  =========  ===============
test_clk  ``u_tx_engine1.remainder[7]$_DFFE_PN0P_/CLK``  3.012    3.014       5215       -2.4
========  =============================================  =======  ==========  =========  ===============

Mode capture, fast corner
-------------------------

=====  ============================================================  ======================================================  =====
Check  Worst path from                                               To                                                      Slack
=====  ============================================================  ======================================================  =====
setup  ``u_part1/g_lane[1].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                        9.359
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``        ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ============================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There are 332 unclocked register/latch pins (spare_00_03_sg13g2_sdfrbpq_1_0/CLK, spare_00_03_sg13g2_sdfrbpq_1_1/CLK, spare_00_04_sg13g2_sdfrbpq_1_0/CLK, spare_00_04_sg13g2_sdfrbpq_1_1/CLK, spare_01_03_sg13g2_sdfrbpq_1_0/CLK, spare_01_03_sg13g2_sdfrbpq_1_1/CLK, spare_01_04_sg13g2_sdfrbpq_1_0/CLK, spare_01_04_sg13g2_sdfrbpq_1_1/CLK, spare_02_03_sg13g2_sdfrbpq_1_0/CLK, spare_02_03_sg13g2_sdfrbpq_1_1/CLK, ...).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.297     1.388
``u_part0``      0.813     1.376
``u_part1``      0.872     1.436
``u_part2``      0.830     1.393
``u_part3``      0.838     1.401
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  =============================================  =======  ==========  =========  ===============
Clock     Named register                                 Arrival  Top's mean  Registers  Difference (ps)
========  =============================================  =======  ==========  =========  ===============
test_clk  ``u_tx_engine1.remainder[7]$_DFFE_PN0P_/CLK``  1.273    1.270       5215       2.6
========  =============================================  =======  ==========  =========  ===============
