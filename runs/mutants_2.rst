Second mutant runs
==================

The first mutant runs left the main draw one catch short of its bar, with two
survivors in the test clock path. The bench had used that path only for the
phase counter. It now has a twelfth run, ``capture``, which writes a short
workload configuration in functional mode and then raises ``test_mode`` with
``scan_en`` low while ``clk`` and ``test_clk`` are both low. The core then
forms two intervals on ``test_clk`` alone, and every east word is compared with
the model as in the other runs (Verification, section "Runs").

Both runs below drew with the default seed on the same RTL, so they compare
directly. Each was made on 2026-12-23 with

::

    signoff run signoff/malatyar_bf.toml --only mutants --out build/tbmut/runN -j 4

==========  ===============  ==========  ==========  ============
Run         Bench runs       Baseline    All (30)    Control (20)
==========  ===============  ==========  ==========  ============
``run1``    11               passes      25          18
``run2``    12, ``capture``  passes      26          18
==========  ===============  ==========  ==========  ============

The bars are 26 of 30 and 14 of 20, so ``run2`` meets both. The new run caught
survivor 28, the enable of the phase gate of partition 3 stuck at 0. That
partition then has no clock in capture mode, and neither interval leaves the
block. Being the shortest run, ``capture`` is now tried first, and it is the
run that fails for 37 of the 44 caught mutants. With it, the bench check
(31 s of simulation), coverage and the gate-level runs on the synthesized and
the routed netlist all pass (``--only bench``, ``coverage`` and ``gatesim``
into ``build/tbmut/bench``, ``coverage`` and ``gatesim``).

The row of ``signoff/pending`` for this check now matches no failure, and
``run2`` reports that row as its one failing item until it is removed.

Survivors
---------

No port-level test reaches the six mutants that remain.

========  =======  ================================================================
Mutant    Draw     Why the ports cannot show it
========  =======  ================================================================
9         all      Bit 18 of the rest after stage 3 of a root search stuck at 0. A
                   valid configuration keeps that rest below 2^17 in every group,
                   so the bit is never set. An invalid configuration has no
                   defined sums to compare.
12        all      Element entry 7 of partition 2 clocked on the inverted clock.
                   The entry is written half a cycle early, and element writes are
                   taken only while the block is idle, so nothing reads it in that
                   half cycle.
20        all      ``beat_strobe`` of the sample input without its reset. Its
                   feeder is held at 0 by the reset, so the first clock edge of
                   any reset clears it, and every reset that the interface allows
                   has clock edges.
27        all      Partition 2's test clock inverted at its clock mux. In test
                   mode the partition runs half a cycle ahead of the top, takes
                   every input once and answers one cycle sooner, which changes no
                   word and no promised timing. The capture run passes with it.
                   Only the scan chains, which the RTL does not hold, would show it.
91        control  ``wait_even_valid`` of a sample writer without its reset. Its
                   feeder is held at 0 by the reset, as for mutant 20.
100       control  The window entry of a delay engine loaded in every cycle instead
                   of on a take. It then differs only in cycles without a window,
                   and the geometry stage reads it only together with the window
                   valid.
========  =======  ================================================================

A reset with no clock edge at all could show mutants 20 and 91 in test mode,
where ``rst_n`` acts directly. Such a reset also leaves the synchronously
cleared register file as it was, against the interface, so it is no valid
test.
