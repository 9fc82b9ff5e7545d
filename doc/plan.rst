Malatyar-BF specification
=========================

Malatyar-BF is the receive beamformer of a 3D ultrasound probe with a
128-element sparse spiral array. It takes 12-bit samples of all elements at
25 MS/s, computes the focusing delay of every element for every focal point
with incremental square-root engines, reads the delayed samples from an echo
history, weights them with a per-element apodization and sums them into
beamformed samples. At ``LANES`` = 4 it forms 8 receive lines of 320 focal
points in every 30,000-cycle transmit interval and sends them east as tagged
32-bit words. It is built in IHP SG13G2 at 150 MHz as a top level,
``malatyar_bf``, with four instances of one hardened partition,
``bf_partition``. Ports and registers are given in :doc:`interface`.

Sizes
-----

=============================  ==================================================
Item                           Value
=============================  ==================================================
Elements                       128, partition ``p`` holds elements ``32p`` to ``32p + 31``
Lanes per partition            ``LANES``, 2 to 4 (the only sizing parameter)
Lines                          ``LINES = 2 x LANES``; lane ``j`` owns lines ``j`` and
                               ``j + LANES``
Focal groups per interval      ``G`` (register), 4 focal points per line each
Echo history                   192 sample periods of 32 elements per partition
Sample banks                   6 x ``RM_IHPSG13_1P_256x48_c2_bm_bist`` per partition
Delay-state memory             1 x ``RM_IHPSG13_2P_256x32_c2_bm_bist`` per partition
Clock                          ``clk`` 150 MHz (6.667 ns), 6 cycles per ADC period
=============================  ==================================================

Distance unit
~~~~~~~~~~~~~

All distances are integers in one unit: half the path that sound travels in
one ADC period, 1540 m/s x 40 ns / 2 = 30.8 um. A total path of ``P`` units
is ``P / 2`` sample periods, and a focal point at depth ``d`` units on the
axis is reached by its echo at about period ``d``.

Arithmetic
----------

Every value below is exact integer arithmetic; ``>>>`` is an arithmetic shift
(floor), ``isqrt(n)`` is the largest ``r`` with ``r * r <= n``.

Inputs
~~~~~~

===========================  ============  ==========================================
Quantity                     Width         Meaning
===========================  ============  ==========================================
``x(e)``, ``y(e)``           9, signed     element position, units
``w(e)``                     10, unsigned  apodization weight
``ux(l)``, ``uy(l)``         12, signed    line direction, LSB 2^-14
``uz(l)``                    16, unsigned  line direction, LSB 2^-16
``d0``                       14            first focal depth, units
``S``                        4             focal step, 1 to 15 units
``G``                        7             groups per interval, 1 to 127
``zv``                       10            virtual source distance behind the array
``rmax``                     9             bound on ``sqrt(x^2 + y^2)`` over elements
===========================  ============  ==========================================

The configuration is valid when ``d0 >= 128``, ``d0 + (4G - 1) S <= 8191``,
``|ux| <= 2047``, ``|uy| <= 2047``, and ``rmax`` lies between
``isqrt(x^2 + y^2) + 1`` and ``isqrt(x^2 + y^2) + 8`` for the outermost
element, and ``rmax^2 <= 1022 (d0 - 64)``. No configuration stops the block,
and an invalid one gives wrong sums. Whether the groups of a valid one are
formed within the history depends on the load (see "Budgets"), and a group
that is not sets ``STATUS.OVERRUN``.

Focal points
~~~~~~~~~~~~

Focal point ``k`` (0 to ``4G - 1``) of every line is at depth
``d(k) = d0 + k S``. Group ``g`` holds focal points ``4g`` to ``4g + 3`` of
all lines.

Receive distance
~~~~~~~~~~~~~~~~

For element ``e`` and line ``l``::

    a(e,l) = (ux(l) * x(e) + uy(l) * y(e) + 8192) >>> 14        8 bits, signed
    b(e)   = x(e)^2 + y(e)^2                                     17 bits
    D(e,l,k) = d(k)^2 - 2 d(k) a(e,l) + b(e)                     27 bits
    R(e,l,k) = isqrt(D(e,l,k))                                   14 bits

``a`` is the projection of the element on the line and ``D`` the square of the
distance from the focal point to the element. With ``d >= 128 >= 2 |a|``,
``R`` never decreases from one focal point to the next, and it grows by at most
``S`` per step.

