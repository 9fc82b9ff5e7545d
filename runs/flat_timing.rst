Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-24 00:24 UTC. The parasitics are extracted at each corner, the partition's once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   786cd146c0a1
bf_partition  ``build/bf_partition/route/final.def``  29d371b7dce4
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.111      0.000      0.234     0.000     119.25 s
func     fast    2.973      0.000      0.005     0.000     129.63 s
shift    slow    8.349      0.000      0.262     0.000     147.02 s
shift    fast    11.306     0.000      0.079     0.000     157.42 s
capture  slow    6.263      0.000      0.258     0.000     165.64 s
capture  fast    9.909      0.000      0.018     0.000     172.28 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ==========================================  ===================================================  =====
Check  Worst path from                             To                                                   Slack
=====  ==========================================  ===================================================  =====
setup  ``u_part2/u_geometry.s1_y[2]$_DFF_PN0_/Q``  ``u_part2/u_geometry.s2_product_y[18]$_DFF_PN0_/D``  0.111
hold   ``adc3_data[21]``                           ``u_sample_input.input_data[309]$_DFF_PN0_/D``       0.234
=====  ==========================================  ===================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.047     3.316
``u_part0``      1.634     3.133
``u_part1``      1.647     3.146
``u_part2``      1.631     3.131
``u_part3``      1.591     3.090
===============  ========  ======

Mode func, fast corner
----------------------

=====  ==========================================  ==============================================  =====
Check  Worst path from                             To                                              Slack
=====  ==========================================  ==============================================  =====
setup  ``u_psum_adder.bf_data[12]$_DFFE_PN0P_/Q``  ``bf_data[12]``                                 2.973
hold   ``adc3_data[93]``                           ``u_sample_input.input_data[381]$_DFF_PN0_/D``  0.005
=====  ==========================================  ==============================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.267     1.371
``u_part0``      0.714     1.340
``u_part1``      0.710     1.336
``u_part2``      0.706     1.332
``u_part3``      0.682     1.308
===============  ========  ======

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``rst_n``                                               ``u_register_file.cfg_valid[0]$_SDFF_PP0_/D``           8.349
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.262
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.223     3.444
``u_part0``      1.937     3.436
``u_part1``      21.896    23.395
``u_part2``      41.819    43.318
``u_part3``      61.773    63.273
===============  ========  ======

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[1]$_DFF_PN0_/Q``            ``test_phase[1]``                                       11.306
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.079
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.317     1.414
``u_part0``      0.819     1.445
``u_part1``      20.796    21.422
``u_part2``      40.767    41.393
``u_part3``      60.740    61.366
===============  ========  ======

Mode capture, slow corner
-------------------------

=====  ============================================================  ==============================================  =====
Check  Worst path from                                               To                                              Slack
=====  ============================================================  ==============================================  =====
setup  ``u_part1/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                6.263
hold   ``adc3_data[21]``                                             ``u_sample_input.input_data[309]$_DFF_PN0_/D``  0.258
=====  ============================================================  ==============================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.223     3.444
``u_part0``      1.937     3.436
``u_part1``      1.895     3.395
``u_part2``      1.819     3.318
``u_part3``      1.773     3.273
===============  ========  ======

Mode capture, fast corner
-------------------------

=====  ============================================================  ==============================================  =====
Check  Worst path from                                               To                                              Slack
=====  ============================================================  ==============================================  =====
setup  ``u_part1/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                9.909
hold   ``adc3_data[93]``                                             ``u_sample_input.input_data[381]$_DFF_PN0_/D``  0.018
=====  ============================================================  ==============================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.317     1.414
``u_part0``      0.819     1.445
``u_part1``      0.796     1.422
``u_part2``      0.767     1.393
``u_part3``      0.740     1.366
===============  ========  ======
