Interface
=========

This chapter gives what is seen at the ports and registers of both levels:
``malatyar_bf`` (the block) and ``bf_partition`` (the hardened partition, four
instances ``u_part0`` to ``u_part3``). The arithmetic behind the values is in
the specification (:doc:`plan`), section "Arithmetic". All ports are active
high unless the name ends in ``_n`` or ``resetn``. Every output is driven by a
register unless the table says otherwise.

Block ports
-----------

West edge
~~~~~~~~~

=====================  =====  ==========================================================
Port                   Dir    Function
=====================  =====  ==========================================================
``adc0_data[95:0]``    in     Samples of elements 0 to 31, eight 12-bit samples a beat
``adc1_data[95:0]``    in     Elements 32 to 63
``adc2_data[95:0]``    in     Elements 64 to 95
``adc3_data[95:0]``    in     Elements 96 to 127
``adc0_valid`` ..      in     Beat valid, one per bus
``adc3_valid``
``tx_strobe``          in     Transmit strobe, high on the first beat of period 0
=====================  =====  ==========================================================

Every sample period of an ADC (25 MS/s) lasts six ``clk`` cycles and carries
four beats, so ``adcN_valid`` is high in exactly four of every six cycles. The
four valid cycles may stand anywhere in the period, but all four buses are
valid in the same cycles. Beat ``v`` (0 to 3) of bus ``N`` carries elements
``32N + 8v`` to ``32N + 8v + 7``; element ``32N + 8v + i`` is at bits
``12i + 11`` to ``12i``, two's complement.

``tx_strobe`` is high for one cycle, together with the valid of beat 0 of the
first period of a transmit interval (period ``t = 0``). It therefore also
marks the beat order: the beat that comes with the strobe is beat 0, and beats
are counted modulo 4 from there. Every strobe opens a new period: the history
position advances by one (it starts at 0 with the first strobe after a reset)
and the strobe's cycle is beat 0. A strobe that comes with no valid, or after a
beat other than beat 3, is a protocol error: it sets ``STATUS.STROBE_ERR``, and
beat counting restarts from it all the same (a strobe with no valid is a beat 0
without data, so the next valid is beat 1). Intervals are nominally 5,000
periods (30,000 cycles) but the design accepts any spacing of at least 256
periods.

East edge
~~~~~~~~~

==================  =====  ==============================================================
Port                Dir    Function
==================  =====  ==============================================================
``bf_data[31:0]``   out    ``{line[2:0], focal[8:0], sample[19:0]}``, sample two's complement
``bf_valid``        out    Word valid; there is no back-pressure
==================  =====  ==============================================================

One word is sent for every (line, focal point) of every group. Words of a group
come out in line order, and within a line in focal order. Every word of group
``g`` of an interval comes before any word of group ``g + 1`` and before any
word of the next interval. ``bf_data`` holds its last value while
``bf_valid`` is low.

North edge
~~~~~~~~~~

=======================  =====  ========================================================
Port                     Dir    Function
=======================  =====  ========================================================
``clk``                  in     Core clock, 150 MHz
``rst_n``                in     Core reset, asynchronous, active low
``axi_aclk``             out    AXI4-Lite clock, 75 MHz, forwarded from the AXI clock gate;
                                held low while ``test_mode`` is high
``axi_aresetn``          in     AXI reset, asynchronous, active low
``s_axi_awaddr[11:0]``   in     Write address
``s_axi_awprot[2:0]``    in     Ignored
``s_axi_awvalid``        in
``s_axi_awready``        out
``s_axi_wdata[31:0]``    in
``s_axi_wstrb[3:0]``     in     Byte strobes, honoured for every writable register
``s_axi_wvalid``         in
``s_axi_wready``         out
``s_axi_bresp[1:0]``     out    OKAY (00) or SLVERR (10)
``s_axi_bvalid``         out
``s_axi_bready``         in
``s_axi_araddr[11:0]``   in     Read address
``s_axi_arprot[2:0]``    in     Ignored
``s_axi_arvalid``        in
``s_axi_arready``        out
``s_axi_rdata[31:0]``    out
``s_axi_rresp[1:0]``     out    OKAY (00) or SLVERR (10)
``s_axi_rvalid``         out
``s_axi_rready``         in
``bist_start``           in     Starts memory BIST on a rising edge (synchronized)
``bist_done``            out    High once a BIST run has ended, until the next start
``bist_fail``            out    High with ``bist_done`` if any macro failed
=======================  =====  ========================================================