Transmit distance
~~~~~~~~~~~~~~~~~

The transmit is a diverging wave from a virtual source ``zv`` behind the
array centre::

    v(l)   = (zv * uz(l) + 32768) >> 16                          10 bits
    Q(l,k) = d(k)^2 + 2 d(k) v(l) + zv^2                         27 bits
    T(l,k) = isqrt(Q(l,k)) - zv                                  14 bits

``0 <= T(l,k) <= d(k)``, and ``T`` differs from line to line, so every group
carries ``LINES x 4`` transmit distances.

Sample index and history address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    t(e,l,k) = (T(l,k) + R(e,l,k) + 1) >> 1                      14 bits
    h        = (b_int + t) mod 192
    bank     = (h mod 6 + (e mod 32) div 4) mod 6
    address  = 8 (h div 6) + (e mod 32) div 4
    lane     = (e mod 4), bits 12 lane + 11 to 12 lane of the word

``b_int`` is the interval base: the partition's history position at the
interval's strobe. The sample read is that of element ``e`` at period ``t``
counted from the interval's strobe, which may lie beyond the next strobe.

Sums
~~~~

::

    psum(p,l,k)   = sum over e in partition p of w(e) * s(e, t(e,l,k))     27 bits, signed
    y(l,k)        = psum(0,l,k) + psum(1,l,k) + psum(2,l,k) + psum(3,l,k)  29 bits, signed
    sample(l,k)   = (y(l,k) + 256) >>> 9                                   20 bits, signed
    bf_data       = {l[2:0], k[8:0], sample(l,k)}

The bounds 32 x 2048 x 1023 < 2^26 and 128 x 2048 x 1023 / 512 < 2^19 show that
no sum overflows and the 20-bit result needs no saturation.

Data flow
---------

Sample history
~~~~~~~~~~~~~~

``sample_writer`` registers the bus at the partition port and forms two 48-bit
words a beat: word ``(h, g)`` holds elements ``4g`` to ``4g + 3`` (within the
partition) of period ``h``. Beat ``v`` gives groups ``2v`` and ``2v + 1``,
which land in two different banks. The history position ``h`` is kept in mixed
radix (``h div 6`` from 0 to 31, ``h mod 6`` from 0 to 5), counts periods
and is never reset by a strobe; its value at each strobe is latched as the
interval base. Every word stays 192 periods before it is overwritten.

After a reset the writer discards samples until the first strobe. That strobe
sets ``h`` to 0 and starts beat counting, in every partition and in the line
sequencer alike, so all copies of ``h`` agree however the reset was timed.

Bank mapping
~~~~~~~~~~~~

Word ``(h, g)`` is in bank ``(h mod 6 + g) mod 6`` at address
``8 (h div 6) + g``. Requests of one cycle lie a few periods apart (one focal
point of one element on neighbouring lines): periods closer than six apart
never share a bank, and equal periods share the word and are merged.

Delay engines
~~~~~~~~~~~~~

Each of the ``LANES`` engines walks the same sequence of pairs in every group:
for element 0 to 31, for the lane's line ``j`` and then ``j + LANES``, the
four focal points of the group. For one (element, line) pair the engine reads
the state ``(R, e)`` of the pair's last focal point (``e = D - R^2``, so
``0 <= e <= 2R``) from the delay-state memory, steps four focal points and
writes the new state back::

    D1(k)  = 2 S (d(k) - a) + S^2                 D(k + 1) - D(k)
    E(i)   = e + D1(k') + ... + D1(k' + i - 1)    k' = 4g - 1, i = 1 to 4
    j(i)   = largest j with 2 j R + j^2 <= E(i)   adds and compares, j < 64
    R(4g + i - 1) = R + j(i)

In group 0 of an interval (``cmd_first``) no state is read. Because
``D = (d - a)^2 + (b - a^2)``, the engine starts from ``R = d(k) - a`` with
``E = b - a^2``. The last rule of a valid configuration keeps ``j`` below 512
there, so the search spans 9 bits, against 6 in the other groups. The state word is ``{e[14:0], R[13:0]}`` at address
``{e[4:0], l[2:0]}``. Each lane owns one slot in four on each port of the
memory: lane ``j`` reads on port A in cycles ``4n + j`` and writes on port B
in cycles ``4n + j`` as well, a whole number of windows later, so each port
serves at most one lane a cycle and no grant or stall moves a slot. An engine
that has no room in its request queue for four more requests, or no command,
skips its window. A lane's queue holds 33 requests (32 stored and the head),
and a window is taken only while the queued requests and those still in the
engine's pipeline number at most 29. The queue must cover the pipeline and the
wait for the other lanes, whose windows come up to three cycles later.

