Fill keep-away and base-layer fill
==================================

Both levels of the block are filled in their own GDS by ``flow/fill.py``, and
``make fill-timing`` times each level with that fill taken into its routed
database as grounded metal, an upper bound of the fill's effect. With the fill
of the run record "Metal fill" the partition missed setup by 32 ps and the top
by 23 ps at the slow corner, and the top's Activ stood at 34.0% against the
kit's minimum of 35%. These runs were made on layouts d2 with ``2aba08d`` by
``make THREADS=1 -j4 gds-bf_partition``, ``make THREADS=1 -j2
gds-malatyar_bf`` and ``make THREADS=1 -j4 fill-timing``, followed by the kit's
density deck (``run_drc.py --density_only``) and its Activ and GatPoly filler
tables on both filled GDS. Only the keep-away sessions, the top's stream and
the fill ran; routing was not touched. On ``924cc0b``, whose fill script
differs in comments and table layout only, both levels were filled again and
``make fill-timing`` was run again. Every fill shape on every layer and every
timing figure came out the same.

Cause
-----

Endpoint by endpoint, between the unfilled and the filled parasitics of
``make fill-timing`` at the slow corner, fill took at most 0.231 ns of setup
slack from any endpoint of the partition (at the rules' 0.42 um) and 0.131 ns
from any endpoint of the top (at 1 um from its wires). On the partition's
worst path, the recovery check of ``rst_n`` into ``u_control``'s command rows,
about 44 ps of the 73 ps went to the buffer chain from the port and 32 ps to
the clock. The clock's mean arrival at the registers, from which the port
budget counts, grew by 75 ps, while the captured row's own branch grew by
43 ps. Without fill the worst row is a neighbour on the same chain, 0.2 ps
apart:

.. code-block:: text

   unfilled   1.719   clock network delay (propagated)    input side
              1.467   clock network delay (propagated)    capture side
                      0.041   slack (MET)
   filled     1.794   clock network delay (propagated)
              1.510   clock network delay (propagated)
                      -0.032   slack (VIOLATED)

At the top the scan input of ``u_part1``'s first chain lost 79 ps in its wire
and 20 ps in the clock. A larger space on the wires' own layer alone did not
help: at 1.0 and 2.0 um from the partition's critical wires the worst path
still read -0.009 and -0.022 ns, and the top's -0.018 ns at 1.5 um. Fill over
and under the wires kept most of the loss.

Fix
---

A new flow step (``flow/fill_keepaway.tcl``, one session a mode) reads each
level's routed database with its hand-off parasitics at the slow corner and
lists every net whose driver has less setup slack than the level's margin in
the functional, shift or capture mode. The margin is the largest loss above,
rounded up: 0.25 ns in the partition and 0.15 ns at the top. The wires and via
pads of those nets go to ``build/LEVEL/keepaway/MODE.shapes``, and the fill
keeps its keep-away space from them on their own layer and on the layers
above and below. Only the functional mode has such nets, 565 nets with
43.7 mm of wire in the partition and 30 nets with 6.4 mm at the top. Shift
and capture have 4.2 ns and more of slack at both levels. Keeping the clock
tree's nets away as well, 177 mm of wire in the partition, met timing at
+0.032 ns but left Metal2 at 31.6% and Metal3 at 32.7%, so the clock is not
kept.

The space was chosen on the partition, with the layers above and below
included. For this choice the fill script and the scripts of ``make
fill-timing`` were run by hand on copies, in the functional mode at the slow
corner:

========  ===============  ========  ========
Space     Worst setup,     Metal2    Metal3
          slow (ns)        (%)       (%)
========  ===============  ========  ========
1.0 um    -0.004           37.6      36.1
1.5 um    +0.013           37.1      35.8
2.0 um    +0.012           36.6      35.5
========  ===============  ========  ========

The densities are the fill stage's own estimate. The top met at +0.038 ns at
1.5 um and +0.037 ns at 2.0 um, so both levels keep 1.5 um.

Activ and GatPoly fill
----------------------

The fill stage now draws Activ and GatPoly fill on datatype 22 where a level
has no cells: 1.5 um outside its rows, which come from the routed DEF, and
1.1 um off the die edge, the memories and, at the top, the partitions'
outlines. Activ fill takes the kit's 3.4 um squares 1.6 um apart and smaller
squares after them, and GatPoly fill 5 x 1.4 um bars, each with the kit's
spaces to the drawn layers. GatPoly fill keeps 1.1 um from Activ fill, so the
two never overlap. On one thread the partition's fill took 5 min 4 s and
5 min 28 s in the two runs (3.5 min before), and the top's 8 min 50 s and
6 min 50 s (about 6 min before), with other jobs on the machine. The base
layers took about 1 min of that in the partition and 1.5 min at the top.

Density
-------

The kit's density deck on the filled GDS of both levels. The figures before
are those of the run record "Metal fill". Figures in percent of the area.

==========  =======  ==========  ==========  ==========  ==========
Layer       Rule     Partition,  Partition,  Top,        Top,
                     before      after       before      after
==========  =======  ==========  ==========  ==========  ==========
Activ       AFil.g   35.70       38.64       34.01       38.75
GatPoly     GFil.g   17.97       18.13       17.16       17.30
Metal1      M1.j/k   40.38       40.26       41.01       40.91
Metal2      Mn.j/k   38.65       37.06       38.44       36.64
Metal3      Mn.j/k   36.75       35.80       36.67       35.76
Metal4      Mn.j/k   41.28       39.85       40.23       38.99
Metal5      Mn.j/k   43.05       42.72       42.63       42.31
TopMetal1   TM1.c/d  60.00       60.00       65.11       61.15
TopMetal2   TM2.c    0           0           0           0
==========  =======  ==========  ==========  ==========  ==========

Each level's deck run marked TM2.c alone, so AFil.g at the top is met, and
no window rule has a marker. Metal3 is the closest to its minimum, at 35.80%
in the partition and 35.76% at the top. The partition's run took 6 minutes
and the top's 15 minutes on two threads.

Timing with fill
----------------

From ``make fill-timing`` (``build/LEVEL/fill_timing/summary.rpt``). The fill
before was timed in the functional mode only.

=============  =======  ======  =========  ===========  ==========  =========  ==========
Level          Mode     Corner  Setup, no  Setup, fill  Setup,      Hold, no   Hold,
                                fill       before       fill now    fill       fill now
=============  =======  ======  =========  ===========  ==========  =========  ==========
Partition      func     slow    +0.041     -0.032       +0.013      +0.285     +0.303
Partition      func     fast    +1.398     +1.370       +1.376      +0.076     +0.071
Partition      shift    slow    +68.612                 +68.270     +0.285     +0.303
Partition      shift    fast    +70.695                 +70.569     +0.076     +0.071
Partition      capture  slow    +8.611                  +8.270      +0.285     +0.303
Partition      capture  fast    +10.695                 +10.569     +0.076     +0.071
Top            func     slow    +0.078     -0.023       +0.038      +0.241     +0.241
Top            func     fast    +2.949     +2.943       +2.943      +0.073     +0.073
Top            shift    slow    +9.695                  +9.654      +0.241     +0.241
Top            shift    fast    +11.036                 +11.022     +0.073     +0.073
Top            capture  slow    +4.262                  +4.189      +0.241     +0.241
Top            capture  fast    +9.221                  +9.197      +0.073     +0.073
=============  =======  ======  =========  ===========  ==========  =========  ==========

Every figure in ns, with no negative total in any mode or corner. The worst
paths with fill are the ones they were before, the partition's reset path at
+0.013 ns and the top's scan input of ``u_part1`` at +0.038 ns.

Layouts d3
----------

The release's layouts d3 add spare cells (run record "Spare cells") and were
filled with the same script and keep-away (fill of ``4996b1a``, whose shapes
equal those of ``924cc0b``). ``make fill-timing`` on d3, in ns:

=============  =======  ======  ==========  ==========  ==========  ==========
Level          Mode     Corner  Setup, no   Setup,      Hold, no    Hold,
                                fill        fill        fill        fill
=============  =======  ======  ==========  ==========  ==========  ==========
Partition      func     slow    +0.052      +0.049      +0.293      +0.295
Partition      func     fast    +1.456      +1.450      +0.091      +0.092
Partition      shift    slow    +68.184     +67.973     +0.293      +0.295
Partition      shift    fast    +70.582     +70.517     +0.091      +0.092
Partition      capture  slow    +8.184      +7.973      +0.293      +0.295
Partition      capture  fast    +10.583     +10.517     +0.091      +0.092
Top            func     slow    +0.048      +0.017      +0.241      +0.241
Top            func     fast    +2.910      +2.903      +0.073      +0.073
Top            shift    slow    +9.765      +9.710      +0.241      +0.241
Top            shift    fast    +11.058     +11.039     +0.073      +0.073
Top            capture  slow    +4.242      +4.065      +0.241      +0.241
Top            capture  fast    +9.217      +9.158      +0.073      +0.073
=============  =======  ======  ==========  ==========  ==========  ==========

Both levels meet setup and hold with the fill counted in every mode and
corner. The top's worst path with fill is again a scan input of ``u_part1``
in the functional mode (+0.017 ns). ``make fill-timing-check`` holds these
figures to 0 and is one of the project's checks in ``make signoff``;
``make fill-timing-check-broken`` shows it failing on a summary with one
missed setup.

Metal3 on layouts d3
--------------------

The kit's density deck on the d3 fill above found Metal3 under its minimum at
both levels, 34.97% in the partition and 34.94% at the top, whose Metal3 is
mostly the partitions'. The sign-off record run's density variants failed on
the same rule (``M3.j``, besides the listed TM2.c). On d3 the partition's
kept nets carry 56 mm of wire (44 mm on d2), and the fill kept 1.5 um from
them on Metal2 to Metal4 alike. Over and under a kept wire the space beyond
its edges is now a setting of its own. Tried on copies of the d3 build, in
the partition:

==========================  ==========  ============  ============
Space beside / over, under  Metal3      Worst setup   Worst hold
                            (deck, %)   with fill     with fill
==========================  ==========  ============  ============
1.5 um / 1.5 um             34.97       +0.049        +0.092
1.5 um / 0.5 um             35.44       +0.062        +0.098
1.0 um / 0.5 um             35.55       +0.058        +0.088
==========================  ==========  ============  ============

A run with the fill allowed right up to the wires' edges over and under them
gave 35.3% by the stage's own estimate, no more than 0.5 um. The top's scan
inputs lost 23 ps to fill 0.5 um over and under their wires (-0.006 ns), so
the top keeps 1.5 um on all three layers and meets at +0.017 ns with the
partition's new fill inside it. The partition now keeps 1.0 um beside its
kept wires and 0.5 um over and under them. The deck's figures for the
partition's final fill are Activ 38.53%, GatPoly 18.09%, Metal1 to Metal5
40.12%, 37.78%, 35.55%, 40.48% and 43.00%, TopMetal1 60.00%, and for the
top's Activ 38.67%, GatPoly 17.24%, Metal1 to Metal5 40.79%, 37.21%, 35.43%,
39.56% and 42.54%, TopMetal1 61.35%, with TM2.c the only marker at either
level. Metal3 keeps the least headroom at both levels.

Filler rules
------------

The kit's Activ and GatPoly filler tables (``run_drc.py --table=activfiller
--table=gatpolyfiller``, rules AFil.c, c1, d, e and j and GFil.d, e and i)
passed on the filled GDS of both levels, and so did its metal filler tables
(``--table=metalnfiller --table=topmetal1filler``, rules M1Fil to M5Fil a2 and
c, TM1Fil.a1 and c), which were run on the fill of ``924cc0b``. The filler
width and space rules of the kit's maximal deck (AFil.a, a1, b and i, GFil.a,
b, c, f and j, the metal fillers' a1, b and d, TM1Fil.a, b and d) were run as
a deck of their own, written for this record with the maximal deck's
expressions, since the whole maximal deck had not passed its derivations after
9 minutes on the partition's base layers alone. It found no marker at either
level. On a small layout drawn with nine faults, that deck marked AFil.a, a1
and b, GFil.c and j (twice, at both ends of the bar) and M2Fil.b, and the
kit's tables marked AFil.c, AFil.d and GFil.d, so each fault was found.

Not checked
-----------

* Sign-off's DRC and LVS of the filled GDS were not run, nor the density
  variants of sign-off. Of the kit's rule decks only the filler and density
  tables named above were run, at either level.
* The deck of the maximal deck's filler rules was run from outside the
  project and is not part of it.
* The partition's timing model at the top does not include the partition's
  fill. The partition's own paths with fill are timed at the partition.
* The keep-away is found on the layouts as they are, so every new layout
  needs ``make fill-timing`` again. ``make signoff`` runs it through ``make
  fill-timing-check``.
* Fill is counted as grounded metal, not floating, as in the run record
  "Metal fill".
