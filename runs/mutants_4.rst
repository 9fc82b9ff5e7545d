Fourth mutant runs
==================

The third mutant runs left the main draw at 25 of 30 against a bar of 26. One
of the five survivors, mutant 28, inverts the test clock of partition 2 at its
clock mux. In capture mode that partition then runs half a cycle ahead of the
top and answers one cycle sooner. The ``capture`` run compared words only, so
it passed with the mutant on.

::

    survivor 28 (all): rtl/lib/clock_mux.sv:8: u_clock_reset.u_partition_clock_mux2.test_clk inverted at pin A1 of u_clock_reset.u_partition_clock_mux2.u_cell

Cause
-----

The partial-sum adder adds the four sums of a word when the last of them has
arrived, so an east word leaves on an edge set by the slowest partition. With
the mutant on, every word whose last sum comes from partition 2 leaves one
edge sooner in capture mode. A tester's capture patterns assume that capture
mode runs the core edge for edge as the functional mode does, and the bench
did not check that. Its workload geometry also hid the fault. In the old
``capture`` configuration partition 3 sent the last sum of all 288 words,
three edges after the other three partitions, so an earlier partition 2
changed no edge at the ports either.

Change
------

The interface now states that capture mode runs cycle for cycle as the
functional mode, with ``test_clk`` edges in place of ``clk`` edges
(Interface, section "North edge"). The ``capture`` run checks it
(Verification, section "Runs"). It forms two intervals in the functional mode
from the first strobe after power-on, then resets the core, writes the same
configuration, switches to capture mode and forms the same two intervals on
``test_clk``. The ADC source counts periods from the first strobe of each
pass, so both passes get the same samples on the same edges. Every east word
is stamped with its rising edge counted from its interval's strobe, and every
stamp and word of capture mode must equal its functional counterpart. The run
now uses the tight geometry with 6 groups and ``FIRST_DEPTH`` = 400, in which
partition 2 is the slowest partition in most groups.

Arrivals
--------

The edges below count from the edge that takes ``tx_strobe`` as the first.
A partition's arrival is the edge at which the adder's input register takes
its last sum of the group. The bench cannot see these from the ports, so they
were read from a copy of the bench with a monitor on the adder's input
valids, which was not kept. Both passes of the unmodified RTL gave the same
figures. The last two columns give the edge of the group's last east word as
the new run prints it.

=======  ======  ======  ======  ======  ==========  ====================
Group    Part 0  Part 1  Part 2  Part 3  Functional  Capture, mutant 28
=======  ======  ======  ======  ======  ==========  ====================
0        3251    3251    3254    3251    3257        3256
1        3589    3589    3591    3592    3595        3595
2        3929    3929    3932    3929    3935        3934
3        4270    4270    4273    4270    4276        4275
4        4613    4613    4616    4613    4619        4618
5        4959    4959    4962    4959    4965        4964
=======  ======  ======  ======  ======  ==========  ====================

Over both intervals partition 2 delivers last, with no tie, for 240 of the
288 words and for 10 of the 12 group ends. Partition 3 delivers last for the
other 48 words and for the ends of group 1 of both intervals. Under the
mutant 240 words leave on other edges in capture mode. In the first interval
the last word of group 1 keeps its edge, and the other group ends leave one
edge sooner.

Demonstration
-------------

The bench was built with the options of sign-off's bench check on two copies
of the sources, one unmodified and one with ``u_partition_clock_mux2`` fed
with the inverted ``shift_clk[2]``, as mutant 28 does, and ``+test=capture``
was run on each. The unmodified copy passes::

    288 east words compared edge for edge, 0 differ
    BENCH PASS

The mutated copy fails::

    288 east words compared edge for edge, 240 differ
    BENCH FAIL 240 east words differ between the modes; word 0 of group 0 of interval 0 is 000fc584 on edge 3233 in capture mode, 000fc584 on edge 3234 in the functional mode

Results
-------

The runs were made on 2026-12-24 with the commands below, each into its own
output folder.

::

    signoff run signoff/malatyar_bf.toml --only lock,design,bench -j 4 --out OUT
    signoff run signoff/malatyar_bf.toml --only gatesim -j 4 --out OUT
    signoff run signoff/malatyar_bf.toml --only mutants -j 6 --out OUT

The mutant draw used the default seed. It is the draw of the function checks
of CI at the end of the third mutant runs, mutant for mutant, on the same
RTL. The "Before" column gives that run's catches and the run times of a
bench check of the unchanged bench.

=======================  ============  ============  ============
Figure                   Before        After         Bar
=======================  ============  ============  ============
Main draw caught         25 of 30      26 of 30      26
Control draw caught      18 of 20      18 of 20      14
``capture`` run          0.9 s         1.7 s
All bench runs           28.4 s        32.0 s        40 s
=======================  ============  ============  ============

The run times are the simulation seconds that the bench check reports, on a
shared machine. An earlier bench check of the same bench reported 25.9 s.
The mutant check passes in 560 s, with this line for the main draw::

    all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)

Survivor 28 is caught by the ``capture`` run. The bench check passes on the
RTL, and the gate-level check passes all 24 items on the synthesized and the
final netlist, where every ``capture`` run reports 0 words that differ.

Survivors
---------

::

    survivor 8 (all): rtl/partition/root_search.sv:35: u_part0.g_lane[2].u_engine.u_search.g_stage[3].low_result[18] stuck at 0 (Yosys's $mux, pin Y, bit 18 of 36)
    survivor 11 (all): rtl/lib/clock_gate.sv:8: u_part2.u_accumulator.g_lane[0].g_set[0].u_gate.clk inverted at pin CLK of u_part2.u_elements.g_entry[7].u_gate.u_cell
    survivor 13 (all): rtl/top/line_sequencer.sv:495: u_line_sequencer.send_dir_x[66] inverted (Yosys's $aldff, pin Q, bit 6 of 12)
    survivor 20 (all): rtl/top/sample_input.sv:47: u_sample_input.beat_strobe is never reset
    survivor 91 (control): rtl/partition/sample_writer.sv:148: u_part2.u_writer.wait_even_valid is never reset
    survivor 100 (control): rtl/partition/delay_engine.sv:97: u_part2.g_lane[0].u_engine.take stuck at 1 as the condition of 'if (take) begin', in the logic of u_part2.g_lane[0].u_engine.window_entry

Mutants 8, 11, 20, 91 and 100 are those of the second mutant runs, and mutant
13 that of the third, for the reasons given there. Mutant 107 of the control
draw was set aside by sign-off's rule and redrawn.

Not checked
-----------

Coverage, the netlist checks and the scan checks were not run again. The
arrival figures come from the copy of the bench described above and from no
sign-off run. The row of ``signoff/pending`` for the mutant check now matches
no failure, and sign-off reports it as such.
