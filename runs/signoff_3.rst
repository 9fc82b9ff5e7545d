Sign-off and release runs of release 1.0
========================================

Both runs started from a clean clone of commit ``202bb6e``, each with its own
empty ``build/`` and an empty ``HOME``, on 2026-12-24:

* ``make signoff`` from 04:09 UTC, which built both levels (layouts equal to
  the working build: top ``final.def`` fd1d826c469e, partition 29d371b7dce4),
  ran the partition's two variants side by side with ``-j 7`` each (done at
  04:48), the top's functional variant (05:21) and shift variant (05:56) with
  ``-j 12``, and then the project's own checks.
* ``make release SIGNOFF_PARTITION_JOBS=4 SIGNOFF_TOP_JOBS=8`` from 04:55 UTC
  in a second clone, beside the first, which runs the same four runs with
  ``--release``. It stopped after the top's functional run failed (05:50), as
  its recipe then made the shift run wait on that one's success, so the top's
  shift run was started by hand in the same clone with the recipe's own
  command, ``signoff run signoff/malatyar_bf.toml -D variant=shift --release
  -j 12`` (06:26 to 06:48). The recipe now runs both of the top's variants to
  their verdicts.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN malatyar_bf (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN malatyar_bf-shift (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

``make release``::

    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL malatyar_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL malatyar_bf-shift (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

At the release bars the pending list no longer stands, so the top's mutant
score, which ``make signoff`` leaves open as a ``tool:`` row, fails there::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    pass control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The top's utilization miss is the project's own floorplan check and is not
judged by the command. Both are listed as open in the README.

Figures
-------

From the reports of ``make signoff``. Drop is static, with the chip's ten feed
points a rail as sources.

==================================  ================  ================
Figure                              ``bf_partition``  ``malatyar_bf``
==================================  ================  ================
Synthesized cells                   28,089            23,396
Cell area (um2)                     749,632           556,313
Setup slack, every mode (ns)        +0.150            +0.435
Hold slack, every mode (ns)         +0.086            +0.073
Clock skew / port skew (ns)         0.270 / 0.158     0.222 / 0.128
Power, workload (mW)                71.61             340.11
Drop, workload, VDD / VSS           0.549% / 0.334%   0.284% / 0.559%
Power, shift (mW)                   15.85             72.34
Drop, shift, VDD / VSS              0.071% / 0.042%   0.052% / 0.103%
Coverage, lines / branches          100% / 100%       99.6% / 99.2%
Mutants caught, all / control       28/30, 19/20      25/30, 18/20
DRC, LVS                            clean             clean
==================================  ================  ================

The top's power counts each partition with its own run's power (71.61 mW in
the workload, 15.85 mW in shift). The drops of the two levels add: 0.893% on
the worst rail in the workload and 0.145% in shift, against the shares of
0.6% and 1.0% (1.6% in all, 2% at 1.25 times).

Own checks
----------

``make signoff`` then ran the project's own checks on the same build, all of
which passed but the top's utilization, which is on the pending list:

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
``check-floorplan``      partition 0 failed; top 0 failed, 1 open: utilization 53.3% of the
                         rows outside the partitions against 64%; plain channels 30 um; chains
                         903 to 904 and 1,302 to 1,303 flops
``check-layout``         58 passed, 0 pending, 0 failed, 0 inputs unread
``equiv``                both routed netlists proved equal to the RTL
``flat-timing``          setup +0.111 ns, hold +0.073 ns at worst over every mode and corner
                         (flat timing record)
``scan-shift``           partition 1,052 bits, top 30,266 bits through all 36 chains, 0
                         mismatches; 31,761 output changes on the own phase, 0 on another;
                         capture edge equal to a functional edge in 33,731 flops, 384 unknown in
                         both, 0 differ
``latency``              west 4 cycles (5 after a write wait), east 4, every partition instance
``reset-x``              0 unknown outputs at both levels, functional and test mode
``bist-fail``            clean, bank and delay-state runs as expected (``BIST_RESULT``
                         00000000, 00020000, 00002000)
=======================  ===================================================================

Not run
-------

``make handoff`` is not part of ``make signoff``. It was run on the working
build, whose layouts are equal to these (hand-off record 2). The floorplan
check's utilization item fails as listed on the pending list.
