Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-24 12:03 UTC. The parasitics are extracted at each corner, the partition's once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   a968f91ddfff
bf_partition  ``build/bf_partition/route/final.def``  29d371b7dce4
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.111      0.000      0.252     0.000     146.14 s
func     fast    2.977      0.000      0.075     0.000     135.88 s
shift    slow    9.704      0.000      0.252     0.000     148.51 s
shift    fast    11.066     0.000      0.076     0.000     163.64 s
capture  slow    6.748      0.000      0.252     0.000     167.19 s
capture  fast    9.958      0.000      0.076     0.000     175.18 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_part0/u_geometry.s1_y[2]$_DFF_PN0_/Q``              ``u_part0/u_geometry.s2_product_y[18]$_DFF_PN0_/D``     0.111
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.252
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  2.929     3.448
``u_part0``      1.647     3.145
``u_part1``      1.681     3.180
``u_part2``      1.653     3.152
``u_part3``      1.602     3.101
===============  ========  ======

Mode func, fast corner
----------------------

=====  ==============================================  ==============================================  =====
Check  Worst path from                                 To                                              Slack
=====  ==============================================  ==============================================  =====
setup  ``adc2_data[12]``                               ``u_sample_input.input_data[204]$_DFF_PN0_/D``  2.977
hold   ``u_axi_slave.s_axi_rdata[27]$_SDFFE_PP0P_/Q``  ``s_axi_rdata[27]``                             0.075
=====  ==============================================  ==============================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.191     1.419
``u_part0``      0.710     1.336
``u_part1``      0.706     1.332
``u_part2``      0.701     1.327
``u_part3``      0.673     1.299
===============  ========  ======

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``rst_n``                                               ``u_tx_engine0.shifted_root[18]$_DFFE_PN0P_/RESET_B``   9.704
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.252
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.389     3.591
``u_part0``      1.999     3.497
``u_part1``      21.959    23.458
``u_part2``      41.921    43.420
``u_part3``      61.937    63.436
===============  ========  ======

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       11.066
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.076
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.365     1.445
``u_part0``      0.844     1.470
``u_part1``      20.814    21.440
``u_part2``      40.802    41.428
``u_part3``      60.805    61.431
===============  ========  ======

Mode capture, slow corner
-------------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_part1/u_elements.g_entry[17].row[15]$_DFF_PN0_/Q``  ``scan_out[9]``                                         6.748
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.252
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.389     3.591
``u_part0``      1.999     3.497
``u_part1``      1.959     3.458
``u_part2``      1.921     3.420
``u_part3``      1.937     3.436
===============  ========  ======

Mode capture, fast corner
-------------------------

=====  ======================================================  ===================================================================  =====
Check  Worst path from                                         To                                                                   Slack
=====  ======================================================  ===================================================================  =====
setup  ``scan_in[13]``                                         ``u_part1/u_control.g_entry[0].g_line[3].tx_row[38]$_DFF_PN0_/SCD``  9.958
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``               0.076
=====  ======================================================  ===================================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.365     1.445
``u_part0``      0.844     1.470
``u_part1``      0.814     1.440
``u_part2``      0.802     1.428
``u_part3``      0.805     1.431
===============  ========  ======
