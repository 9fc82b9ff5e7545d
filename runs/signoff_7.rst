Sign-off and release runs of release 1.4
========================================

Runs on layouts d3 (partition ``final.def`` 056b1797ae5f, top 91c57440812d),
each in a clone beside the folder that holds the locked limits, so that every
run judged the lock.

* Record run: ``make -k -j 6 signoff-variants SIGNOFF_ARGS=--record`` on
  ``fcda8bc`` from 10:52 UTC on 2026-12-25, on the working build of layouts
  d3, whose GDS carried the fill of ``4996b1a`` (1.5 um from the kept wires on
  all three layers). The partition's three variants ran side by side and ended
  at 11:28 to 11:31; the top's density and shift variants started at 11:29
  and 11:31 and ended at 12:07 and 12:05, and its functional variant waited
  for memory until 12:05 and ended at 12:37. Its rows were committed as
  ``d134089``.
* ``make signoff`` on ``d134089`` in a clone with an empty ``HOME``, from
  12:41 UTC. Its ``build/`` started empty at 12:12, when ``make layout`` ran in
  that clone on ``3465777``; the commits between change only the sign-off
  shares in the Makefile, documents and ``runs/signoff.csv``, and ``make
  signoff`` found the layout up to date. The partition's three variants ended
  at 13:10 to 13:12, the top's shift and functional variants at 13:39 and
  13:42, and its density variant, which waited for memory, at 14:11. The
  project's own checks ran from 14:11 to 14:25.
* ``make release`` on ``d134089`` in a second clone, built the same way
  beside the first, from 12:42 UTC, sharing the machine's memory with the
  first: partition functional at 13:30, top functional at 13:52, partition
  shift at 14:01 and top shift at 14:22.

Both clean builds gave the record run's routed layouts byte for byte, and the
same fill shapes as each other, on layouts d3 with the fill of ``3465777``.

Record run
----------

::

    SIGNOFF PASS bf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bf_partition-shift: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL bf_partition-density (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS malatyar_bf-shift: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL malatyar_bf-density (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS malatyar_bf: 30 passed; not applicable: frozen, rebuilt, faults, record

Both density variants failed on Metal3 under its minimum besides the listed
TM2.c::

    fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (850.00, 470.00) in bf_partition
    fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1755.00, 1083.00) in malatyar_bf

The kit's density deck had found the same on that fill (34.97% and 34.94%).
The fill was then changed to keep only 0.5 um over and under the partition's
kept wires (run record "Fill keep-away and base-layer fill", ``3465777``),
which gives 35.55% and 35.43%. Fill changes only the GDS, which none of the
record's figures come from, so the rows stand; the density variants' verdict
comes from ``make signoff``.

================================  ================  ================
Figure                            Partition         Top
================================  ================  ================
Setup, worst, slow corner (ns)    +0.051            +0.047
Hold, worst (ns)                  +0.097            +0.073
Power, workload (mW)              71.19             340.13
Power, shift (mW)                 15.73             72.18
Drop, workload, VDD / VSS         0.231% / 0.338%   0.360% / 0.565%
Drop, shift, VDD / VSS            0.035% / 0.033%   0.073% / 0.108%
Mutants caught                    29 of 30          26 of 30
Control mutants caught            19 of 20          18 of 20
================================  ================  ================

The top's power includes its four partitions. The partition's survivor is
mutant 20, whose logic equals the original's, and its control survivor 103.

Peak memory of each run, the resident memory of the run's processes summed
every 2 s (``scripts/peak_memory.py``), with the shares of that run:

=========================  ========  ========  ======
Run                        Peak      Wall      Share
=========================  ========  ========  ======
``bf_partition``           13.1 GiB  36.8 min  10 GiB
``bf_partition-shift``     11.9 GiB  37.7 min  10 GiB
``bf_partition-density``   10.6 GiB  39.3 min  10 GiB
``malatyar_bf``            12.1 GiB  32.1 min  20 GiB
``malatyar_bf-shift``      12.0 GiB  33.5 min  20 GiB
``malatyar_bf-density``    12.8 GiB  38.3 min  20 GiB
=========================  ========  ========  ======

No run peaked over 13.1 GiB, so ``make signoff`` now gives every run a share
of 14 GiB within 42 GiB, three runs at a time.

Verdicts of ``make signoff`` and ``make release``
-------------------------------------------------

``make signoff`` (``d134089``)::

    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN bf_partition-density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf-shift: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN malatyar_bf-density (not signed off): 30 passed; open: drc; not applicable: frozen, rebuilt, faults

``make release`` (``d134089``)::

    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS bf_partition-shift: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS malatyar_bf-shift: 31 passed; not applicable: frozen, rebuilt, faults

The functional and shift variants of both levels passed every check in both
runs, DRC and LVS on the filled GDS and the record check against the rows of
``d134089`` included. Each density variant passed every check but its drc,
which is open on TM2.c alone, as ``signoff/pending`` lists::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (850.00, 470.00) in bf_partition [open: ...]
    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1755.00, 1083.00) in malatyar_bf [open: ...]

The project's own checks in ``make signoff`` all passed: floorplan and layout
checks (spares included), equivalence of both routed netlists, flat timing
(setup +0.048 ns, hold +0.073 ns at worst, every mode and corner), timing with
fill (setup +0.058 ns in the partition and +0.017 ns at the top at worst, every
mode and corner), scan shift of every chain of both levels, latency,
four-state reset of both levels in both modes, memory BIST with stuck cells,
and the partition's model against flat timing. ``make signoff`` ended with
exit status 0. Flat timing lists the 332 clock pins of the spare registers,
tied low, as unclocked.

Peak memory in ``make signoff`` and ``make release``, three runs at a time
over both clones:

=========================  ==============  ==============
Run                        ``signoff``     ``release``
=========================  ==============  ==============
``bf_partition``           10.8 GiB        9.1 GiB
``bf_partition-shift``     11.5 GiB        9.2 GiB
``bf_partition-density``   11.4 GiB
``malatyar_bf``            12.1 GiB        9.9 GiB
``malatyar_bf-shift``      12.1 GiB        10.4 GiB
``malatyar_bf-density``    12.7 GiB
=========================  ==============  ==============

No run was stopped for memory.