The AXI4-Lite ports are timed against ``axi_aclk``. Addresses are byte
addresses; bits 1 and 0 are ignored.

South edge
~~~~~~~~~~

=======================  =====  ========================================================
Port                     Dir    Function
=======================  =====  ========================================================
``test_clk``             in     Test clock, 50 MHz, asynchronous to ``clk``
``test_mode``            in     Static; high for shift and capture
``scan_en``              in     Shift enable
``scan_in[35:0]``        in     Chain inputs: bit ``8p + i`` is chain ``i`` of ``u_partp``,
                                bits 32 to 35 the top's four chains
``scan_out[35:0]``       out    Chain outputs, same numbering; low while ``test_mode`` is low
``test_phase[1:0]``      out    Phase counter of the shift clocks; low while ``test_mode``
                                is low
=======================  =====  ========================================================

Port timing reference
~~~~~~~~~~~~~~~~~~~~~

Every budget of a synchronous port counts from one point for each clock and
mode: the clock's mean arrival at the registers of ``malatyar_bf`` itself,
outside the four partitions. These top-level registers launch or capture
every such port (the west input and east output registers, the register file
and BIST status, the phase counter and the top's four chains). The chip
clocks its own register at the other end of each port path from the same
source as the block's ``clk`` or ``test_clk`` pin, and balances its tree
against the arrival that this point gives, so the budget is the time between
the chip's register and the block's. The partitions' registers are on no port
path in the functional and capture modes. Their clock arrives earlier than
the top's, and a mean over every register of the die would move the budget of
every west and east port by that difference although none of those registers
takes part. The AXI4-Lite
ports count from ``axi_aclk`` at its pin, as a forwarded clock. In shift mode
the chains of ``u_part1`` to ``u_part3`` are the only registers of the phase
clocks ``shift_ph1`` to ``shift_ph3``, so their ``scan_in`` and ``scan_out``
bits count from the phase clock's edge where it is generated, at the output of
the top's phase gate. The constraints
delivered with the block name, for each clock and mode, the top-level register
nearest this mean, for tools that read the partitions as netlists and can't
tell their registers from the top's (integration notes, "Port timing").

With ``test_mode`` high and ``scan_en`` low (capture) the core runs cycle for
cycle as in the functional mode, with rising edges of ``test_clk`` in place of
those of ``clk``. From the same state, the same inputs at the same edge counts
give the same outputs at the same edge counts. Only the held ``axi_aclk`` and
the bypassed reset synchronizers (see "Resets") differ.

AXI4-Lite transfers
~~~~~~~~~~~~~~~~~~~

The slave handles one transfer at a time. A write is taken when both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high; ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle. A read is taken when
``s_axi_arvalid`` is high. ``s_axi_bvalid`` or ``s_axi_rvalid`` rises on the
first ``axi_aclk`` edge after the handshake edge, in every case of the table
below, except after a core reset, where a handshake on ``clk`` edge 2 or 3
after the release of ``rst_n`` is answered on edge 7. The next transfer is
taken only after the response handshake.

=============================================  =========================================
Case                                           Outcome
=============================================  =========================================
Write and read both valid in the same cycle    The write is taken first; the read is taken
                                               after the write response, and returns the
                                               value after the write
Read or write of an address with no register   SLVERR; a write changes nothing, a read
                                               returns 0
Write to a read-only register                  SLVERR, nothing changes
Write to ``ELEMENT_*`` while ``CTRL.ENABLE``   SLVERR, the entry is unchanged
is 1
Access while the core is in reset              SLVERR; a write is dropped, a read returns 0
Core reset asserted while a transfer waits     SLVERR for that transfer; a write either
for the core                                   completed before the reset or is dropped
                                               as a whole
AXI reset asserted during a transfer           All AXI outputs fall to their reset values
                                               (ready and valid low) within the reset's
                                               synchronizer delay; a write that had been
                                               passed to the core completes, any other
                                               write is dropped, and no response is sent
=============================================  =========================================

Registers
---------

The register file lives in the core clock domain. Fields marked "shadowed" are
written into a shadow copy and take effect at the next ``tx_strobe``; the line
sequencer copies all shadowed fields together in the strobe cycle, so an
interval never uses a mixture of old and new values. Other fields take effect
when the write completes. A read returns the value last written, not the copy
in use. Reset values are 0 unless given. Reserved bits read 0 and ignore
writes.

==========  ===================  ====  =================================================
Offset      Name                 Kind  Fields
==========  ===================  ====  =================================================
0x000       ``ID``               RO    [31:16] 0x4D42, [15:8] version 0x01, [3:0] ``LANES``
0x004       ``CTRL``             RW    [0] ``ENABLE``; [1] ``BIST_START`` (write 1 to start
                                       BIST, reads 0)
0x008       ``STATUS``           RW1C  [3:0] ``OVERRUN`` per partition, [4] ``SEQ_OVERRUN``,
                                       [5] ``STROBE_ERR``, [8] ``BIST_DONE`` (RO),
                                       [9] ``BIST_FAIL`` (RO), [16] ``BUSY`` (RO)
0x00C       ``BIST_RESULT``      RO    [27:0] fail bit per macro, see "Memory BIST"
0x010       ``GROUPS``           RW    [6:0] focal groups per interval ``G`` (1 to 127,
                                       0 means 128), shadowed, reset value 80
0x014       ``FIRST_DEPTH``      RW    [13:0] first focal depth ``d0`` in distance units,
                                       shadowed, reset value 256
0x018       ``FOCAL_STEP``       RW    [3:0] focal step ``S`` (1 to 15), shadowed,
                                       reset value 15
0x01C       ``VSOURCE``          RW    [9:0] virtual source distance ``zv``, shadowed
0x020       ``APERTURE``         RW    [8:0] aperture radius bound ``rmax``, shadowed,
                                       reset value 255
0x024       ``INTERVALS``        RO    [31:0] strobes seen since reset
0x040+8l    ``LINE_XY_l``        RW    [11:0] ``ux``, [27:16] ``uy`` of line ``l``, shadowed
0x044+8l    ``LINE_Z_l``         RW    [15:0] ``uz`` of line ``l``, shadowed, reset 0xFFFF
0x200+4e    ``ELEMENT_e``        WO    [8:0] ``x``, [17:9] ``y``, [27:18] weight ``w`` of
                                       element ``e`` (0 to 127); reads return 0 with OKAY
==========  ===================  ====  =================================================

``l`` runs from 0 to ``LINES - 1`` (``LINES = 2 x LANES``); line registers of
higher ``l`` do not exist. ``STATUS`` bits of kind RW1C are set by the
hardware and cleared by writing 1.

``CTRL.ENABLE`` starts and stops beamforming at interval boundaries. It is
sampled at each ``tx_strobe``: an interval whose strobe sees ``ENABLE`` = 1 is
formed in full, even if ``ENABLE`` falls during it. ``STATUS.BUSY`` rises with
the strobe of an interval that sees ``ENABLE`` = 1 and falls after its last
word has left the east port.

Configuration while lines are formed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to shadowed registers may come at any time. A write to a shadowed field
or to ``CTRL.ENABLE`` whose handshake is on the ``clk`` edge that takes
``tx_strobe``, or earlier, counts for the interval that this strobe opens. A
write whose handshake is on a later edge counts for the next interval. Element entries can be
written only while ``CTRL.ENABLE`` is 0 and ``STATUS.BUSY`` is 0; a write at
any other time is answered with SLVERR and changes nothing. An element write
must set all four byte strobes: one with some strobes low gets SLVERR and
changes nothing, and one with no strobe set gets OKAY and changes nothing. An element write
reaches its partition's table 4 cycles after the write response at the latest.

Resets
------

================  ===========  ========================  ===============================
Reset             Domain       Minimum low time          What it clears
================  ===========  ========================  ===============================
``rst_n``         core         16 ``clk`` cycles         every core register, the
                                                         partitions, the test phase
                                                         counter; the AXI clock keeps
                                                         running
``axi_aresetn``   AXI          8 ``axi_aclk`` cycles     the AXI slave only
================  ===========  ========================  ===============================

``rst_n`` is taken through two synchronizers in the core domain: one with
asynchronous assertion and synchronous release, which clears the partitions,
the data path and the BIST controller, and one of flip-flops with no
asynchronous clear, fed from the first, whose output is the synchronous clear
of the register file. The first releases 2 cycles after ``rst_n`` rises and
the second 2 cycles after the first, so the register file leaves its clear on
the 4th ``clk`` edge after the release of ``rst_n``. The first ``tx_strobe``
that the core takes, on edge 3, reaches the register file on edge 6, so every
strobe and strobe error after the release is counted. ``axi_aresetn`` passes two flip-flops with no asynchronous
clear on ``axi_aclk``, and the slave is cleared synchronously by their output.
The minimum low times cover these synchronizers, the clear cycle and the
deepest pipeline that a reset empties (the partial-sum path, 9 cycles), with
margin. With ``test_mode`` high the synchronizers with an asynchronous reset
and the AXI reset synchronizer are bypassed and ``rst_n`` acts directly. The
register file's synchronizer is never bypassed, since a synchronous clear needs
no bypass for test. In capture mode the core's clock is ``test_clk``, so the
minimum low time of ``rst_n`` counts ``test_clk`` cycles, with ``test_clk``
running: a reset with ``test_clk`` stopped leaves the register file as it was.
Leaving test mode acts as a core reset, which also clears the register file,
when ``rst_n`` was pulsed in test mode and the core's clock (``test_clk`` in
capture, the first shift phase in shift) has risen fewer than two times since
``rst_n`` rose. Otherwise the register file keeps its values.

