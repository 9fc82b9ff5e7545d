Top floorplan at the outline goals
==================================

The outline goals set at RTL freeze hold the top to 7,610,000 um2 and an
aspect ratio of 1.55 to 1.65, and the specification holds its logic to 64% of
the rows outside the partitions. The earlier top (3,660 x 2,220 um, a 280 um
spine and 200 um stubs) filled 38.7% of that area. The runs below are the
attempts to reach the goals, each judged at global route before detailed
routing, on the RTL with one shared command, configuration and BIST bus.

Crossing nets and tracks
------------------------

The wires between the west and east halves run along the spine, which has
horizontal tracks on Metal3 and Metal5 only, at 0.42 um. A spine of ``h`` um
has ``2 (h - 10) / 0.42`` of them inside the partitions' halos: 876 at
194 um and 1,029 at 226 um, before the global router keeps 50% (35% from run
a3 on) of Metal3 and 15% of Metal5 for pin access and detours. Nets crossing
three vertical cuts of run a2, counted from its netlist and placement by
``scripts/crossing_nets.tcl`` (repeaters followed to the pins they join):

==============================================  =========  ==========  =========
Interface                                       x = 900    x = 1,705   x = 2,450
==============================================  =========  ==========  =========
Sample buses (partition ``smp``)                196        196         0
Commands, shared (``cmd``)                      120        119         0
Partial sums to the adder (``psum``)            70         69          70
Configuration, shared (``cfg``)                 35         35          22
Status (``stat``)                               20         20          19
BIST, shared (``bist``)                         15         15          0
Scan chains to the partitions and ports         42         94          0
Sequencer to register file and engines          42         148         0
Inside the sequencer and register file          118        122         1
Other                                           11         17          14
Total                                           669        835         126
==============================================  =========  ==========  =========

Before the buses were shared, the same cuts carried about 500 more nets, most of
them command copies.

Runs
----

