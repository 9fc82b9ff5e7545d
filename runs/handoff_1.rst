First hand-off views
====================

``make handoff``, ``make handoff-timing``, ``make handoff-broken`` and ``make
integration-tables`` on the signed-off layouts (``route/final.odb`` starting
``b092f4969625`` for the partition and ``90bd5502d8b8`` for the top), with two
threads, on 2026-12-23. ``signoff run --only corners -j 2`` of both levels gave
the parasitics that the hand-off's were compared with.

Parasitics
----------

The flow's own extraction of the routed partition differed from sign-off's in
two ways. The routed database carries cut resistances of 2 ohm on Via1 to Via4
and 0.4 ohm on TopVia1, set by the wire estimates, where the technology LEF
and sign-off have 20 and 4 ohm. With the LEF's cut resistances put back, the
place-and-route tool's extractor still gave other figures than sign-off's on
the same rules:

========================================  ==========  ===========  ==============
Partition, 38,530 nets, nominal rules     Nets' C     Nets' R      Resistors
========================================  ==========  ===========  ==============
Sign-off                                  456.1 pF    7.56 Mohm    234,958
Flow, as routed                           468.9 pF    1.85 Mohm    177,007
Flow, with the LEF's cut resistances      468.9 pF    7.52 Mohm    236,258
========================================  ==========  ===========  ==============

Net by net, the last row had a median of 7.8% more capacitance than sign-off
(95th percentile 28%) and 0.5% less resistance. The hand-off SPEF is therefore
extracted by OpenROAD's extractor from the DEF, as sign-off does. All six files
equal sign-off's but for their date line.

The partition's timing models built on these parasitics give clock-to-output
times 33 to 82 ps later than the flow's views of ``make layout``, and the top's
9 to 92 ps later, at the slow and fast corners.

Abstracts
---------

The flow's views leave TopMetal1 open over the whole block but for the supply
pins, since the top's stripes lie on the partition's. The hand-off check
reported on them:

::

    build/bf_partition/views/bf_partition.lef: macro bf_partition, 1700.0 x 940.0 um, 339 pins, 102 pin shapes and 0 obstructions on TopMetal1
    FAIL lef: TopMetal1: 639200.0 um2 of the 1598000 um2 outline is neither obstructed nor pin
    build/malatyar_bf/views/malatyar_bf.lef: macro malatyar_bf, 3660.0 x 2220.0 um, 620 pins, 76 pin shapes and 0 obstructions on TopMetal1
    FAIL lef: TopMetal1: 3282870.1 um2 of the 8125200 um2 outline is neither obstructed nor pin

The hand-off abstracts close TopMetal1 but for the pins, with 35 rectangles
on the partition and 727 on the top, and pass. The top's own layout has five
TopMetal1 wires over partitions, between their stripes, which its flow routes
against the open views.

Timing from the views
---------------------

The first generated SDC named the driving cells with the slow corner's
library, which a fast-corner session doesn't load, and stopped there. The
driving cells now name the cell alone. The views then timed as follows, in ns:

================  ==========================  ===============  ===============
Level             Cell libraries              Setup, slow      Hold, fast
================  ==========================  ===============  ===============
``bf_partition``  kit's, revision 0.1.4       +0.077           +0.048
``bf_partition``  platform's, revision 0.1.3  +0.150           +0.086
``bf_partition``  sign-off                    +0.150           +0.086
``malatyar_bf``   kit's, revision 0.1.4       +0.368           +0.095
``malatyar_bf``   sign-off                    +0.373           +0.100
================  ==========================  ===============  ===============

All figures are of the functional mode, where both limits bind. Sign-off
reads the flow platform's copy of the cell libraries, and the flow and the
views the kit's own. With the kit's libraries the partition has 73 ps less
setup slack and 38 ps less hold slack than sign-off reports. The flow's own
timing of the routed partition, with its lower cut resistance, gave +0.079 ns
and +0.030 ns. All are positive.

Not run
-------

Sign-off's ``ir`` check was not run again, so the generated integration
figures give no functional drop for this build. The views of the new top
floorplan are still to be made.
