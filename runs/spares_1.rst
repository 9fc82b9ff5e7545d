Spare cells
===========

Release 1.4 adds spare cells to both levels (``flow/spares.tcl``), by the plan
in the specification's floorplan section: one group of 15 spares and five tie
cells in every 250 um square that holds at least 20 standard cells, and more
groups where a cell would lie over 270 um from every group. Three placements
were tried on the partition, each through ``make place-bf_partition`` and the
first two through routing.

First attempt: inserted before placement repair
-----------------------------------------------

The groups were created on their anchors right after the chains were stitched
and legalized with the rest of the cells, ahead of the placement stage's
repairs. Placement repair then took another course. Without spares it removed
4,307 of the buffers that ``repair_design`` had added and ended at +0.384 ns;
with them it removed 434, ended at -0.170 ns on the recovery of ``rst_n``
(``RSZ-0062``) and left 2,800 more cells in the rows. The routed partition met
setup (+0.022 ns), but that run also showed a fault of the insertion: the
spare registers' ``CLK`` pins were on no net, since the insertion took only
the pins of signal type SIGNAL, and ``CLK`` is a clock pin. The floorplan
check caught it::

    FAIL spare connections: 560 spare and tie cells, inputs tied and outputs
    open, 56 otherwise ['spare_00_00_sg13g2_sdfrbpq_1_0/CLK not tied', ...]

With the clock pins tied, the same insertion routed at -1.543 ns of setup with
4,281 hold buffers (36,733 um2, 4.6% of the cell area). Global routing started
from 2,656 gcell edges over their adjusted capacity against 1,032 without
spares, and its hold repair added 3,246 buffers in one pass
(``RSZ-9481``: the rows are packed where the fixes want their cells).

Second attempt: legalized with every other cell locked
------------------------------------------------------

The groups were inserted after placement repair, with every placed cell
locked during their legalization. The legalizer then put single spares up to
several hundred microns from their anchors, and the farthest standard cell
lay 464 um from a spare of one kind. The stage stopped on the reach limit.

Third attempt: free sites chosen by the flow
--------------------------------------------

The flow now finds the free stretches of every row itself (between placed
cells, macros with their halos and placement blockages) and puts each spare
in the free site nearest its group's anchor, after placement repair. No
placed cell moves, and placement ends exactly as without spares
(+0.384 ns, 34,293 cells, then 620 spares added). Every spare input is tied
low, at most eight to a tie cell, and outputs are open.

==========================================  ==============  ==============
Figure (``make layout``)                    Partition       Top
==========================================  ==============  ==============
Groups, of them added for reach             31, 3           42, 0
Spare and tie cells                         620             840
Spare area                                  8,831 um2       12,040 um2
Farthest standard cell from a spare kind    276 um          262 um
Largest spread of one group (x plus y)      153 um          not measured
Utilization with spares                     62.8% of core   64.5% of rows
Placed utilization                          67.8%           74.9%
==========================================  ==============  ==============

The routed levels, before (layouts d2 of release 1.3) and after (layouts d3),
with the flow's figures after the ECO stage:

==========================================  ============  ============  ============  ============
Figure                                      Partition d2  Partition d3  Top d2        Top d3
==========================================  ============  ============  ============  ============
Setup, slow corner, worst mode (ns)         +0.032        +0.056        +0.078        +0.050
Hold, fast corner (ns)                      +0.070        +0.090        +0.073        +0.073
Cell area (um2)                             745,726       743,626       572,405       580,494
Hold buffers (area, share)                  791 (0.86%)   516 (0.60%)   725 (1.58%)   687 (1.52%)
Router DRC, antennas                        0, 0          0, 0          0, 0          0, 0
==========================================  ============  ============  ============  ============

The top's worst setup path in the functional mode is the scan input of
``u_part1``'s chains (``scan_in[2]`` and ``scan_in[5]``), through the shift
mode's hold buffers, which the ECO stage sized; it was ``scan_in[8]`` in d2.
The check of spares (``make check-floorplan``) holds the group contents, the
ties and open outputs, the reach of 300 um and the utilization with spares;
``make check-floorplan-demo`` shows it failing on a placement with one input
of each group's first inverter cut from its tie and on a reach of 100 um. All
1,460 spares of both levels are in the final DEF.

The pictures ``bf_partition_routed.png`` and ``malatyar_bf_routed.png`` in
this folder show layouts d3.
