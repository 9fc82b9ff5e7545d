Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-25 04:40 UTC. The parasitics are extracted from each level's DEF by sign-off's rules at each corner, as the hand-off's are, and the partition's are read once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   db64a6e8cdc1
bf_partition  ``build/bf_partition/route/final.def``  d117cf3ae870
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.070      0.000      0.241     0.000     66.84 s
func     fast    2.959      0.000      0.073     0.000     97.36 s
shift    slow    9.690      0.000      0.241     0.000     85.52 s
shift    fast    11.035     0.000      0.073     0.000     85.64 s
capture  slow    4.582      0.000      0.241     0.000     81.13 s
capture  fast    9.360      0.000      0.073     0.000     83.97 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ======================================================  ========================================================  =====
Check  Worst path from                                         To                                                        Slack
=====  ======================================================  ========================================================  =====
setup  ``scan_in[8]``                                          ``u_part1/u_elements.g_entry[18].row[19]$_DFF_PN0_/SCD``  0.070
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``    0.241
=====  ======================================================  ========================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.134     3.308
``u_part0``      1.819     3.173
``u_part1``      1.822     3.176
``u_part2``      1.874     3.228
``u_part3``      1.877     3.231
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ========================================================  =======  ==========  =========  ===============
Clock     Named register                                            Arrival  Top's mean  Registers  Difference (ps)
========  ========================================================  =======  ==========  =========  ===============
clk       ``u_tx_engine0.source_square[17]$_DFFE_PN0P_/CLK``        3.042    3.042       5121       -0.3
test_clk  ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/CLK``  3.112    3.112       4          -0.0
========  ========================================================  =======  ==========  =========  ===============

Mode func, fast corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``adc3_data[3]``                                        ``u_sample_input.input_data[291]$_DFF_PN0_/D``          2.959
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.316     1.407
``u_part0``      0.802     1.385
``u_part1``      0.810     1.394
``u_part2``      0.801     1.384
``u_part3``      0.799     1.383
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ========================================================  =======  ==========  =========  ===============
Clock     Named register                                            Arrival  Top's mean  Registers  Difference (ps)
========  ========================================================  =======  ==========  =========  ===============
clk       ``u_tx_engine0.source_square[17]$_DFFE_PN0P_/CLK``        1.270    1.275       5121       -4.5
test_clk  ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/CLK``  1.295    1.295       4          -0.0
========  ========================================================  =======  ==========  =========  ===============

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_clock_reset.phase_count[1]$_DFF_PN0_/Q``            ``test_phase[1]``                                       9.690
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.108     3.288
``u_part0``      1.888     3.242
``u_part1``      21.839    23.193
``u_part2``      41.888    43.242
``u_part3``      61.914    63.268
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

=========  ========================================================  =======  ==========  =========  ===============
Clock      Named register                                            Arrival  Top's mean  Registers  Difference (ps)
=========  ========================================================  =======  ==========  =========  ===============
shift_ph0  ``u_tx_engine0.source_square[17]$_DFFE_PN0P_/CLK``        3.016    3.017       5211       -0.8
test_clk   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/CLK``  3.112    3.112       4          -0.0
=========  ========================================================  =======  ==========  =========  ===============

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[1]$_DFF_PN0_/Q``            ``test_phase[1]``                                       11.035
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.326     1.417
``u_part0``      0.843     1.427
``u_part1``      20.833    21.416
``u_part2``      40.826    41.409
``u_part3``      60.831    61.414
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

=========  ========================================================  =======  ==========  =========  ===============
Clock      Named register                                            Arrival  Top's mean  Registers  Difference (ps)
=========  ========================================================  =======  ==========  =========  ===============
shift_ph0  ``u_tx_engine0.source_square[17]$_DFFE_PN0P_/CLK``        1.279    1.284       5211       -4.7
test_clk   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/CLK``  1.295    1.295       4          -0.0
=========  ========================================================  =======  ==========  =========  ===============

Mode capture, slow corner
-------------------------

=====  ============================================================  ======================================================  =====
Check  Worst path from                                               To                                                      Slack
=====  ============================================================  ======================================================  =====
setup  ``u_part1/g_lane[1].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                        4.582
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``        ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ============================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.108     3.288
``u_part0``      1.888     3.242
``u_part1``      1.839     3.193
``u_part2``      1.888     3.242
``u_part3``      1.914     3.268
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ==================================================  =======  ==========  =========  ===============
Clock     Named register                                      Arrival  Top's mean  Registers  Difference (ps)
========  ==================================================  =======  ==========  =========  ===============
test_clk  ``u_tx_engine0.source_square[17]$_DFFE_PN0P_/CLK``  3.016    3.017       5215       -0.9
========  ==================================================  =======  ==========  =========  ===============

Mode capture, fast corner
-------------------------

=====  ============================================================  ======================================================  =====
Check  Worst path from                                               To                                                      Slack
=====  ============================================================  ======================================================  =====
setup  ``u_part1/g_lane[1].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                        9.360
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``        ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ============================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.326     1.417
``u_part0``      0.843     1.427
``u_part1``      0.833     1.416
``u_part2``      0.826     1.409
``u_part3``      0.831     1.414
===============  ========  ======

Port budgets count from the registers that the hand-off's constraints name, against the mean over the top's own registers of each clock:

========  ==================================================  =======  ==========  =========  ===============
Clock     Named register                                      Arrival  Top's mean  Registers  Difference (ps)
========  ==================================================  =======  ==========  =========  ===============
test_clk  ``u_tx_engine0.source_square[17]$_DFFE_PN0P_/CLK``  1.279    1.284       5215       -4.7
========  ==================================================  =======  ==========  =========  ===============
