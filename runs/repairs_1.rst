RTL repairs after the freeze
============================

Three faults of the RTL were shown at the block's ports, each against the
specification, and repaired together so that both levels are laid out and
signed off once (layouts d4).

Faults and the bench runs that show them
----------------------------------------

The bench gained cases for each fault, written from the specification and run
on the RTL of release 1.4 first, where each failed:

=====================================  ===============================================
Case (bench run)                       Result on the RTL of release 1.4
=====================================  ===============================================
Late interval after a deep one         48 of 48 words of interval N + 1 wrong,
(``overrun``)                          ``STATUS.OVERRUN`` 0000, expected 1111
Transmit distances far apart           the far line's 8 words wrong, ``OVERRUN`` 0000
(``overrun``)
Widest aperture, steepest steering     24 of 24 words wrong, ``OVERRUN`` 0000
(``overrun``)
Lines at (-300, 0) and (300, -100),    interval N dropped after 1 of 2 groups,
third strobe 2 periods after ``Q``     ``SEQ_OVERRUN`` set, in both passes
(``overrun``)
Strobe on ``clk`` edge 3 to 12 after   ``INTERVALS`` 0 for edges 3 to 9, expected 1;
a core reset (``reset_core``)          no ``STROBE_ERR`` for strobes without a valid
                                       on edges 6 and 9
=====================================  ===============================================

The cases were first written as three runs of their own and then folded into
``overrun`` and ``reset_core``, since sign-off takes twelve runs at most. The
``overrun`` run's earlier late-read interval (``APERTURE`` 340) overran only
through the wrong release margin: with the margin repaired it gave 0 of 144
words wrong and ``OVERRUN`` 0000, and the three cases above took its place.

Causes and repairs
------------------

* Overrun check. The crossbar flagged a read only when its word was the one
  being written or the next to be overwritten, so it saw ages modulo 192. Each
  partition now counts the periods since each of the last four strobes, the
  commands carry the interval's number (``cmd_interval[1:0]``), the engine takes
  each read's exact age when it forms the request, and the crossbar judges the
  age modulo 384 at the grant (specification, section "Overrun").
* Release margin. ``line_span`` negated a 12-bit component at 13 bits, so a
  negative component beside a non-negative one added 4096. The magnitude is
  now taken in 12 bits. No other magnitude in the RTL is widened that way.
* Register file clear. It was released 10 cycles after the core synchronizer,
  only for a four-state simulation in which ``axi_aclk`` was unknown until the
  core's release. It is now released from the second stage of its own
  synchronizer, on edge 4. The four-state reset check now starts the AXI clock
  gate's enable register from 0 and from 1, as silicon does, and a copy with
  the register left unknown must fail (``make reset-x-axi-unknown``, run
  record "Netlist checks").

Cost of the overrun check
-------------------------

The partition's outline was sized automatically until then. The first form of
the check (eight 15-bit counts, two bits of ``h div 192`` in every queued
request) grew it to 1,700 x 980 um and the top to 3,510 x 2,246 um, over the
die's area goals. The outline was fixed at the frozen 1,700 x 940 um, and the
check was trimmed to what its argument needs: four counts, since a partition
holds at most two commands of an interval by the time the strobe two
intervals later comes, 14 bits, since ``t`` is at most 8,447 in a valid
configuration, and one position bit, since a request is granted within 64
periods of its forming. A monitor on the request queues, added to the
simulation of the bench's ``workload``, ``tight`` and ``collision`` runs and
not kept, saw no request wait more than 53 cycles from its queue to its grant.

======================================  ===========  ===========  ===========  ===========
Partition, at synthesis and floorplan   Release 1.4  First form   One bit      Kept
======================================  ===========  ===========  ===========  ===========
Cells                                   28,089       30,535                    29,651
Registers                                            7,579                     7,401
Cell area with scan flops (um2)                      696,597      686,251      678,526
Utilization of the 1,700 x 940 um       62.0%                     64.9%        64.2%
core outside the macros
======================================  ===========  ===========  ===========  ===========

The first form was floorplanned only on the grown outline (61.7% of its core).
"One bit" is the first form with one position bit in place of two. The cells
and registers are synthesis's, the areas and utilizations the floorplan
report's, and release 1.4's figures those of its sign-off ``size`` check and
``make check-floorplan``.

With the spares the kept form fills 65.0% of that core, the edge of the
target's 3 points (``make check-floorplan``).

Layouts d4
----------

``make layout`` on the repaired RTL, with the same floorplans, chains and
spares (partition ``final.def`` starting ``a32a3c5487bc``, top
``8aa0aeb52050``). The top's global route left no gcell edge short of tracks.
Flow figures at the slow corner for setup and the fast corner for hold:

==========================  ===================  ===================
Figure                      Partition            Top
==========================  ===================  ===================
Setup slack                 +0.119 ns            +0.081 ns
Hold slack                  +0.055 ns            +0.072 ns
Hold buffers                660, 5,548 um2       636, 8,457 um2
Cell area after routing     780,653 um2          583,409 um2
Router DRC, antennas        0, 0                 0, 0
==========================  ===================  ===================

Sign-off's figures of these layouts are in the run record of the sign-off and
release runs of release 1.5.