The engine computes ``t``, ``h``, bank and address in its last stage, from
``T`` of the command and ``b_int``. A request holds only its bank, ``h div 6``
and ``(h div 192) mod 2`` (see "Overrun"). Every lane queues the requests of a
group in the same order, so the crossbar derives the element, line, focal point
and accumulator set of issue ``n`` of a group from ``n``.

Gather crossbar
~~~~~~~~~~~~~~~

The crossbar issues the heads of all lane queues together once every lane has
one. In each cycle it merges heads that ask for the same word, gives each bank
to one word and retries the rest in the next cycle. The next issue waits until
every head of the current one is served. Priorities on a bank, highest first:
a sample write that waited one cycle, the lowest requesting lane, a new sample
write. A new write that loses waits one cycle and then wins, so no write waits
longer. The banks that the writer will use are known one cycle ahead, so the
grant needs no result of the current cycle but the queue heads.

Each bank's read data is registered at the macro pins. One cycle later every
lane selects its bank's word and its element from the word, with no logic
before the first register.

Apodization and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apodizer`` multiplies each sample by ``w(e)`` from ``element_table``.
``line_accumulator`` holds two sets of ``LINES x 4`` 27-bit accumulators. A
group accumulates into one set while ``psum_output`` sends the other set's
sums, in line order and focal order, under credits. A group can start only on
a free set, so a partition that runs ahead holds at most two finished groups.
A partition frees a command entry when its engines have queued all of the
group's requests (``cmd_free``), and buffers one command ahead.

Overrun
~~~~~~~

A granted read of period ``h_req`` is safe when its age, the number of periods
from ``h_req`` to the writer's current period, lies between 1 and 190.
Otherwise the sample is being written, not yet written or overwritten, and the
partition sets its sticky ``stat_overrun`` flag. The sums are still formed and
sent.

The age is judged over more than a history, whatever held the read back. Each
partition counts the periods since each of the last four strobes, up to
16,383, and every command carries its interval's number modulo 4
(``cmd_interval``). When an engine forms a request, it takes the read's age
from its interval's count and ``t``. An age outside -64 to 190 sets the flag
at once. Otherwise the request carries its period modulo 384 (``h`` and
``(h div 192) mod 2``), and the crossbar counts the age modulo 384 at the
grant. That count is exact while a request is granted within 64 periods (384
cycles) of being formed. A request waits behind at most 33 issues, each served
in a few cycles, since a new write loses to a read and then blocks its bank for
one cycle, and a bank takes at most two writes a period. In the bench's
``workload``, ``tight`` and ``collision`` runs, with a monitor on the request
queues added to the simulation, no request waited more than 53 cycles from its
queue to its grant. No read is more than 179 periods ahead when its request is
formed: a group is released only once the count reaches its threshold, which is
at least ``(T + d + 5) / 2`` for the largest ``T`` and depth ``d`` of the
group, while ``R`` is at most ``d + 362`` for any element. A count saturates
only where every read of a valid configuration is over 190 periods old (``t``
is at most 8,447 there). An
interval's count is needed until its commands' requests are formed. The last
group of interval ``N`` is released before the strobe of ``N + 2``, a
partition then holds at most two of its commands (its credits), and the count
is reused at the strobe of ``N + 4``, at least 512 periods later.

Groups can be formed more than a history after their oldest samples. An
interval waits for the previous interval's last release, so with strobes at
the least legal spacing after a deep interval, the early groups of the next
are held for hundreds of periods past their threshold. The threshold itself
waits for the largest transmit distance over the lines, and the margin
``M(g)`` at the widest aperture and steepest steering exceeds the history.
Such groups overrun and set the flag.

Top units
---------

====================  =============================================================
Unit                  Function
====================  =============================================================
``clock_reset_unit``  AXI clock gate and forwarded ``axi_aclk``, reset
                      synchronizers, phase generator, five clock muxes
``sample_input``      West input registers and one spine stage per bus, equal
                      depth for all four buses
