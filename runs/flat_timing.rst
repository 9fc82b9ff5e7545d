Flat timing
===========

Static timing of ``malatyar_bf`` with every ``bf_partition`` instance read as its netlist, one OpenSTA session for each mode and corner, from ``make flat-timing BUILD=build/eqflat/flow NETLIST_STAGE=place/placed`` on 2026-12-23 12:51 UTC. The parasitics are the placement's wire estimate of each level, not an extraction. Clocks are ideal, since the clock trees are not built yet. Times are in ns.

Layouts
-------

============  ===================================================  =================
Level         Layout                                               SHA-256, first 12
============  ===================================================  =================
malatyar_bf   ``build/eqflat/flow/malatyar_bf/place/placed.def``   5f13cf280cee
bf_partition  ``build/eqflat/flow/bf_partition/place/placed.def``  ba2eac282341
============  ===================================================  =================

Summary
-------

=======  ======  =========  =========  ========  ========  ========
Mode     Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Run time
=======  ======  =========  =========  ========  ========  ========
func     slow    0.426      0.000      -0.452    -113.460  39.68 s
func     fast    2.965      0.000      -0.190    -47.907   34.67 s
shift    slow    10.163     0.000      -0.452    -113.491  31.89 s
shift    fast    11.070     0.000      -0.190    -47.896   33.95 s
capture  slow    10.163     0.000      -0.452    -113.460  37.82 s
capture  fast    11.070     0.000      -0.190    -47.907   38.19 s
=======  ======  =========  =========  ========  ========  ========

Mode func, slow corner
----------------------

=====  ==================================================  =================================================  ======
Check  Worst path from                                     To                                                 Slack
=====  ==================================================  =================================================  ======
setup  ``u_part0/g_bank[4].u_bank.u_macro/A_DOUT[39]``     ``u_part0/g_bank[4].u_bank.dout[39]$_DFF_PN0_/D``  0.426
hold   ``u_part0/u_writer.wait_odd_data[14]$_DFF_PN0_/Q``  ``u_part0/g_bank[2].u_bank.u_macro/A_DIN[14]``     -0.452
=====  ==================================================  =================================================  ======

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Mode func, fast corner
----------------------

=====  ==================================================  ==============================================  ======
Check  Worst path from                                     To                                              Slack
=====  ==================================================  ==============================================  ======
setup  ``u_psum_adder.bf_data[26]$_DFFE_PN0P_/Q``          ``bf_data[26]``                                 2.965
hold   ``u_part0/u_writer.wait_odd_data[14]$_DFF_PN0_/Q``  ``u_part0/g_bank[2].u_bank.u_macro/A_DIN[14]``  -0.190
=====  ==================================================  ==============================================  ======

The constraint check (check_setup) reports the following.

* There is 1 output port missing set_output_delay (axi_aclk).
* There is 1 unconstrained endpoint (axi_aclk).

Mode shift, slow corner
-----------------------

=====  ==================================================  ==============================================  ======
Check  Worst path from                                     To                                              Slack
=====  ==================================================  ==============================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``        ``test_phase[0]``                               10.163
hold   ``u_part1/u_writer.wait_odd_data[14]$_DFF_PN0_/Q``  ``u_part1/g_bank[2].u_bank.u_macro/A_DIN[14]``  -0.452
=====  ==================================================  ==============================================  ======

The constraint check (check_setup) finds nothing.

Mode shift, fast corner
-----------------------

=====  ==================================================  ==============================================  ======
Check  Worst path from                                     To                                              Slack
=====  ==================================================  ==============================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``        ``test_phase[0]``                               11.070
hold   ``u_part3/u_writer.wait_odd_data[14]$_DFF_PN0_/Q``  ``u_part3/g_bank[2].u_bank.u_macro/A_DIN[14]``  -0.190
=====  ==================================================  ==============================================  ======

The constraint check (check_setup) finds nothing.

Mode capture, slow corner
-------------------------

=====  ==================================================  ==============================================  ======
Check  Worst path from                                     To                                              Slack
=====  ==================================================  ==============================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``        ``test_phase[0]``                               10.163
hold   ``u_part0/u_writer.wait_odd_data[14]$_DFF_PN0_/Q``  ``u_part0/g_bank[2].u_bank.u_macro/A_DIN[14]``  -0.452
=====  ==================================================  ==============================================  ======

The constraint check (check_setup) finds nothing.

Mode capture, fast corner
-------------------------

=====  ==================================================  ==============================================  ======
Check  Worst path from                                     To                                              Slack
=====  ==================================================  ==============================================  ======
setup  ``u_clock_reset.phase_count[0]$_DFF_PN0_/Q``        ``test_phase[0]``                               11.070
hold   ``u_part0/u_writer.wait_odd_data[14]$_DFF_PN0_/Q``  ``u_part0/g_bank[2].u_bank.u_macro/A_DIN[14]``  -0.190
=====  ==================================================  ==============================================  ======

The constraint check (check_setup) finds nothing.
