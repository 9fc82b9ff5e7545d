Spine routing
=============

Global route of the top on layouts d1 left 54 gcell edges with more wires
than free tracks at its first pass and 43 after its repair rounds::

    [WARNING GRT-9016] 5524 gcell edges exceed the adjusted capacity by 11435 tracks, and 54 have more
    wires than free tracks; the tightest area is near (1785.6, 1195.2) um.

Where the wires are
-------------------

The edges short of tracks were not in the spine's middle but at the mouth of
the north stub, where it meets the spine (x = 1,706 to 1,793 um, y = 1,188 to
1,238 um). The worst gcells there held 34 to 37 vertical wires against an
adjusted capacity of 19 to 21. The stub is 100 um wide, and two 30 um
TopMetal1 stripes take most of its TopMetal1, so its vertical wires run on
Metal2 and Metal4. All 196 north pins had their wires in it, beside the AXI
slave's and the transmit engine's connections to the spine.

The spine's horizontal use was read from the global route's guides (written
from ``groute.odb``): the number of Metal3 and Metal5 guides that cross each
gcell column between the partitions' halos, against the 514 tracks of each
layer there. West of the stubs the spine is well used, east of x = 2,400 um
less than a third. The spine's west half carries the sample buses of the east
partitions, the west partitions' partial sums and the command and
configuration buses that one register set drives into all four partitions, and
none of these can take another way. The via stacks of the supply grid cut the
horizontal capacity of the gcell columns at each stripe by about 13%, but the
short edges did not lie on those columns.

Attempts
--------

Each was judged at global route of the top, with the partition unchanged.

1. The north transmit engine in the spine, east of the stub. The engine's
   signals to the line sequencer then no longer pass the mouth. The AXI slave
   alone took the whole stub at 9% density, which left the unfenced cells too
   little room (placement 13,690 sites short), so a stub unit now gets only
   the rows it needs. Global route then failed: the free rows of the north
   stub filled with line sequencer cells, and 893 nets had to cross the stub
   between y = 1,202 and 1,901 um, where 516 tracks pass. Not kept.
2. ``test_clk``, ``test_mode``, ``scan_en``, ``test_phase`` and the 72 scan
   pins, 77 in all, on the south edge under the south stub, where the stub
   carries only the BIST controller's and the other transmit engine's
   signals. No gcell edge is short of tracks in any of the three global route
   passes. Kept, as layouts d2 (``make layout`` on ``e41b03e``).

A third attempt was not needed.

Figures
-------

=============================================  ==========  ==========
Figure                                         d1          d2
=============================================  ==========  ==========
Gcell edges short of tracks, first pass        54          0
Gcell edges short of tracks, after repair      43          0
Edges over the adjusted capacity               5,524       5,481
Spine Metal3 use, x = 1,200 to 1,800 um        74%         73%
Spine Metal5 use, x = 1,200 to 1,800 um        83%         84%
Guides with over 500 um of Metal5 and four     127         15
or more Metal4 hops
Routed nets with 20 or more Via4 cuts          111         35
Most Via4 cuts on one routed net               82          36
Routed nets with over 500 um of Metal5 and     120         3
8 or more Via4 cuts
Detailed route stage (s)                       176         61
=============================================  ==========  ==========

The Via4 counts are from ``route/final.def``. The routed layout d2 has no
router DRC, antenna or unrouted net, and the flow's timing of it is in
"Layouts d2".

Not changed
-----------

The spine's middle is as full as before (Metal3 and Metal5 at about 73% and
84%), so a metal ECO across the spine between the west partitions and the
stubs still has little room on those layers. A taller spine would give it, but
the die is at its area limit. The moved pins change the block's interface
(interface specification, "South edge") and the tree's source for ``test_clk``.
