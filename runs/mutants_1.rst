First mutant runs
=================

The first mutant run stopped before drawing any mutant: with no mutant on, the
``workload`` run failed on the RTL as the mutant flow reads it, with the east
words of focal points 1 to 3 of every group wrong and focal point 0 right,
although the bench passes on the RTL itself.

::

    error run: with no mutant on, run test=workload of malatyar_bf_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL east word 001f9a72, expected 00102c66
    (line 0 focal 1 of the interval of strobe 0, oldest sample 139 periods old)

The first diverging signal was the sequencer's store of transmit distances.
Its write ``distance[...][point_focal * DIST_BITS +: DIST_BITS]`` comes out of
the flow's netlist as a part-select with a negative start (-14, -28, -42), which
the simulator that runs the mutant bench reads as a shift by the offset modulo
16, so slots 1 to 3 were written as 0. A small test of that select alone gives
the same wrong values, and the netlist with only those two selects rewritten
passes all eleven runs. The RTL now writes each of the four slots under its own
decode, which means the same and leaves no such select.

=====================  ==========  ==========  ==========
Run                    Baseline    All (30)    Control (20)
=====================  ==========  ==========  ==========
Before the rewrite     fails       not drawn   not drawn
After the rewrite      passes      24          17
Better tests           passes      25          18
=====================  ==========  ==========  ==========

The better tests check the exact BIST duration, an extreme valid geometry and a
zero transmit product, and a strobe in the last cycles of a core reset. The
remaining survivors are listed in ``signoff/pending``: a high bit of the delay
search that no valid configuration sets, a clock gate input inverted where its
entry is never read within the half cycle, two registers whose missing reset is
masked by reset-held feeders, two test-mode clock inputs that only scan chains
would show at the ports, and a select that is never read when stuck. The main
draw stays one catch short of its bar.
