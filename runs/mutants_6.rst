Mutant proofs
=============

The fifth mutant runs rested three survivors of the top on proofs that were
made outside the project and not kept: mutant 13 (the held x direction of line
5 read inverted in ``line_sequencer``), mutant 20 (``beat_strobe`` of
``sample_input`` with its reset pin tied inactive) and mutant 91
(``wait_even_valid`` of ``sample_writer`` with its reset pin tied inactive).
Their harnesses are now in ``formal/``, and ``make mutant-proofs`` runs them
with SymbiYosys into ``$(BUILD)/formal``. Each mutation is a small patch that
the make target applies to a copy of the RTL file in the build folder, which
also renames the module, so that one design holds the original and the
mutant side by side.

Harnesses
---------

Each proof is a miter of the original module and the patched one on shared
inputs, proved by k-induction (``mode prove``). It asserts that every output
of the two is equal. For the induction it also asserts that every register is
equal, except the mutated one, whose relation to the original's is asserted
instead. Each harness assumes ``rst_n`` low in its first step and leaves every
input free after that, unless stated below.

Mutant 13
    Both ``line_sequencer`` copies on one clock, with ``async2sync``. The
    mutant's bit is loaded with the original's at a release and then toggles in
    every cycle. The harness asserts that while a group is sent it differs from
    the original's exactly in the odd beats, so that beat 5 reads the correct
    value. Z3 proves it at depth 2. A trial with Yices at depth 4 took 12 min
    49 s on its induction step, so this proof runs on Z3.

Mutant 20
    ``reset_sync`` with ``test_mode`` assumed low, driving two
    ``sample_input`` copies, with ``clk`` and ``rst_n`` free (``multiclock
    on``). Every output is equal at all times, and ``beat_strobe`` whenever the
    core reset is high. Proved at depth 10. The kit's model of
    ``sg13g2_mux2_1`` is written with a primitive that the formal tools can't
    read, so ``formal/cells.sv`` stands in for it with the same function.

Mutant 91
    Two ``sample_writer`` copies with ``clk`` and ``rst_n`` free (``multiclock
    on``). Every output is equal at all times. The mutant's register may differ
    from the original's only while ``wait_even_bank`` is 0. Proved at depth 4.

Non-vacuity cases
-----------------

Each harness also has a bounded run (``mode bmc``) that must fail. It checks
the ports only, and ``make mutant-proofs`` fails if it passes.

* Mutant 13's ``visible`` case reads the bit inverted but holds it, as in the
  third mutant runs. Its inputs are fixed to one interval of one group, with
  bit 6 of line 5 set and a strobe in cycle 2, which keeps the run short. It
  fails on ``cmd_dir_x`` at step 47.
* Mutant 20's ``test_mode`` case is the same miter with ``test_mode`` free. It
  fails at step 1 on a reset with no clock edge, as the fifth mutant runs
  found.
* Mutant 20's ``held`` case lets ``beat_strobe`` take its input only while the
  reset is high, so that it keeps its value through a reset. It fails at step
  4 in the functional mode.
* Mutant 91's ``visible`` case also takes the reset of ``wait_even_bank``
  away. It fails at step 0 on ``write_wait`` and ``write_addr``.

Mutants argued from the RTL
---------------------------

Mutant 8 now has a bounded check of ``root_search``. A miter of the original
and of the mutant, with bit 18 of stage 3's rest stuck at 0, assumes that every
valid beat has its searched ``j`` in range, with the rest below ``(2R + J) J``
for ``J`` = 512 in group 0 and 64 in the others, and that ``R + J`` is at most
2^14. Every valid beat then leaves both with the same root, rest and tag. Each
stage holds a function of one beat only, so a run of 8 steps that takes a free
beat through all five stages covers every beat. The same run without the
assumptions fails at step 6. The k-induction of this miter did not end within 5
minutes on Yices, nor within about 2 on Z3. That a valid configuration keeps
``j`` and ``R + J`` in range is still the argument of the fifth mutant runs.

Mutants 11, 100 and 103 have no harness, and their arguments stand as the fifth
mutant runs give them, resting on reading the RTL. Mutant 11 is harmless only
because the register file refuses element writes while the block is in use, and
mutant 100 only because the geometry pipeline and the engine drop invalid
beats, so both need far more of the design than a module. Mutant 103 also turns
on what the memory macro does on an extra read, which only the kit's simulation
model gives, and no harness with that model was tried. Its crossbar half, that
a lane served on bank 3 is always served in a cycle in which the original reads
bank 3, would fit a harness of ``gather_crossbar`` alone, but none was written.

Results
-------

The run was made on 2026-12-25 with the RTL of ``45ad2fd``, which is that of
the fifth mutant runs, two runs side by side, each a single solver except the
k-induction runs, which use two.

::

    make -f formal/formal.mk BUILD=/var/cache/malatyar/formal/build -j 2 mutant-proofs

::

    mutant 13 visible: FAIL as it should be, 42.61 s (mutant_13.sv:162.5-162.53 step 47)
    mutant 20 proof: PASS as it should be, 4.31 s
    mutant 91 proof: PASS as it should be, 9.49 s
    mutant 13 proof: PASS as it should be, 101.55 s
    every mutant proof passes and every non-vacuity case fails

=======  ===========  ==================  =====  ========  ========
Mutant   Run          Mode                Depth  Result    Time (s)
=======  ===========  ==================  =====  ========  ========
13       proof        k-induction, Z3     2      PASS      101.6
13       visible      bounded, Yices      60     FAIL, 47  42.6
20       proof        k-induction, Yices  10     PASS      4.3
20       test_mode    bounded, Yices      12     FAIL, 1   0.8
20       held         bounded, Yices      30     FAIL, 4   0.9
91       proof        k-induction, Yices  4      PASS      9.5
91       visible      bounded, Yices      8      FAIL, 0   1.0
8        check        bounded, Yices      8      PASS      0.9
8        unbounded    bounded, Yices      8      FAIL, 6   0.8
=======  ===========  ==================  =====  ========  ========

A failing result gives the step of the first failed assertion. The times are
wall seconds of each run, and the whole target took 1 min 42 s. Each run has a
wall-time limit (``FORMAL_TIMEOUT``, 1200 s), and a run that reaches it, ends
undecided or errs fails the target. With the limit set to 5 s, mutant 13's
proof fails as it should, and so does mutant 91's proof when it is listed as a
case that must fail.

Not checked
-----------

The harnesses take each module with free inputs, which covers every use of it
in the design, but for mutant 20, whose proof holds in the functional mode
only. Mutant 8's check relies on the range of ``j`` and ``R``, which only the
specification's limits give. The make target is not part of ``make ci``, and
sign-off's mutant check was not run again.