The AXI clock gate's enable flip-flop is never cleared by ``axi_aresetn``. It
toggles in every ``clk`` cycle, also during a core reset, and is cleared for
one cycle when the core reset is released, so that ``axi_aclk`` has a fixed
phase after every core reset. Counting ``clk`` rising edges from the release of
``rst_n``, the synchronizer releases on edge 2 and ``axi_aclk`` rises on edges
5, 7, 9 and so on after every core reset. It may also rise on edge 1, 2 or 3,
in the phase that it had during the reset, and never on edge 4. The clear can
stretch one low phase of ``axi_aclk`` and never shortens a period. At
power-up the enable flip-flop starts at either value and toggles from it, so
``axi_aclk`` runs during the first core reset, and an AXI reset of its minimum
length given together with ``rst_n`` clears the slave before the register
file leaves its clear.

A core reset alone drops every interval, group and partial sum in flight,
clears all registers to their reset values and answers AXI transfers with
SLVERR while it lasts. After its release, samples are discarded until the
first ``tx_strobe``. Beat counting, every partition's history position and the
line sequencer's copy of it all start from that strobe, so all of them agree.
An AXI reset alone leaves the core running; the register contents are kept.

An access may start in the first ``axi_aclk`` cycle after either reset ends.
After an AXI reset, ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready``
stay low until the slave's synchronizer releases (2 cycles), so the access is
taken then. After a core reset alone the access is taken at once. Counting
``clk`` rising edges from the release of ``rst_n``, one whose handshake is on
edge 1 or earlier is answered with SLVERR, and one whose handshake is on edge 2
or later is answered OKAY. After both resets released together at their
minimum lengths, the first handshake falls on edge 7 or 9, the fourth
``axi_aclk`` edge after the release, and is answered OKAY.