``tx_delay_engine``   Two engines; engine ``m`` computes ``T(l,k)`` for lines
                      ``l`` with ``l mod 2 = m``, one focal point at a time, by the
                      same add-and-compare search as the receive engines
``line_sequencer``    Copies the shadowed registers at each strobe, keeps the
                      history position ``h``, releases groups, sends commands
                      on one bus to all four partitions
``psum_adder``        Four 8-word FIFOs, adds the four partial sums of one tag,
                      rounds and drives the east port
``axi_lite_slave``    AXI4-Lite slave in the AXI domain
``register_file``     Registers, in the core domain; element table writes on one
                      bus with a valid for each partition
``mbist_controller``  March C- over all 28 macros through the partitions'
                      collars, on one bus that all partitions share
====================  =============================================================

Group release
~~~~~~~~~~~~~

The line sequencer counts periods ``q`` from the strobe of the interval that it
is sequencing; this count runs on past the next strobe until the interval's last
group is released. Group ``g`` is released when all of these hold:

* its transmit distances are ready,
* every partition has a command credit,
* ``q >= ((Tmax(g) + d(4g + 3) + M(g) + 1) >> 1) + 2``, with ``Tmax(g)`` the
  largest ``T(l, 4g + 3)`` over the lines and the margin::

      A    = (max over l of (|ux(l)| + |uy(l)|) * rmax + 16383) >> 14
      M(g) = A + ceil(rmax^2 / (2 d(4g + 3)))

``A`` bounds ``|a|`` and ``rmax^2`` bounds ``b``, so ``R^2 <= d^2 + 2 d A +
rmax^2 <= (d + M)^2`` and ``R <= d + M``: every sample of the group has then
been written for at least two periods. The margin is a few periods for deep
groups, where ``R`` is close to ``d``, which leaves most of the history's 192
periods for the group to be formed.

The interval's groups are released in order. If the strobe of interval
``N + 2`` comes before interval ``N`` has released its last group, the rest of
interval ``N`` is dropped and ``STATUS.SEQ_OVERRUN`` is set.

Latencies
~~~~~~~~~

===========================================  ==========  =======
Path                                         Edges       Limit
===========================================  ==========  =======
West port to bank write                      4, +1 wait  6
Last partial sum to east port                4           6
===========================================  ==========  =======

West: ``sample_input`` input register, spine register, partition port register,
SRAM write (bank select is combinational ahead of it), and at most one cycle of
write wait. East, counted from the edge that loads the partition's partial-sum
port register: that register, the adder's input register at the top side, the
add stage, and the round-and-tag stage, which is the output register of
``bf_data`` and ``bf_valid``. A FIFO that holds words adds no edge for the last
of the four sums, because the adder reads the FIFOs' heads and the words
arriving in that cycle together.

Clocks and resets
-----------------

=============  ==========  ===========================================================
Clock          Period      Source
=============  ==========  ===========================================================
``clk``        6.667 ns    Port, north edge
``axi_clk``    13.334 ns   Clock gate on the top's core clock, enable toggling every
                           cycle; forwarded as ``axi_aclk``
``test_clk``   20 ns       Port, south edge, asynchronous to ``clk``, defined in every
                           mode
``shift_phN``  80 ns       Phase gate ``N`` on ``test_clk``, shift mode
=============  ==========  ===========================================================

``axi_clk`` is a gated branch of the core tree, so its crossings with ``clk``
are timed as synchronous paths. The gate's enable flip-flop toggles in every
cycle through both resets and is cleared for one cycle when the core reset is
released (see "Resets" in :doc:`interface`).

The register file and the AXI slave are cleared synchronously, by resets that
pass both assertion and release through flip-flops with no asynchronous
clear. The register file's clear is released 2 cycles after the core reset,
so the first strobe that the core takes reaches it after the release (see
"Resets" in :doc:`interface`). All other core
registers use the asynchronously asserted, synchronously released core reset.
The phase counter on ``test_clk`` has its own synchronizer on ``test_clk``. In
``test_mode`` every synchronizer but the register file's is bypassed and
``rst_n`` acts directly.

Test
----

