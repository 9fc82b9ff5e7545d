Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-23 18:44 UTC. The parasitics are extracted at each corner, the partition's once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

Layouts
-------

============  ======================================  =================
Level         Layout                                  SHA-256, first 12
============  ======================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``   5b47de43ce6c
bf_partition  ``build/bf_partition/route/final.def``  29d371b7dce4
============  ======================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.111      0.000      0.229     0.000     185.45 s
func     fast    3.080      0.000      0.054     0.000     163.56 s
shift    slow    9.693      0.000      0.266     0.000     161.85 s
shift    fast    11.057     0.000      0.082     0.000     152.36 s
capture  slow    6.409      0.000      0.181     0.000     154.61 s
capture  fast    9.929      0.000      0.041     0.000     157.77 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ==========================================  ====================================================  =====
Check  Worst path from                             To                                                    Slack
=====  ==========================================  ====================================================  =====
setup  ``u_part0/u_geometry.s1_y[2]$_DFF_PN0_/Q``  ``u_part0/u_geometry.s2_product_y[18]$_DFF_PN0_/D``   0.111
hold   ``scan_in[34]``                             ``u_line_sequencer.active_dir_y[5]$_DFFE_PN0P_/SCD``  0.229
=====  ==========================================  ====================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.020     3.309
``u_part0``      1.497     2.996
``u_part1``      1.526     3.025
``u_part2``      1.569     3.068
``u_part3``      1.533     3.032
===============  ========  ======

Mode func, fast corner
----------------------

=====  =========================================  ====================================================  =====
Check  Worst path from                            To                                                    Slack
=====  =========================================  ====================================================  =====
setup  ``u_psum_adder.bf_data[4]$_DFFE_PN0P_/Q``  ``bf_data[4]``                                        3.080
hold   ``scan_in[34]``                            ``u_line_sequencer.active_dir_y[5]$_DFFE_PN0P_/SCD``  0.054
=====  =========================================  ====================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.265     1.367
``u_part0``      0.686     1.312
``u_part1``      0.673     1.299
``u_part2``      0.677     1.303
``u_part3``      0.674     1.300
===============  ========  ======

Mode shift, slow corner
-----------------------

=====  ============================================  ============================================  =====
Check  Worst path from                               To                                            Slack
=====  ============================================  ============================================  =====
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``  ``test_phase[0]``                             9.693
hold   ``s_axi_wvalid``                              ``u_axi_slave.s_axi_awready$_SDFFE_PP0P_/D``  0.266
=====  ============================================  ============================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.217     3.431
``u_part0``      1.665     3.164
``u_part1``      21.766    23.265
``u_part2``      41.742    43.242
``u_part3``      61.713    63.212
===============  ========  ======

Mode shift, fast corner
-----------------------

=====  ============================================  ====================================================  ======
Check  Worst path from                               To                                                    Slack
=====  ============================================  ====================================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``  ``test_phase[0]``                                     11.057
hold   ``scan_in[34]``                               ``u_line_sequencer.active_dir_y[5]$_DFFE_PN0P_/SCD``  0.082
=====  ============================================  ====================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.329     1.378
``u_part0``      0.739     1.365
``u_part1``      20.758    21.384
``u_part2``      40.732    41.358
``u_part3``      60.732    61.358
===============  ========  ======

Mode capture, slow corner
-------------------------

=====  ============================================================  ============================================  =====
Check  Worst path from                                               To                                            Slack
=====  ============================================================  ============================================  =====
setup  ``u_part0/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[7]``                               6.409
hold   ``s_axi_wvalid``                                              ``u_axi_slave.s_axi_awready$_SDFFE_PP0P_/D``  0.181
=====  ============================================================  ============================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.217     3.431
``u_part0``      1.665     3.164
``u_part1``      1.766     3.265
``u_part2``      1.742     3.242
``u_part3``      1.713     3.212
===============  ========  ======

Mode capture, fast corner
-------------------------

=====  ============================================================  ====================================================  =====
Check  Worst path from                                               To                                                    Slack
=====  ============================================================  ====================================================  =====
setup  ``u_part0/g_lane[0].u_engine.write_state[14]$_DFFE_PN0P_/Q``  ``scan_out[7]``                                       9.929
hold   ``scan_in[34]``                                               ``u_line_sequencer.active_dir_y[5]$_DFFE_PN0P_/SCD``  0.041
=====  ============================================================  ====================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.329     1.378
``u_part0``      0.739     1.365
``u_part1``      0.758     1.384
``u_part2``      0.732     1.358
``u_part3``      0.732     1.358
===============  ========  ======
