Metal fill
==========

Without fill, one sign-off DRC run of the partition with the kit's density
rules found Metal1 to Metal5 at 16.7% to 33.8% against the minimum of 35%
(M1.j, Mn.j) and 23 windows of 800 x 800 um under the filler rules' coverage
(MFil.h). The fill stage (``flow/fill.py``) now fills each level's streamed
GDS in 100 um tiles on the kit's filler datatype, in the level's own top cell.
Metal1, Metal4 and Metal5 take boxes (large squares first, then strips along
the routing direction, then 1 um squares). Metal2 and Metal3, whose boxes
reached only 32.5% and 33.8%, take the free area itself cut into 5 um cells.
Every fill shape that would take part in a filler width or space marker is
dropped, and each tile is held to 55% on the metals and 65% on TopMetal1.
The keep-outs are listed in the integration notes ("Metal fill"). On one
thread the partition's fill takes about 3.5 minutes and the top's about 6.

First sign-off run
------------------

The first fill, run through sign-off's DRC and LVS with the density rules on
(``--only drc,lvs`` in a configuration of the density variant, 52 minutes on
two jobs), passed LVS and failed six filler rules besides TM2.c:

==========  =======  ==============================================================
Rule        Markers  Cause
==========  =======  ==============================================================
M2Fil.a1    742      Diagonal necks and overlapping pieces of the cut Metal2 fill
M2Fil.b     670      Same
M3Fil.a1    280      Same, on Metal3
M3Fil.b     127      Same
M4Fil.b     9        Fill boxes placed 0.22 um apart
M5Fil.b     1        Same
==========  =======  ==============================================================

The stage now merges the pieces and drops every shape that takes part in a
width or space marker. A check of the filler rules written for this run
reproduced the six counts on that GDS exactly and found none on the final
fill of either level. The memories' own M2.b and NW.b1 markers in the kit's
density deck stand without fill too, and sign-off does not count them.

Density
-------

From the kit's density deck on the final partition fill and on the top's fill
before its last two changes, which touched only the inside of the partitions'
outlines (the stage's own estimate moved Metal1 to Metal5 by under 0.4
points). Figures in percent of the area.

==========  =======  =============  ===========  ==========
Layer       Rule     Partition,     Partition,   Top,
                     unfilled       filled       filled
==========  =======  =============  ===========  ==========
Activ       AFil.g   35.70          35.70        34.01
GatPoly     GFil.g   17.91          17.97        17.16
Metal1      M1.j/k   33.84          40.38        41.01
Metal2      Mn.j/k   19.72          38.65        38.44
Metal3      Mn.j/k   25.37          36.75        36.67
Metal4      Mn.j/k   22.48          41.28        40.23
Metal5      Mn.j/k   16.72          43.05        42.63
TopMetal1   TM1.c/d  60.00          60.00        65.11
TopMetal2   TM2.c    0              0            0
==========  =======  =============  ===========  ==========

The limits are 35% (Activ, and the minimum of Metal1 to Metal5), 15%
(GatPoly), 60% (the maximum of Metal1 to Metal5), 25% to 70% (TopMetal1) and
25% (TopMetal2). With fill no window rule (MFil.h, MFil.k) has a marker at
either level. Two rules stay open, each in ``signoff/pending`` for the density
variant alone: TM2.c, since TopMetal2 is the chip's, and AFil.g at the top,
since the stage draws no Activ fill.

Timing with fill
----------------

Sign-off and the hand-off extract from the routed DEF, which does not carry
the GDS's fill, so neither counts it. The change that fill makes was measured
by ``make fill-timing`` (``scripts/fill_timing.tcl``): the fill's shapes go
into a copy of the routed database as the wires of one special net, tied to
ground, and that copy is extracted as the hand-off extracts and timed as the
timing stage times. A grounded neighbour takes more capacitance than fill
that floats, so the figures bound the change from above. Without the fill
the script gives the timing stage's own figures. The slow corner's total net
capacitance rose by 8.1% in the partition and by 2.7% at the top.

======================================  ==========  =========  ==========  =========
Run (ns)                                Setup slow  Hold slow  Setup fast  Hold fast
======================================  ==========  =========  ==========  =========
Partition, no fill                      +0.041      +0.285     +1.398      +0.076
Partition, filled                       -0.032      +0.270     +1.370      +0.070
Top, no fill                            +0.078      +0.241     +2.949      +0.073
Top, filled 0.42 um from its wires      -0.128      +0.242     +2.949      +0.073
Top, filled 1 um from its wires         -0.023      +0.241     +2.943      +0.073
======================================  ==========  =========  ==========  =========

The partition's worst path with fill is the recovery check of ``rst_n`` into
``u_control``'s command rows (TNS -0.303 ns); its worst path on ``clk`` holds
by +0.052 ns. The top's is the scan input of ``u_part1``'s first chain in the
functional mode, a wire several millimetres long. Hold hardly moves. Keeping
the partition's fill 1 um from its wires would meet timing (+0.014 ns) but
leaves Metal2 at 28.5% and Metal3 at 30.4%, under the minimum, so the
partition keeps the rule's space. These runs were made on the layouts d2 with
the final partition fill and the top fill named in the table. Timing is not
closed with fill counted: at its upper bound the partition misses setup by
32 ps and the top by 23 ps at the slow corner.
