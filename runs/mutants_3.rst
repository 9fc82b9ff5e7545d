Third mutant runs
=================

The shared command, configuration and BIST registers of the top changed the
mutant draw, and the main draw then caught 25 of 30 against a bar of 26. Four
survivors repeat those of the second mutant runs under new numbers (8, 11, 20
and 27 for 9, 12, 20 and 27), for the reasons given there. The new one is
mutant 13.

::

    survivor 13 (all): rtl/top/line_sequencer.sv:495: u_line_sequencer.send_dir_x[66]
    inverted (Yosys's $aldff, pin Q, bit 6 of 12)

Cause
-----

The register is bit 6 of the x direction held for line 5. In the mutant
netlist the inverted output feeds both readers of the register, the select
that puts a line on ``cmd_dir_x`` and the hold path of the register itself.
Between two releases the stored bit therefore toggles in every cycle. Line 5
is read exactly five cycles after the load, because the beat counter steps
once a cycle from 0 and no release can come while beats are sent. After an odd
number of toggles the select inverts the bit once more, so ``cmd_dir_x`` always
carries the correct value. The mutant changes no output under any inputs.

The bench is not short of stimulus here. The workload geometry has ``ux`` = 286
on line 5, and the reference model with that bit inverted (350) moves 5,493
sample indices and changes all 320 east words of line 5 in one interval, so a
fault of this bit that reached the partitions would fail the ``workload`` run
and the ``tight`` run on their first group. A mutant bench built from the
mutant netlist of the reference run and the current bench passes all ten
single runs (``reset_both`` aside) with mutant 13 on, as the sign-off run found
for all twelve.

Proof
-----

A copy of ``line_sequencer`` outside the project, with the lines below added,
was proved by k-induction at depth 12 with SymbiYosys and Yices (``mode
prove``), after ``async2sync`` and with ``rst_n`` assumed low in the first
cycle. A bounded run to 50 cycles also passed.

::

    logic first = 1'b1;
    always_ff @(posedge clk) first <= 1'b0;
    always_comb if (first) assume (!rst_n);

    logic shadow;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shadow <= 1'b0;
      end else if (release_group) begin
        shadow <= active_dir_x[5][6];
      end else begin
        shadow <= ~shadow;
      end
    end

    always_comb begin
      if (!first && rst_n && sending && beat_line == 3'd5) begin
        assert (~shadow == send_dir_x[5][6]);
      end
    end

The same harness with ``shadow <= shadow`` in the last branch, a bit that is
read inverted but held, fails at step 46, which is also the first step at
which a cover of the read of line 5 is reached. The property is therefore not
vacuous, and the proof covers every reachable state.

Results
-------

Both runs drew with the default seed on the same RTL and the same bench, and
the bench was not changed. The second run was made on 2026-12-23 with

::

    signoff run signoff/malatyar_bf.toml --only mutants -j 4 --out build/signoff/mutants

==========================  ==========  ==========  ============
Run                         Baseline    All (30)    Control (20)
==========================  ==========  ==========  ============
Reference, shared buses     passes      25          18
After the diagnosis         passes      25          18
==========================  ==========  ==========  ============

The second run took 617 s and reported the same seven survivors.

::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The bars are 26 of 30 and 14 of 20. All five survivors of the main draw change
no output that a valid use of the ports can show, so no run of this bench can
reach 26 on this draw. The sign-off proof of equivalence did not decide mutant
13 within its time, which is why it stands as a survivor rather than being
replaced. The bench check (``--only design,bench``) passes with 18 s of
simulation, and coverage (``--only coverage``) passes with 99.6% of lines
(1,689 of 1,695) and 99.4% of branches (516 of 519). The gate-level runs
were not repeated, since neither the RTL nor the bench changed.

Runs after the register file's clear change
-------------------------------------------

Sign-off 1.6d was asked to decide survivor 13 again on the RTL of ``edc1116``,
with ``patience = 4`` added to a scratch copy of the top's configuration, which
multiplies every time-out of the command by four:

::

    signoff run signoff/malatyar_bf.toml --only mutants -j 6 --out build/signoff/mut_patience

It took 530 s and gave the same verdict, with survivor 13 still undecided::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The setting was not kept. The function checks of CI (``make function``) on the
RTL of ``88d8aef``, with the register file's new synchronizer, drew the same
thirty and twenty mutants but for one renumbering (survivor 27 is now 28, the
same inverted ``test_clk`` pin of ``u_partition_clock_mux2``), and caught 25 of
30 and 18 of 20 in 524 s. The pending row keeps its ``tool:`` reason.