Memory BIST
-----------

BIST runs March C- over every word of all 28 macros at once, with solid
backgrounds 0 and 1. It starts on a rising edge of ``bist_start`` or on a
write of 1 to ``CTRL.BIST_START``, while the block is idle (``CTRL.ENABLE`` = 0
and ``STATUS.BUSY`` = 0; a start at any other time is ignored). The start
synchronizer is set high by the core reset, so a ``bist_start`` held high
through a core reset starts nothing: a run needs the pin sampled low after the
release and then high. A run takes 5,144 ``clk`` cycles: ``bist_done`` rises on the
5,144th rising edge of ``clk`` after ``bist_start`` rises, counting the first
edge that samples it high as the first, and on the 5,143rd rising edge of
``clk`` after the ``axi_aclk`` edge that takes the write of
``CTRL.BIST_START``. ``bist_done`` and ``STATUS.BIST_DONE`` then rise;
``bist_fail`` and ``STATUS.BIST_FAIL`` are the OR of ``BIST_RESULT``. Bit
``7p + m`` of ``BIST_RESULT`` is macro ``m`` of partition ``p``: ``m`` = 0 to
5 for the sample banks, 6 for the delay-state memory. BIST destroys the
memories' contents; beamforming starts again cleanly at the next strobe. A
write that sets ``ENABLE`` and ``BIST_START`` together starts no BIST. A start
during a run is ignored. ``CTRL.ENABLE`` must stay 0 until ``bist_done``
rises.

Partition ports
---------------

Every data port of ``bf_partition`` is registered inside the partition next to
its pin; ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
``scan_out`` are not registered. The top registers each data port at its own
side, so every partition port path is register to register through the two
levels' port registers. The command, configuration and BIST inputs of the four
partitions come from one register set each at the top, which drives all four
instances; only ``cfg_valid`` and ``stat_clear`` are separate for each
partition.

