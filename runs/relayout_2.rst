Layouts d2
==========

The top was laid out again on ``e4725b7`` with two changes: the test and scan
pins on the south edge ("Spine routing") and the ECO stage judging the west
port paths' hold in every mode at both corners. The partition's scripts did
not change, and its rebuilt layout is d1's byte for byte (``final.def``
d117cf3ae870). The top's ``final.def`` is db64a6e8cdc1. ``make layout`` took
8 min 25 s with six threads, the partition's routing included.

ECO in every mode
-----------------

Two new sessions of the route stage, one for each test mode, list the west
port paths under the ECO's hold margin of 0.1 ns on the routed layout at both
corners, and the ECO stage pads them together with the functional mode's.
On d2 none was under the margin in any mode::

    func mode: 0 port paths under 0.1 ns of hold slack
    shift mode: 0 port paths under 0.1 ns of hold slack
    capture mode: 0 port paths under 0.1 ns of hold slack

The two sessions add 44 s to the top's route stage.

Timing
------

The top's worst functional setup path moved from an internal path to the
scan input of ``u_part1``'s first chain, which now runs from the south edge
across the spine to the north-west partition, through nine hold buffers that
the shift mode's hold repair put on it. In the functional mode that input has
two cycles and an 8 ns budget, and it holds by +0.070 ns.

==============================================  ===========  ===========
Figure (ns unless named)                        Top d1       Top d2
==============================================  ===========  ===========
Setup, func, slow, flow timing stage            +0.497       +0.078
Setup, func, slow, sign-off (record run)        +0.497       +0.070
Hold, worst, sign-off (record run)              +0.073       +0.073
Flat timing, setup / hold, worst                +0.152 /     +0.070 /
                                                -0.009       +0.073
Cells                                           32,085       32,184
Hold buffers, share of cell area                1.59%        1.58%
Routed wire length (m)                          2.93         2.85
Router DRC, antennas, unrouted nets             0, 0, 0      0, 0, 0
Utilization of the top's rows                   62.9%        62.9%
Widest plain channel (um)                       30           30
==============================================  ===========  ===========

Flat timing of d2 counts the port budgets from the registers that the
hand-off's SDC names (``runs/flat_timing.rst``). Its first run read the
partitions' SPEF twice and doubled their wire capacitance, which showed as a
setup miss of 2.63 ns inside ``u_part2``. The script now reads the parasitics
once when the constraints name their references.

Not checked here
----------------

The GDS of d2 carries no fill. The layout checks (``make check-floorplan
check-layout``) passed with 70 items and the scan chains as before.
