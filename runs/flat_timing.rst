Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build NETLIST_STAGE=route/final`` on 2026-12-24 16:40 UTC. The parasitics are extracted from each level's DEF by sign-off's rules at each corner, as the hand-off's are, and the partition's are read once for each instance. Clocks are propagated, so each partition's registers see the clock through the top's clock multiplexer. Times are in ns.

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
func     slow    0.165      0.000      0.251     0.000     131.67 s
func     fast    2.937      0.000      0.076     0.000     133.15 s
shift    slow    9.522      0.000      0.251     0.000     131.51 s
shift    fast    11.037     0.000      0.076     0.000     152.41 s
capture  slow    6.628      0.000      0.251     0.000     173.97 s
capture  fast    9.612      0.000      0.076     0.000     169.42 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ====================================================================  ====================================================================  =====
Check  Worst path from                                                       To                                                                    Slack
=====  ====================================================================  ====================================================================  =====
setup  ``u_part2/g_lane[1].u_engine.u_search.rest_pipe[1][19]$_DFF_PN0_/Q``  ``u_part2/g_lane[1].u_engine.u_search.rest_pipe[2][16]$_DFF_PN0_/D``  0.165
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``                ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``                0.251
=====  ====================================================================  ====================================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  2.924     3.465
``u_part0``      1.723     3.298
``u_part1``      1.737     3.312
``u_part2``      1.698     3.274
``u_part3``      1.646     3.222
===============  ========  ======

Mode func, fast corner
----------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``adc2_data[12]``                                       ``u_sample_input.input_data[204]$_DFF_PN0_/D``          2.937
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.076
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.257     1.451
``u_part0``      0.806     1.502
``u_part1``      0.776     1.472
``u_part2``      0.759     1.454
``u_part3``      0.731     1.426
===============  ========  ======

Mode shift, slow corner
-----------------------

=====  ======================================================  ==============================================================  =====
Check  Worst path from                                         To                                                              Slack
=====  ======================================================  ==============================================================  =====
setup  ``rst_n``                                               ``u_part0/g_lane[2].u_queue.store[14][4]$_DFFE_PN0P_/RESET_B``  9.522
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``          0.251
=====  ======================================================  ==============================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.387     3.606
``u_part0``      2.079     3.654
``u_part1``      22.019    23.594
``u_part2``      41.967    43.543
``u_part3``      61.984    63.560
===============  ========  ======

Mode shift, fast corner
-----------------------

=====  ======================================================  ======================================================  ======
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``            ``test_phase[0]``                                       11.037
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.076
=====  ======================================================  ======================================================  ======

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.428     1.534
``u_part0``      0.937     1.632
``u_part1``      20.882    21.578
``u_part2``      40.855    41.550
``u_part3``      60.860    61.556
===============  ========  ======

Mode capture, slow corner
-------------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``u_part1/u_elements.g_entry[17].row[15]$_DFF_PN0_/Q``  ``scan_out[9]``                                         6.628
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.251
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  3.387     3.606
``u_part0``      2.079     3.654
``u_part1``      2.019     3.594
``u_part2``      1.967     3.543
``u_part3``      1.984     3.560
===============  ========  ======

Mode capture, fast corner
-------------------------

=====  ======================================================  ======================================================  =====
Check  Worst path from                                         To                                                      Slack
=====  ======================================================  ======================================================  =====
setup  ``scan_in[12]``                                         ``u_part1/u_control.tx_q[28]$_DFF_PN0_/SCD``            9.612
hold   ``u_clock_reset.u_test_reset_sync.stage1$_DFF_PN0_/Q``  ``u_clock_reset.u_test_reset_sync.stage2$_DFF_PN0_/D``  0.076
=====  ======================================================  ======================================================  =====

The constraint check (check_setup) finds nothing.

Clock arrival at the registers:

===============  ========  ======
Registers        Earliest  Latest
===============  ========  ======
``malatyar_bf``  1.428     1.534
``u_part0``      0.937     1.632
``u_part1``      0.882     1.578
``u_part2``      0.855     1.550
``u_part3``      0.860     1.556
===============  ========  ======
