First placement at full size
============================

Both levels were synthesized, floorplanned, swapped to scan flops, given their
power grids and placed with repair at the slow corner by ``make flow`` at
``LANES`` = 3, in 40 s of wall time on six threads.

=============  ===============  =============  =========  ==========  ==================================
Level          Outline (um)     Logic util.    WNS (ns)   TNS (ns)    Worst path
=============  ===============  =============  =========  ==========  ==================================
bf_partition   1700 x 940       62.0% / 68.4%  +0.421     0.000       ``rst_n`` recovery into the queues
malatyar_bf    3560 x 2130      63.1% / 70.2%  +0.984     0.000       reset synchronizer fan-out
=============  ===============  =============  =========  ==========  ==================================

Utilization is given at the synthesized area with scan flops and after repair.
The worst register path in the partition is the pair-geometry multiply
(``u_geometry.s1_x`` to ``s2_product_x``, 6.12 ns arrival against 7.25 ns
required with the SRAM lead in the clock) and the bank write strobe into the
sample banks' ``A_MEN``. The crossbar's grant-and-retry loop is not among the
worst paths at placement: its served flags feed the banks' enables in under
2.6 ns before wiring. The placement meets the stage's target of a worst slack
of at least -0.33 ns at both levels, so no RTL change was needed for timing.

Not judged here: hold (ideal clocks), the SRAM hold that sets the clock lead,
and wire parasitics. These come with the clock tree and routing.

The early static IR analysis from the taps, with a uniform activity of 0.1,
gave 0.36% in the partition (limit 0.6%) and 0.94% at the top (limit 1.0%);
the reports are ``runs/bf_partition_ir.rpt`` and ``runs/malatyar_bf_ir.rpt``.