The phase generator is a two-bit counter on ``test_clk`` and four
``sg13g2_lgcp_1`` gates on ``test_clk``. Gate ``p`` is enabled when
``scan_en`` is low or the count is ``p``: in shift it passes one pulse in four
(``shift_ph0`` to ``shift_ph3``, 20 ns apart, 80 ns period), in capture every
pulse. The gates have no test enable, since one would pass every pulse in
shift. The counter is cleared while ``rst_n`` is low, so it is 0 at the first
``test_clk`` edge after release, and drives ``test_phase[1:0]``.

Partition ``p``'s clock is a mux of ``clk`` and phase ``p``, and the top's
core clock a mux of ``clk`` and phase 0, all selected by the static
``test_mode``. The AXI clock gate sits on the top's muxed core clock. Every
flop is a scan flop except the phase counter's two, which clock nothing but the
phase gates. Every functional clock gate has its test enable on ``scan_en``.
Each partition has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
the top four on bits 32 to 35; a chain holds flops of one phase only.

The scan ports of partition ``p`` are timed against ``shift_ph<p>`` and the
top's against ``shift_ph0``, with the 8 ns budget. A scan connection between
two phases needs a lockup latch (``sg13g2_dllrq_1``), and chains are stitched
so that none is needed. No chain ends on the first stage of a synchronizer.

Budgets
-------

Throughput at ``LANES`` = 4, per partition and interval:

==============================================  ==========  ===========  =======
Resource                                        Demand      Capacity     Load
==============================================  ==========  ===========  =======
Lane issue slots (32 x 8 x 320 reads)           81,920      4 x 30,000   68%
Bank writes (5,000 periods x 8 words)           40,000      6 x 30,000   22%
Delay-state reads and writes, each              20,480      30,000       68%
Echo history span of one group                  about 90    192 periods
==============================================  ==========  ===========  =======

One group needs at least 256 issue cycles (64 pairs a lane, four focal points
each), so 80 groups need 20,480 cycles before any lost grant. A read meets a
bank that is being written with probability 2/9, which takes most of the slack
between 68% and 100% of issue. The cycle-accurate model of the queues and the
crossbar gives the measured figures in :doc:`model_figures`.

Bit widths follow from the configuration rules: ``d <= 8191`` and ``|a| <= 64``
give ``D < 2^27`` and ``R < 2^14``, so the state word ``{e, R}`` takes 29 of
the memory's 32 bits. ``t < 2^14`` covers every sample index of a valid
configuration, and ``h`` needs 8 bits in mixed radix (5 + 3).

The SRAMs read 5.32 ns after the clock at the slow corner, 5.59 ns with the 5%
derate, and need 0.85 ns (address) to 1.08 ns (data) of input hold. Their
clock pins are therefore clocked about 1.1 ns ahead of the partition's flops,
from a short branch of the tree. A lead of 0.8 ns would leave the data-pin hold
0.13 ns short at the slow corner for a 2.0 ns flop branch (``sg13g2_sdfrbpq_1``
gives 0.376 ns clock-to-output), so that about 640 register-fed data pins
would each need a delay cell. The 1.1 ns lead gives the read path about 1.8 ns
of slack and leaves about 4.9 ns for the crossbar loop into the positive-setup
pins ``A_MEN`` and ``A_WEN``.

Floorplan
---------

=================  ===============================================================
Object             Size or place
=================  ===============================================================
Die                3,510 x 2,166 um (7,602,660 um2, 1.620 : 1), with edge gaps of
                   5 um on the west and east and 30 um on the north and south
Partitions         1,700 x 940 um each; ``u_part1`` north-west and ``u_part2``
                   north-east in R0, ``u_part0`` south-west and ``u_part3``
                   south-east in MX, so that every partition's pins face the spine
Spine              horizontal band through the middle, full width, 226 um tall
Stubs              a vertical band 100 um wide between the two north partitions
                   and another between the two south ones
=================  ===============================================================

The stubs are 100 um wide because the partitions' TopMetal1 stripes, at a
pitch of 100 um, must line up with one top-level stripe grid, so the distance
between the west and east partition origins is a multiple of 100 um. The north
stub also carries the wires of the 119 north pins (AXI4-Lite, ``clk``, resets
and BIST) to the spine, and the south stub those of the 77 south pins
(``test_clk``, test controls and scan). With all 196 on the north edge, the
north stub's mouth held more wires than tracks at global route. The north and south
edge gaps hold the two supply bars of each edge, and the west and east gaps
only the partitions' halos.

