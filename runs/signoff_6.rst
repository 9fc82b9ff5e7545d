Sign-off and release runs of release 1.3
========================================

Runs on layouts d2 (partition ``final.def`` d117cf3ae870, top db64a6e8cdc1),
each in a clone with an empty ``HOME``, beside the folder that holds the
locked limits, so that every run judged the lock.

* Record run: ``make -k -j 2 signoff-malatyar_bf SIGNOFF_ARGS=--record
  SIGNOFF_PARTITION_JOBS=6 SIGNOFF_TOP_JOBS=10`` on ``e4725b7`` from 03:55 UTC
  on 2026-12-25. Its ``build/`` held a copy of the working build's two levels
  and hand-off views, which the same commit's ``make layout`` found up to date.
  The partition's variants ended at 04:23 and 04:25, the top's functional
  variant at 04:54 and its shift variant at 05:21. The GDS of that commit had
  no fill, and the project's own checks were not part of the run. Its rows
  were committed as ``4f5ed0f``; only the top's changed.
* ``make signoff SIGNOFF_PARTITION_JOBS=5 SIGNOFF_TOP_JOBS=8`` on ``508ee89``
  from 06:00 UTC, from an empty ``build/``, with the density variants.
* ``make release SIGNOFF_PARTITION_JOBS=4 SIGNOFF_TOP_JOBS=6`` on ``508ee89``
  from 06:00 UTC in a second clone, beside the first.

The commits between the record run and ``508ee89`` change the flow only in
the GDS stage (metal fill), add the density variants, the mutant proofs and
CI steps, and fix flat timing's parasitics. None changes the routed layouts,
the constraints or a file that the record figures come from.

Record run verdicts
-------------------

::

    SIGNOFF PASS bf_partition-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malatyar_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS malatyar_bf-shift: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures of the record run
-------------------------

=================================  ================  ================
Figure                             Partition         Top
=================================  ================  ================
Setup, worst, slow corner (ns)     +0.040            +0.070
Hold, worst (ns)                   +0.077            +0.073
Power, workload (mW)               71.85             342.36
Power, shift (mW)                  15.86             72.76
Drop, workload, VDD / VSS          0.310% / 0.355%   0.347% / 0.563%
Drop, shift, VDD / VSS             0.044% / 0.036%   0.081% / 0.105%
Mutants caught                     30 of 30          26 of 30
Control mutants caught             19 of 20          18 of 20
=================================  ================  ================

The top's power includes its four partitions. The partition's mutant check
caught 30 of 30 in its functional variant and 29 of 30 in its shift variant,
where survivor 20, whose logic equals the original's, was not settled by
sign-off's proof, as in some runs before.
