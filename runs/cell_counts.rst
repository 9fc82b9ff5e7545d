Cell counts at first synthesis
==============================

The partition was synthesized at each value of ``LANES`` from a copy of the package with only that
value changed, at the slow corner and 150 MHz, with registers kept as written and the memories as
macros. Logic cells are all standard cells but buffers and ties; registers are counted among them.

=====  ===========  ===========
LANES  All cells    Logic cells
=====  ===========  ===========
2      20,993       20,216
3      28,096       27,106
4      34,870       33,765
=====  ===========  ===========

These counts come from the partition RTL of commit ``a4ec903``; a first trial
an hour earlier, on RTL still being reworked, gave about 1% less at each value.

Each lane adds about 6,900 cells. ``LANES`` = 3 comes nearest the estimate of 25,000 cells per
partition. The top level at ``LANES`` = 3 has 25,130 cells, of which 23,934 are logic cells and
5,705 registers, against an estimate of 20,000.
