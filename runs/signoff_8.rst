Sign-off and release runs of release 1.5
========================================

Runs on layouts d4 (partition ``final.def`` a32a3c5487bc, top 8aa0aeb52050),
each in a clone beside the folder that holds the locked limits, so that every
run judged the lock.

* Record rows, in the working build on 2026-12-26: whole runs of the
  partition's functional and shift variants (``signoff run ... --record``,
  both SIGNOFF PASS, 33 min each), then the figure checks of the other
  variants with ``--record --only`` (bench, size, placement, routing, power,
  slack, exceptions, levels and constrained), the top's after the partition's
  whole runs so that its power holds the partitions'. The rows were committed
  as ``ae2f11b``.
* ``make signoff`` on ``61de0cd`` in a clone with an empty ``HOME``, from
  02:08 UTC. Its ``build/`` started empty at 01:51, when ``make layout`` ran
  in that clone on ``ae2f11b``; the commits between add bench cases and change
  documents and run records, and ``make signoff`` found the layout up to date
  but for the top's fill, which the stop of the first start had cut short.
  The partition's functional variant took 38 min; its shift and density
  variants waited 53 and 77 min for memory beside the release runs, and the
  last run, the top's shift variant, ended at 04:20.
* ``make release`` on ``61de0cd`` in a second clone, built the same way beside
  the first, from 02:08 UTC: 25 to 26 min a run, every run at once.

Both clean builds gave the working build's routed layouts byte for byte, and
GDS that differ from it only in their header dates. No run's peak memory went
over 13.0 GiB.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN bf_partition-density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL malatyar_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL malatyar_bf-shift (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL malatyar_bf-density (not signed off): 29 passed; failed: mutants; open: drc; not applicable: frozen, rebuilt, faults

``make release``::

    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL malatyar_bf (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL malatyar_bf-shift (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The partition is signed off. The top passes every check but ``mutants``, in
every variant and at the release bars: sign-off's draw on the repaired RTL
caught 24 of 30 (80%, bar 85%)::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
    pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors and their status are in the run record "Mutants of release 1.5".
``signoff/pending`` lists the item with a reason that starts with ``tool:``
from ``3cb833a`` on, after these runs, so they read FAIL. The CI run of
``3cb833a`` gave its function checks (lock, design, bench, coverage and
mutants of the top) the verdict PARTIAL with the item open. The density
variants' drc fails on TM2.c alone, which is listed.

Figures
-------

================================  ================  ================
Figure                            Partition         Top
================================  ================  ================
Setup, worst, slow corner (ns)    +0.121            +0.082
Hold, worst, every corner (ns)    +0.059            +0.072
Power, workload (mW)              74.00             351.89
Power, shift (mW)                 16.36             74.91
Drop, workload, VDD / VSS         0.339% / 0.301%   0.407% / 0.592%
Drop, shift, VDD / VSS            0.041% / 0.035%   0.063% / 0.121%
Cells at synthesis                29,644            23,356
Cell area (um2)                   780,650           592,090
Wire length (um)                  2,925,800         2,935,000
Line / branch coverage            100% / 100%       99.8% / 99.6%
Mutants, all / control            29 / 30, 19 / 20  24 / 30, 18 / 20
================================  ================  ================

The top's power and drop hold the partitions' own runs. Every figure lies
within the record check's 2% of the rows in every run.

Project checks
--------------

``make signoff`` ran the project's own checks after the variants, three at a
time, and every one passed::

    bf_partition: 0 check(s) failed, 0 open on the pending list
    malatyar_bf: 0 check(s) failed, 0 open on the pending list
    layout checks: 70 passed, 0 pending, 0 failed, 0 inputs unread
    malatyar_bf: four-state reset passed (end 0 unknown, 445 core, 476 axi clock and 445 axi samples, simulator exit 0), log build/netlist_checks/reset_x/malatyar_bf_func_enable0/reset_tb.log
    malatyar_bf: four-state reset passed (end 0 unknown, 445 core, 476 axi clock and 447 axi samples, simulator exit 0), log build/netlist_checks/reset_x/malatyar_bf_func_enable1/reset_tb.log
    latency passed: west specified 4 cycles and 1 wait, east 4, limit 6
    malatyar_bf: scan shift passed, logs in build/scan_shift/malatyar_bf
    fill timing: passed, 0 fault(s)
    PASS the model agrees with flat timing on every path but the 8 known ones

Both levels' equivalence proofs ended EQUIVALENT, and the BIST cases found
exactly their stuck bits. ``make integration-tables`` was run on that build
afterwards.
