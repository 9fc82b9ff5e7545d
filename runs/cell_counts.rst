Cell counts at first synthesis
==============================

The partition was synthesized at each value of ``LANES`` from a copy of the package with only that
value changed, at the slow corner and 150 MHz, with registers kept as written and the memories as
macros. Logic cells are all standard cells but buffers and ties; registers are counted among them.
The area includes the seven memories (521,366 um2).

=====  ===========  ===========  =========  ==========  =============
LANES  All cells    Logic cells  Buffers    Registers   Area (um2)
=====  ===========  ===========  =========  ==========  =============
2      20,826       20,012       805        5,509       936,059
3      27,829       26,894       926        7,181       1,067,955
4      34,678       33,512       1,157      8,853       1,198,890
=====  ===========  ===========  =========  ==========  =============

Each lane adds about 6,900 cells. ``LANES`` = 3 comes nearest the estimate of 25,000 cells per
partition. The top level at ``LANES`` = 3 has 25,130 cells, of which 23,934 are logic cells and
5,705 registers, against an estimate of 20,000.