=======================  =====  ==============================================================
Port                     Dir    Function
=======================  =====  ==============================================================
``clk``                  in     Partition clock (``clk`` or shift phase ``p`` in test)
``rst_n``                in     Synchronized core reset
``smp_valid``            in     Beat valid
``smp_strobe``           in     Transmit strobe with beat 0
``smp_data[95:0]``       in     The partition's 32 elements, as on the west bus
``cmd_valid``            in     Command beat valid
``cmd_line[2:0]``        in     Line of this beat
``cmd_first``            in     Group 0 of an interval
``cmd_group[6:0]``       in     Group index ``g``
``cmd_base[7:0]``        in     Interval base ``b``: [7:3] ``b div 6``, [2:0] ``b mod 6``
``cmd_interval[1:0]``    in     The interval's number modulo 4, counting strobes from the
                                core reset as the partition does
``cmd_depth[13:0]``      in     Depth of the group's first focal point, ``d(4g)``
``cmd_step[3:0]``        in     Focal step ``S``
``cmd_dir_x[11:0]``      in     ``ux`` of this line
``cmd_dir_y[11:0]``      in     ``uy`` of this line
``cmd_tx[55:0]``         in     Transmit distances of focal points ``4g + i``, ``i`` = 0 to 3,
                                at bits ``14i + 13`` to ``14i``
``cmd_free``             out    One-cycle pulse: a command buffer entry was freed
``psum_valid``           out    Partial sum valid
``psum_line[2:0]``       out
``psum_focal[8:0]``      out
``psum_data[26:0]``      out    Partial sum, two's complement
``psum_credit``          in     One-cycle pulse: one more partial sum may be sent
``cfg_valid``            in     Element table write
``cfg_element[4:0]``     in     Element within the partition
``cfg_data[27:0]``       in     ``{w[9:0], y[8:0], x[8:0]}``
``bist_en``              in     Macros on their BIST ports
``bist_men``             in     BIST memory enable
``bist_wen``             in     BIST write
``bist_ren``             in     BIST read
``bist_addr[7:0]``       in
``bist_bg``              in     Background: every data bit written or expected
``bist_cmp``             in     Compare the read data of 2 cycles ago with the background
``bist_clear``           in     Clear the fail bits
``stat_overrun``         out    Sticky overrun flag, cleared by ``STATUS`` write through
                                ``stat_clear``
``stat_clear``           in     One-cycle pulse: clear ``stat_overrun``
``stat_busy``            out    A command is held or a sum is unsent
``stat_bist_fail[6:0]``  out    Sticky fail bit per macro
``scan_in[7:0]``         in     Chain inputs
``scan_out[7:0]``        out    Chain outputs
``scan_en``              in     Shift enable
``test_mode``            in     Test mode
=======================  =====  ==============================================================

Command transfer
~~~~~~~~~~~~~~~~

A command is one focal group, sent as ``LINES`` beats, one per line in line
order, on consecutive cycles. Every beat repeats the group fields
(``cmd_first``, ``cmd_group``, ``cmd_base``, ``cmd_depth``, ``cmd_step``). A
partition holds two commands: the one being formed and one ahead. The top keeps
a credit count of 2 for each partition after reset, sends a command only when
all four partitions have a credit, and takes one credit from each for it.
Each ``cmd_free`` pulse returns one credit. A partition frees a command once
its engines have put every request of that group into their queues.

Partial sums
~~~~~~~~~~~~

After reset each partition holds 8 credits. It sends one sum per credit, one
per cycle at most, in the order of the east port, and each ``psum_credit``
pulse returns one. The top's partial-sum adder keeps an 8-word FIFO for each
partition. Each time it adds the four sums of one tag it returns one credit to
every partition, whether a partition's word came from its FIFO or straight from
its input register in that cycle. A partition that runs ahead
of the others stops when its credits are used up; its second accumulator set
then holds its next group, and its engines stop when both sets are full, so no
sum is lost however far the partitions drift apart.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
Lanes ask for the same word in one cycle       One read serves them all
Lanes ask for different words of one bank      The lowest lane is granted; the others
                                               retry in the next cycle
A read and a new sample write on one bank      The read is granted; the write waits one
                                               cycle
A read and a write that waited on one bank     The write is done; the read retries
A new write and a write that waited, one bank  The waiting write is done; the new write
                                               waits one cycle
A read of the word that a new write targets    The read is granted and returns the old
                                               word; this happens only to a request that
                                               has already overrun
Delay-state read and write of one entry        Never at once: the write-back of a pair
                                               precedes its next read by a whole group
Focal group released while the previous one    It waits in the command buffer; the
runs                                           engines start it when they finish the
                                               running group's requests
=============================================  ===========================================

No write waits more than one cycle, so every sample is written within one
cycle of its beat reaching the bank.
