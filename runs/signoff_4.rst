Sign-off and release runs of release 1.1
========================================

Three runs, each from a clean clone with its own empty ``build/`` and an empty
``HOME``, on 2026-12-24. Each built both levels; the layouts came out equal to
the working build (top ``final.def`` a968f91ddfff, layout c9; partition
29d371b7dce4).

* Record run: ``make signoff SIGNOFF_ARGS=--record`` on ``de9b90f`` from
  15:33 UTC. The partition's two variants ran side by side with ``-j 7`` (done
  at 16:09), then the top's functional variant (16:35) and shift variant
  (17:01) with ``-j 12``, and then the project's own checks, which all passed.
  It wrote the top's rows of the run record from layout c9, with the
  partitions' power in the top's figure. Its clone lay where the locked
  limits could not be found, so its lock check was not applicable, and a
  record run compares nothing, so its record check was not applicable either.
  These rows were committed as ``c3c804f``.
* ``make signoff`` on ``c3c804f`` from 17:13 UTC, with the same job counts:
  partition at 17:59, top functional at 18:31, top shift at 19:00, then
  the project's own checks.
* ``make release SIGNOFF_PARTITION_JOBS=4 SIGNOFF_TOP_JOBS=8`` on ``c3c804f``
  from 17:13 UTC in a second clone, beside the first: partition at 17:59, top
  functional at 18:17, top shift at 18:36.

Verdicts
--------

Record run (``de9b90f``)::

    SIGNOFF PASS bf_partition-shift: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bf_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malatyar_bf: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    SIGNOFF PASS malatyar_bf-shift: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

``make signoff`` (``c3c804f``)::

    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS malatyar_bf-shift: 31 passed; not applicable: frozen, rebuilt, faults

``make release`` (``c3c804f``)::

    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS malatyar_bf-shift: 31 passed; not applicable: frozen, rebuilt, faults

Every check that sign-off runs passed in every run, at both levels and in both
variants; ``signoff/pending`` is empty, so nothing was left open. DRC and LVS
of the new top GDS, antennas, the power grid and drop with the channels, and
the electrical check with the test modes' port buffers all passed on layout
c9. The highest capacitance in the shift and capture modes is that of
``max_length6005/X``, 267.1 fF at the slow corner against 300 fF, and no port
meets logic without a buffer between. Sign-off's DRC notes that density was not checked: the kit's density rules
are not part of its configuration (see Open below).

Figures
-------

From the reports of ``make signoff``; ``make release`` gave the same figures.
Drop is static, with the chip's ten feed points a rail as sources.

==================================  ================  ================
Figure                              ``bf_partition``  ``malatyar_bf``
==================================  ================  ================
Synthesized cells                   28,089            23,396
Cell area (um2)                     749,632           562,221
Wire length (um)                    2,798,771         2,869,033
Setup slack, every mode (ns)        +0.079            +0.201
Hold slack, every mode (ns)         +0.050            +0.076
Clock skew / port skew (ns)         0.270 / 0.158     0.208 / 0.094
Power, workload (mW)                72.36             343.44
Drop, workload, VDD / VSS           0.552% / 0.336%   0.320% / 0.575%
Power, shift (mW)                   15.97             73.06
Drop, shift, VDD / VSS              0.072% / 0.042%   0.078% / 0.102%
Coverage, lines / branches          100% / 100%       99.6% / 99.2%
Mutants caught, all / control       28/30, 19/20      26/30, 18/20
DRC, LVS, antennas                  clean             clean
==================================  ================  ================

The partition's shift variant caught 29 of 30 mutants. The top's power counts
each partition with its own run's power (72.36 mW in the workload, 15.97 mW in
shift). The drops of the two levels add: 0.911% on the worst rail in the
workload and 0.150% in shift, against the shares of 0.6% and 1.0% (1.6% in
all, 2% at 1.25 times).

Against release 1.0 the partition lost 71 ps of setup and 36 ps of hold to the
kit's libraries, on the same layout, and the top's figures are those of layout
c9: cell area +5,908 um2, wire length +6.0%, setup +0.201 ns against +0.435
ns, hold +0.076 ns against +0.073 ns.

The top's worst setup path, at the slow corner in the functional mode, runs
from ``scan_in[13]`` to ``u_part1/scan_in[5]`` (+0.201 ns). Its worst hold
path, at the fast corner, runs between the stages of the test reset
synchronizer (+0.076 ns).

Own checks
----------

``make signoff`` then ran the project's own checks on the same build:

All passed:

=======================  ===================================================================
Target                   Result
=======================  ===================================================================
``check-floorplan``      both levels 0 failed; top rows 63.0% of 780,829 um2 against 64%
                         within 3 points; plain channels 30 um; chains 903 to 904 and 1,302
                         to 1,303 flops
``check-layout``         58 passed, 0 pending, 0 failed, 0 inputs unread
``equiv``                both routed netlists proved equal to the RTL
``flat-timing``          setup +0.165 ns, hold +0.076 ns at worst over every mode and corner,
                         on sign-off's extraction (flat timing record)
``scan-shift``           partition 1,052 bits, top 30,266 bits through all 36 chains, 0
                         mismatches; 31,810 output changes on the own phase, 0 on another;
                         capture edge equal to a functional edge in 33,731 flops, 384
                         unknown in both, 0 differ
``latency``              west 4 cycles (5 after a write wait), east 4, every partition instance
``reset-x``              0 unknown outputs at both levels, functional and test mode
``bist-fail``            clean, bank and delay-state runs as expected (``BIST_RESULT``
                         00000000, 00020000, 00002000)
=======================  ===================================================================

Open
----

* Density. The GDS of either level carries no fill, and the kit's density
  rules are not in sign-off's configuration. One run of sign-off's DRC on the
  partition with them added (a configuration of its own that includes the
  partition's and sets ``[decks] density = true``, ``--only drc -j 2``, on the
  working build, stopped once the density deck had ended) reported
  Metal1 33.84%, Metal2 19.72%, Metal3 25.37%, Metal4 22.48%, Metal5 16.72%
  against a minimum of 35%; TopMetal2 0% against 25%; Activ 35.75%, GatPoly
  17.91% and TopMetal1 60.00% within their limits; and 23 windows of 800 x
  800 um under 25% on Metal2 (8), Metal3 (2), Metal4 (5) and Metal5 (8). The
  top's density was not run.
* The flow's extraction, whose cut resistance is a tenth of the technology
  LEF's, makes the flow's timing of the top (+0.320 ns) and the partition's
  flow models, which sign-off reads at the top, differ from sign-off's
  extraction (record "Hand-off views of layout c9, and the partition's models
  against flat timing"). Flat timing on sign-off's extraction passes.
