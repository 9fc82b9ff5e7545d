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
  from 06:00 UTC, from an empty ``build/``, with the density variants: layout
  of both levels with fill by 06:14, the partition's three variants at 06:56
  and 06:57, the top's functional variant at 07:37 and its shift variant at
  08:06. The top's density variant was stopped by the kernel's out-of-memory
  killer at about 07:25, while five sign-off runs shared the machine. Since a
  variant failed, ``make signoff`` ended before the project's own checks,
  which were then run on the same checkout and build from 08:14 (``make
  check-floorplan check-layout equiv flat-timing scan-shift latency reset-x
  bist-fail``).
* ``make release SIGNOFF_PARTITION_JOBS=4 SIGNOFF_TOP_JOBS=6`` on ``508ee89``
  from 06:00 UTC in a second clone, beside the first: partition at 06:50, top
  functional at 07:21, top shift at 07:53.
* Record runs of the two density variants, ``signoff run signoff/LEVEL.toml
  -D variant=density --record`` on ``8c65a85`` from 07:07, each in a clone of
  its own beside the locked limits, with a copy of the first clone's build
  (the partition at 07:56, the top at 07:53). Their rows were committed as
  ``b26c684``.
* Both density variants again on ``b26c684``, from 08:05, each in a clone with
  a copy of the first clone's build, to judge them with their record rows.

Both clean builds gave the record run's layouts byte for byte, partition
``final.def`` d117cf3ae870 and top db64a6e8cdc1. The commits between
``508ee89`` and ``b26c684`` change only documents, run records, the README,
``tools/README.rst`` and ``runs/signoff.csv``.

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

Verdicts of ``make signoff`` and ``make release``
-------------------------------------------------

``make signoff`` (``508ee89``)::

    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL bf_partition-density (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS malatyar_bf-shift: 31 passed; not applicable: frozen, rebuilt, faults

``make release`` (``508ee89``)::

    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS malatyar_bf-shift: 31 passed; not applicable: frozen, rebuilt, faults

The functional and shift variants of both levels passed every check in both
runs, DRC and LVS on the filled GDS included, and the record check found every
main figure within 2% of the rows of ``4f5ed0f``.

The partition's density variant failed its record check, because
``runs/signoff.csv`` had no rows for that variant (``run once with --record,
and commit it``). Its drc check was open on TM2.c alone, as listed, and every
other check passed. The record runs of both density variants gave::

    SIGNOFF OPEN bf_partition-density (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN malatyar_bf-density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, faults, record

with the drc check open on TM2.c at both levels and on AFil.g at the top, and
nothing else failing. The top's density run reads the partition as a black
box whose drc and lvs passed in its functional run.

The project's own checks on the build of ``make signoff`` all passed (08:14
to 08:25): floorplan and layout checks (70 items), equivalence of both routed
netlists, flat timing (setup +0.070 ns, hold +0.073 ns at worst, every mode
and corner), scan shift of every chain of both levels, latency, four-state
reset of both levels in both modes, and memory BIST with stuck cells.

Density variants against their rows
-----------------------------------

Both density variants on ``b26c684``, each in a clone with the empty ``HOME``
beside the locked limits and a copy of the first clone's build, from 08:05
(the partition at 08:31, the top at 08:33)::

    SIGNOFF OPEN bf_partition-density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN malatyar_bf-density (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

Every check passed but drc, whose failures are exactly the rows of
``signoff/pending``: TM2.c at both levels and AFil.g at the top. These runs
used a copied build, not an empty one, and ``make signoff`` was not run again
on that commit.

CI
--

``.ci/run`` on a clean checkout of ``b49fe72`` with an empty ``HOME``, from
08:37 UTC: 25 steps passed and none failed in 18 min 38 s, the layout with
fill taking 784 s and the mutant proofs 70 s.