======  ==========================  =========  ==========  ======  ===============================  ==========================
Run     Change                      Spine, um  Rows used   Aspect  Global route                     After detailed route
======  ==========================  =========  ==========  ======  ===============================  ==========================
a1      outline from the target     194        61.0%       1.645   overflow: 996 nets across        not routed
        (aspect window's end),                                     x = 1,807 um, 774 tracks,
        engines, AXI and BIST in                                   192% near the north stub's
        the stubs                                                  mouth
a2      spine at the area goal      226        53.1%       1.620   no overflow; setup -0.884 ns     not routed
                                                                   (AXI request into the register
                                                                   file 900 um away), hold -2.730
a3      a1 with the AXI slave at    194        61.0%       1.645   overflow: 1,176 nets, 1,101      not routed
        the stub's foot, register                                  tracks, 170% near (1382, 950)
        file fenced by the stub,
        Metal3 kept 35%
a4      a3 at 210 um                210        57.2%       1.633   overflow: 1,210 nets, 1,139      not routed
                                                                   tracks, 149% near (1685, 1195)
b1      a3 at 226 um                226        53.1%       1.620   no overflow, setup +0.503        setup +0.121, hold
                                                                                                    +0.075; hold buffers
                                                                                                    3.42% of cell area
b2      b1, tree skew bounded to    226        53.1%       1.620   setup +0.337, hold +0.051        setup +0.321, hold
        0.1 ns                                                                                      +0.047; hold buffers
                                                                                                    1.98%; 17 port buffers
                                                                                                    over their load limit in
                                                                                                    the test modes
c1      b2 with two plain channels  226        64.2%       1.620   no overflow, setup +0.252;       not routed
        of six rows (22.7 um)                                      hold buffers 3.1%
c2      c1 with delay cells in the  226        64.2%       1.620   no overflow, setup +0.310        setup -0.367 (scan input
        routed hold repair                                                                          through delay cells), hold
                                                                                                    buffers 2.00%
c3      c2 with the shortest delay  226        64.2%       1.620   no overflow                      setup -1.150, hold buffers
        cell only                                                                                   3.69%
======  ==========================  =========  ==========  ======  ===============================  ==========================

Every die is 3,510 um wide. Its height is 1,940 um plus the spine, so the area
is 7,490,340 um2 at 194 um, 7,546,500 um2 at 210 um and 7,602,660 um2 at
226 um, all within the goal.

Diagnosis
---------

At 194 and 210 um the spine holds its logic at 57 to 61% and carries 800 to
1,200 nets across its middle, where the router counts 770 to 1,140 tracks. The
hot spots sit where the stubs' wires enter the spine and where the register
file meets the sequencer. Sharing the partitions' buses removed the largest
group of copies, and moving the AXI slave and the register file moved the hot
spot without removing it. The remaining long wires (the east partitions'
samples, the west partitions' sums, one command bus) are needed by the data
flow.

At 226 um the spine routes. Run b1 showed a second cause of trouble: the tree
builder clocked the west input registers 0.36 ns after the mean arrival that
the port budgets count from, to give their inputs setup, and 1,767 of the 2,100
hold buffers then sat on those inputs. Bounding the skew to 0.1 ns (b2)
brought hold buffers to 1.98%. Two plain channels of 22.7 um along the spine
(c1 to c3) gave the rows 64.2% and routed globally, but denser west-end rows
again took hold buffers over the limit, and delay cells that mended that cost
the scan inputs their setup.

Up to release 1.0 the top was therefore built as run b2, with the test modes'
port buffers given the drive that their wires need (the final run below), and
the utilization miss stood on the pending list. The runs on the current flow,
at the end of this record, replace it.

Final run
---------

Run b2 left 17 port buffers on the scan outputs over their load limit in the
shift and capture modes (``max_length5645`` at 0.41 pF against 0.30 pF). The
scan outputs are held low outside test mode, so the functional repairs never
timed those wires, and the port buffers are kept from repair. The test modes'
routed sessions now give such a buffer a ``sg13g2_buf_4`` in place.

===============================  =========  =========
Figure                           b2         final
===============================  =========  =========
Setup, func, slow (ns)           +0.321     +0.320
Hold, worst mode and corner      +0.047     +0.047
Hold buffers, share of cells     1.98%      1.98%
Pins over a limit, test modes    17         0
Router DRC, antennas             0, 0       0, 0
===============================  =========  =========

The figures are the flow's own timing of ``make layout``; sign-off's are in
its run record.

ECO after routing
-----------------

Flat timing of the final run (``make flat-timing``) missed hold at the fast
corner in the functional mode::

    hold: worst slack -0.003875 from adc1_data[76] to u_sample_input.input_data[172]$_DFF_PN0_/D

The top's own timing gave that path +0.079 ns. Flat timing counts the west
port budgets from the mean clock arrival over every register of the die, the
partitions' included, and the top's timing from the mean over its own
registers, so the flat analysis reads the west inputs 0.083 ns tighter. The
scripted ECO stage (``flow/eco.tcl``, run by ``make`` after the routed hold
repairs) finds the port paths of ``adc*`` and ``tx_strobe`` with less than
0.1 ns of hold slack on the routed top, puts one ``sg13g2_buf_1`` before each
register pin, and routes the changed nets again. It found six.

====================================  ===========  ===========
Figure                                Before ECO   After ECO
====================================  ===========  ===========
Flat hold, func, fast (ns)            -0.004       +0.006
Top's own hold, func, fast (ns)       +0.079       +0.079
Top's own setup, func, slow (ns)      +0.320       +0.321
Hold buffers, share of cell area      1.975%       1.983%
Router DRC, antennas                  0, 0         0, 0
====================================  ===========  ===========

The flat figures are from the functional fast corner alone, run on each
layout; the whole flat table of the final layout is in the flat timing record.

Port buffers in the test modes, second round
--------------------------------------------

The first whole sign-off run of the ECO'd top failed one item class::

    fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst max_length5680/X 301.5 fF (at most 300)
    fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst max_length5680/X 301.5 fF (at most 300)

The flow's estimate had read that ``sg13g2_buf_1`` under 300 fF, and sign-off's
extraction reads some wires heavier. The routed test-mode sessions now give every
port buffer over 270 fF a ``sg13g2_buf_4`` in place, and touch no other cell.

=======================================  ==========  =========
Figure                                   Before      After
=======================================  ==========  =========
Port buffers over their limit, sign-off  1           see the sign-off record
Setup, func, slow (ns, flow)             +0.321      +0.321
Hold, func, fast (ns, flow)              +0.079      +0.079
Hold buffers, share of cell area         1.983%      1.983%
=======================================  ==========  =========

Plain channels on the current flow
----------------------------------

The c runs were judged before the cause of their hold growth was found: the
west input registers lacked hold margin against the derated clock latency,
which the clock-tree stage now mends with one delay cell each. The channels
were therefore built again on the current flow (delay cells after the tree,
the bounded skew, the test modes' port buffers and the ECO stage). The
spine's horizontal demand at global route of b2, summed from the route guides
on Metal3 and Metal5 in bands of one row, is nearly even over its height (30
to 56 mm a band on Metal3), so the position of the channels was chosen by the
global router's result.

======  ==================================  =========  ===================================  ================================
Run     Channels                            Rows used  Global route                         After detailed route
======  ==================================  =========  ===================================  ================================
c4      six rows at a third and two thirds  64.3%      overflow: 1,733 gcell edges short,    not routed
        of the spine, across the core                  204% near the north stub's mouth
                                                       (1800, 1195)
c5      c4 at seven rows, with the rows     63.0%      overflow: 323 edges, 166% at the     not routed
        kept within 350 um of the stub                 stub's mouth
c6      six rows along the partitions'      64.3%      overflow: 262 edges, 165% near       not routed
        halos, across the core                         (1742, 1195)
c7      seven rows along the halos, rows    63.0%      no overflow, setup +0.615, hold      not routed: 32 um from a
        kept within 350 um of the stub                 +0.073, hold buffers 1.57%           partition's edge to the first
                                                                                            row, against 30
c8      c7 one row off the halos            63.0%      no overflow, setup +0.608, hold      setup -1.010 (a scan input),
                                                       +0.074, hold buffers 1.48%           5 antenna nets
c9      c8 with the two fixes below         63.0%      no overflow, setup +0.592 before     setup +0.320, hold +0.076,
                                                       repair, hold +0.074                  hold buffers 1.56%, DRC and
                                                                                            antennas 0
======  ==================================  =========  ===================================  ================================

Channels across the whole core pushed the spine's logic into fewer rows over
its whole length. The placed wire length after the tree grew by a quarter
(3.09 against 2.47 m in c4), and the overflow gathered around the register
file and at the stub's mouth, where the crossing wires already meet. Keeping the rows within
350 um of the stub left that place as in b2, and channels beside the halos
leave the rows in the middle of the spine, where the sequencer's wires run,
unbroken. Run c7 routed globally, but a channel that starts at the halo adds
the halo's 5 um to its width.

Run c8 missed setup after routing on one path, from ``scan_in[13]`` to
``u_part1/scan_in[5]`` in the functional mode. The hold repair of the shift
mode had put a ``sg13g2_buf_1`` at the start of the wire to the partition
(1.34 ns into 0.284 pF), and a session of the shift mode does not see the
functional mode's setup. The ECO stage now mends such paths by sizing alone,
which keeps every cell and net; on c8 it took the path to +0.240 ns by one
larger buffer, and the path then kept 0.57 ns of shift hold at the fast
corner. The five antenna nets were scan input nets that run on TopMetal1 from
the north pins to a gate in the spine, where the router found no free site
for a diode. Every gate more than 400 um from the input pin that drives it now
gets a diode at global route (37 in c9), while the rows can still make room.
On c9 the ECO stage found no functional setup miss, so its sizing step did not
run there.

=======================================  =====================  ===================
Figure                                   b2 (release 1.0)       c9
=======================================  =====================  ===================
Rows outside the partitions (um2)        923,687                780,829
Rows used by the top's cells             53.3%                  63.0%
Widest plain channel                     30 um                  30 um
Die, aspect                              7,602,660 um2, 1.620   7,602,660 um2, 1.620
Nets across x = 900 / 1,705 / 2,450 um   677 / 796 / 131        715 / 812 / 139
Tracks along the spine (Metal3, Metal5)  1,029                  1,029
Wire length after the tree (m)           2.47                   2.59
Global route overflow                    none                   none
Setup at global route, before repair     +0.427                 +0.592
Setup, func, slow (ns)                   +0.420                 +0.320
Hold, worst mode and corner (ns)         +0.073                 +0.076
Hold buffers, share of cell area         1.48%                  1.56%
Routed wire length (m)                   2.71                   2.88
Router DRC, antennas                     0, 0                   0, 0
Chains of the top                        1,302 to 1,303         1,302 to 1,303
=======================================  =====================  ===================

The figures are the flow's own (``make layout``), the crossing nets are counted
on the global-route layouts by ``scripts/crossing_nets.tcl``, and the tracks
are ``2 (h - 10) / 0.42`` for the 226 um spine. The floorplan check passes
with 63.0% against 64% within 3 points, and every plain channel at 30 um or
less, so the utilization row was taken off the pending list. Sign-off's,
flat timing's and equivalence's figures for c9 are in their own records.