The top's cells (491,238 um2 with scan flops at synthesis) would fill 64% of
the rows outside the partitions with a spine of 181 um, but the die's aspect
ratio then exceeds 1.65. The lowest spine in the flow's aspect window is
194 um, at 61.1%. Global routing overflowed there and at
210 um, because the spine's wires between the west and east halves run only on
Metal3 and Metal5 over dense logic. The spine is therefore 226 um tall, where
the die just meets its area goal, and on its own the top's logic would fill
53.2% of its rows. Two plain channels of seven rows (26.5 um) take out the rows
that the target leaves empty, which brings the rows to 62.9%. They run one row
off the partitions' halos, where the partitions' pin wires fan out, and stop
350 um short of the stubs on either side, so that the register file, the
clock and reset unit and the stubs' mouths keep every row. Channels across the
whole spine overflowed at global route around the register file and at the
north stub's mouth. The runs and their figures are in the project's run
records.

The four partitions' command, configuration and BIST inputs come from one
register set each, because the partitions take every command in the same cycle
(a group is released only when all four have a credit), and configuration and
BIST words are the same for all of them. This removed about 500 nets, most of
them along the spine, and 27,000 um2 of flip-flops.

The top's logic follows the data from west to east along the spine:
``sample_input`` at the west end, then the partitions' sample pins, the
``register_file`` beside the north stub, the ``clock_reset_unit`` at the
centre, the ``line_sequencer`` along the spine between the partitions' command
pins, and ``psum_adder`` with the east port at the east end. The north stub
holds the AXI slave next to the spine and one ``tx_delay_engine`` above it, the
south stub the ``mbist_controller`` next to the spine and the other
``tx_delay_engine`` below it. The stubs hold logic, so they are not plain
channels. Every plain channel, gaps at the die edge included, is at most 30 um
wide.

In a partition, the global router led wires between the logic bands round the
whole middle row of memories, since Metal4 is closed over a memory and Metal5
runs east to west. The bank columns therefore stand 30 um apart and 30 um from
the east edge, and these channels hold no rows. Row pieces under 25 um are
dropped, since their rails met the vias of the memories' Metal5 straps. The
partition's outline is 1,700 x 940 um, at 64.2% utilization of the core outside
the macros.

A partition's pins lie on its spine-facing edge in data-flow order from west to
east: sample bus, clock and test, commands, configuration and BIST, partial
sums. Macros stand in R0 or MX only, with their pin edges facing logic: two
banks on the far edge with pins inward, a back-to-back pair of rows (two banks
facing up, two facing down) across the middle, and the delay-state memory on
the spine edge beside the pin field, facing inward. The banks then face two
logic bands, which meet in a side strip where ``gather_crossbar`` arbitrates.
Its grant-and-retry loop reaches all six banks' address pins across the middle
row on Metal5 or through the side strip.

Partitions route on Metal1 to Metal5, the top up to TopMetal1.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a fault found
after the masks are made can be mended by a change in metal alone. The core is
cut into squares of 250 um, and every square that holds at least 20 standard
cells gets one group of spares. A group stands in the free sites nearest the
placed cell closest to the square's centre. Where a cell would still lie more
than 270 um (x plus y) from every group, it gets a group of its own. Every
standard cell then lies within 300 um of a spare of each kind. That is the
spacing at which the partition's layout puts repeaters on long nets, so a wire
to a spare needs no repeater of its own.

=========================  =====  ========================================================
Cell                       Count  Reason
=========================  =====  ========================================================
``sg13g2_sdfrbpq_1``       2      The design's only register kind, with scan and reset;
                                  two make a two-bit state or a pipeline stage on a pair
``sg13g2_inv_1``           2      With NAND and NOR, any function from the plainest gates
``sg13g2_nand2_1``         2
``sg13g2_nor2_1``          2
``sg13g2_a22oi_1``         1      The five most used complex gates of both netlists
``sg13g2_o21ai_1``         1
``sg13g2_a21oi_1``         1
``sg13g2_xnor2_1``         1
``sg13g2_xor2_1``          1
``sg13g2_buf_2``           1      A repeater or a split load
Delay cell                 1      A hold fix: ``sg13g2_dlygate4sd1_1`` in the partition and
                                  ``sg13g2_dlygate4sd3_1`` at the top, the cells of each
                                  level's own hold repair
``sg13g2_tielo``           5      Each holds at most eight of the group's 36 inputs low
=========================  =====  ========================================================

