Hold delay of the west inputs
=============================

The register file's longer clear (ten more flip-flops and one AND gate in the
top's clock and reset unit) changed the top's netlist by a few cells, and the
top's hold buffers rose from 1.98% to 2.83% of its cell area, over the limit of
2%. The figures below are the flow's own, from ``make layout`` at six threads
(the same at four).

Cause
-----

Almost all of the rise lay on the 389 west input registers (384 sample bits,
four valids and the strobe), traced from each hold buffer to the register that
it feeds:

====================================  ==============  ==============
Hold buffer area on                   Before change   After change
====================================  ==============  ==============
West input registers (um2)            8,134           13,935
Everything else (um2)                 2,834           1,836
====================================  ==============  ==============

Their budget has a minimum input delay of 0 ns against a reference register
near the mean clock arrival. The reference pin's early latency and the input
register's late one carry the 5% derate on about 1.3 ns of latency apart, with
no common path removed, and the west registers sit 0.06 ns after the mean. At
global route, before repair, the worst path read::

    1.170   clock network delay (propagated), reference register, early
    1.323   data arrival time (port buffer 0.085, one hold buffer 0.065)
    1.412   clock network delay (propagated), u_sample_input.input_data[339], late
    -0.046  slack (VIOLATED)

Every west register thus needs about 0.2 ns of delay at the fast corner, and
how much of it repair builds at each stage depends on the tree of the moment.
In the changed layout 140 of them missed hold at global route (13 before the
change), and repair with its 0.05 ns margin built the delay from chains of up
to six ``sg13g2_buf_1`` cells.

Fix
---

After the tree, ``flow/cts_top.tcl`` gives every west input register whose
hold slack at the fast corner is under 0.15 ns one ``sg13g2_dlygate4sd3_1``
ahead of its D pin (``west_hold`` cells, counted as hold buffers), before the
ordinary repairs. The margin covers the 0.1 ns that global routing was seen to
take from these paths. The setup of these paths has about 3 ns to spare. The
global-route figures are those before that stage's repair.

=====================================  ===========  ===========  ===========
Figure                                 ``c370bde``  Changed      Fixed
=====================================  ===========  ===========  ===========
Cells                                  29,619       30,419       29,304
Hold buffers                           1,019        1,689        569
Hold buffers, share of cell area       1.98%        2.83%        1.48%
Hold misses at global route            45           140          0
Worst hold at global route (ns)        -0.034       -0.046       +0.045
Setup, func, slow (ns)                 +0.322       +0.471       +0.417
Hold, func, fast (ns)                  +0.079       +0.069       +0.073
Router DRC, antenna nets               0, 0         0, 1         0, 0
=====================================  ===========  ===========  ===========

After the fix the west registers carry 6,352 um2 of hold cells, one delay cell
each. Sign-off's figures of this layout are in its run record.
