Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-23 17:05 UTC. The parasitics are extracted at each corner, the partition's once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   81dded0054cd
bf_partition  ``build/bf_partition/route/final.def``  29d371b7dce4
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.111      0.000      0.239     0.000     131.44 s
func     fast    2.911      0.000      0.044     0.000     127.24 s
shift    slow    9.659      0.000      0.241     0.000     130.65 s
shift    fast    11.045     0.000      0.073     0.000     145.23 s
capture  slow    6.112      0.000      0.212     0.000     133.59 s
capture  fast    9.875      0.000      0.032     0.000     118.19 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ==========================================  ===================================================  =====
Check  Worst path from                             To                                                   Slack
=====  ==========================================  ===================================================  =====
setup  ``u_part1/u_geometry.s1_y[2]$_DFF_PN0_/Q``  ``u_part1/u_geometry.s2_product_y[18]$_DFF_PN0_/D``  0.111
hold   ``scan_in[35]``                             ``u_line_sequencer.cmd_group[16]$_DFFE_PN0P_/SCD``   0.239
=====  ==========================================  ===================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.150     3.308
``u_part0``      1.550     3.049
``u_part1``      1.581     3.080
``u_part2``      1.609     3.108
``u_part3``      1.545     3.044
===============  ========  ======

Mode func, fast corner
----------------------

=====  ==========================================  =====================================================  =====
Check  Worst path from                             To                                                     Slack
=====  ==========================================  =====================================================  =====
setup  ``u_psum_adder.bf_data[18]$_DFFE_PN0P_/Q``  ``bf_data[18]``                                        2.911
hold   ``scan_in[33]``                             ``u_line_sequencer.active_dir_y[57]$_DFFE_PN0P_/SCD``  0.044
=====  ==========================================  =====================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.248     1.369
``u_part0``      0.679     1.305
``u_part1``      0.670     1.296
``u_part2``      0.677     1.303
``u_part3``      0.655     1.281
===============  ========  ======

Mode shift, slow corner
-----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       9.659
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.241
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.308     3.489
``u_part0``      1.778     3.277
``u_part1``      21.759    23.258
``u_part2``      41.796    43.295
``u_part3``      61.730    63.229
===============  ========  ======

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       11.045
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.073
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.330     1.427
``u_part0``      0.776     1.402
``u_part1``      20.750    21.376
``u_part2``      40.760    41.386
``u_part3``      60.736    61.362
===============  ========  ======

Mode capture, slow corner
-------------------------

=====  ============================================================  ==================================================  =====
Check  Worst path from                                               To                                                  Slack
=====  ============================================================  ==================================================  =====
setup  ``u_part1/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                    6.112
hold   ``scan_in[35]``                                               ``u_line_sequencer.cmd_group[16]$_DFFE_PN0P_/SCD``  0.212
=====  ============================================================  ==================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.308     3.489
``u_part0``      1.778     3.277
``u_part1``      1.759     3.258
``u_part2``      1.796     3.295
``u_part3``      1.730     3.229
===============  ========  ======

Mode capture, fast corner
-------------------------

=====  ============================================================  ===============================================  =====
Check  Worst path from                                               To                                               Slack
=====  ============================================================  ===============================================  =====
setup  ``u_part1/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[15]``                                 9.875
hold   ``s_axi_wdata[11]``                                           ``u_axi_slave.request_data[11]$_SDFFE_PP0P_/D``  0.032
=====  ============================================================  ===============================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.330     1.427
``u_part0``      0.776     1.402
``u_part1``      0.750     1.376
``u_part2``      0.760     1.386
``u_part3``      0.736     1.362
===============  ========  ======