The eight logic kinds make up 75% of the partition's synthesized logic cells
(15,659 of 20,863, registers aside) and 80% of the top's (14,569 of 18,132).
Every input of a spare is tied low, so a spare register is held in reset with
its clock low, and every output is left open. Spares sit on no chain and no
clock tree and take part in no timing path. They are placed after the
placement stage's repairs, into free sites only, so no placed cell moves for
them, and the combinational spares and tie cells are kept from later repairs.
The placement stage writes each level's spares by name and place, and the
hand-off delivers that list (``LEVEL.spares.txt``). In a metal-only change,
sign-off's ``frozen`` check holds the base layers to the start layout, and the
Activ and GatPoly fill lies outside the rows, so it never covers a spare.

RTL freeze
----------

The RTL was frozen at commit ``709141f``. A later RTL change needs a reason
from a report, a review or a failing test. These changes followed:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - One register set each for the partitions' command, configuration and
       BIST buses (see "Floorplan")
     - The top's routing report showed the spine short of tracks between the
       halves, and the die was over its area goal.
   * - Reads judged by their exact age, with the partition port
       ``cmd_interval`` (see "Overrun")
     - The bench showed reads more than a history old that set no overrun
       flag.
   * - The release margin's magnitudes taken in 12 bits
     - The bench showed a margin about ``rmax / 4`` too large for lines whose
       ``ux`` and ``uy`` differ in sign.
   * - The register file's clear ends on edge 4 after the core reset (see
       "Resets" in :doc:`interface`)
     - The bench showed strobes after a core reset missing from ``INTERVALS``
       and ``STATUS.STROBE_ERR``.

The sizes of both levels at synthesis and as built are these:

==============================  ==================  =========================
Figure                          ``bf_partition``    ``malatyar_bf``
==============================  ==================  =========================
Standard cells at synthesis     29,644              23,356
Memory area                     521,366 um2         in the partitions
Standard-cell area, synthesis   570,923 um2         415,377 um2
Standard-cell area, scan flops  678,526 um2         491,238 um2
Utilization target              62%                 64%
Area at the target              1,615,762 um2 core  767,559 um2 of rows
Outline at the target           1,660 x 974 um      3,510 x 2,134 um at 61.1%
Outline built                   1,700 x 940 um      3,510 x 2,166 um
Utilization built               64.2% of the core   62.9% of the rows
==============================  ==================  =========================

The partition's area at the target is the memories' area plus the standard
cells with scan flops at 62%, at the aspect ratio of the first floorplan
(1,500 : 880). The built outline is wider and lower, since the memory columns
and their 30 um channels set its width, and smaller, since the partition's die
area goal is 1,600,000 um2. It holds the logic at 64.2% of the core outside
the macros, within the target's 3 points. The top's cells would need a spine
of 181 um at 64% with 100 um stubs, which puts the die above the outline
goals' highest aspect ratio, so the outline at the target is the lowest die
that the aspect window (1.645 in the flow) allows. The built top has a taller
spine, as the floorplan section says, and two plain channels along the spine
take out the rows that its logic leaves empty. The figures come from the
synthesis and floorplan reports of ``make layout`` for layouts d4.

Power
-----

Partitions carry Metal5 straps, crossing the SRAMs' Metal4 supply pins, and
TopMetal1 stripes at a pitch that divides the 1,800 um between the west and
east partition origins, so that all four instances line up with one top-level
stripe grid. The top's TopMetal1 stripes run the full die height and overlap
the partitions' stripes, which are the partitions' supply pins. The chip's
TopMetal2 ring feeds the block at five taps per rail on the north edge and five
on the south edge, at 1/10, 3/10, 1/2, 7/10 and 9/10 of the die width, on the
nearest stripe of that rail. These taps are the only supply sources in every IR
analysis.

Static IR must stay under 2% per rail at 1.25 times the power of the sustained
workload and of shift, which is 1.6% at the measured power. The levels share
it: 1.0% for the top grid down to the partition pins and 0.6% inside a
partition.

Verification
------------

The reference model (``model/``) is written from this specification and is the
testbench's scoreboard. The self-checking testbench drives the block's ports
only and compares every east-port word with the model; its runs are listed in
:doc:`verification`. The partitions are tested where they stand, by the top's
bench. Sign-off is the installed ``signoff`` command, configured in
``signoff/`` for each level.
