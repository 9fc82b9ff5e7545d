Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-24 06:12 UTC. The parasitics are extracted at each corner, the partition's once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   fd1d826c469e
bf_partition  ``build/bf_partition/route/final.def``  29d371b7dce4
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.111      0.000      0.242     0.000     119.00 s
func     fast    3.010      0.000      0.073     0.000     131.95 s
shift    slow    9.902      0.000      0.242     0.000     142.74 s
shift    fast    11.110     0.000      0.073     0.000     155.06 s
capture  slow    5.832      0.000      0.242     0.000     153.90 s
capture  fast    9.780      0.000      0.073     0.000     152.69 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_part0/u_geometry.s1_y[2]$_DFF_PN0_/Q``              ``u_part0/u_geometry.s2_product_y[18]$_DFF_PN0_/D``     0.111
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.242
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  2.913     3.378
``u_part0``      1.629     3.128
``u_part1``      1.598     3.097
``u_part2``      1.594     3.093
``u_part3``      1.596     3.095
===============  ========  ======

Mode func, fast corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``adc3_data[84]``                                       ``u_sample_input.input_data[372]$_DFF_PN0_/D``          3.010
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.189     1.399
``u_part0``      0.700     1.326
``u_part1``      0.678     1.304
``u_part2``      0.678     1.304
``u_part3``      0.667     1.293
===============  ========  ======

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       9.902
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.242
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.324     3.649
``u_part0``      1.897     3.396
``u_part1``      21.812    23.311
``u_part2``      41.840    43.339
``u_part3``      61.836    63.335
===============  ========  ======

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       11.110
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.353     1.444
``u_part0``      0.809     1.435
``u_part1``      20.767    21.393
``u_part2``      40.781    41.407
``u_part3``      60.766    61.392
===============  ========  ======

Mode capture, slow corner
-------------------------

=====  ============================================================  ======================================================  =====
Check  Worst path from                                               To                                                      Slack
=====  ============================================================  ======================================================  =====
setup  ``u_part1/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                        5.832
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``        ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.242
=====  ============================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.324     3.649
``u_part0``      1.897     3.396
``u_part1``      1.812     3.311
``u_part2``      1.840     3.339
``u_part3``      1.836     3.335
===============  ========  ======

Mode capture, fast corner
-------------------------

=====  ============================================================  ======================================================  =====
Check  Worst path from                                               To                                                      Slack
=====  ============================================================  ======================================================  =====
setup  ``u_part1/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                        9.780
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``        ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ============================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.353     1.444
``u_part0``      0.809     1.435
``u_part1``      0.767     1.393
``u_part2``      0.781     1.407
``u_part3``      0.766     1.392
===============  ========  ======
