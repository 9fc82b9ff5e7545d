Integration notes
=================

``malatyar_bf`` is delivered as a hard block in IHP SG13G2 with its own power
grid up to TopMetal1. The chip places it as one macro, feeds its two rails from
the TopMetal2 ring at fixed taps on its north and south edges, and connects
its ports as :doc:`interface` specifies them. This chapter gives what the chip
team needs for that. The figures that follow the top's floorplan (outline, pin
positions, taps, drop, chain lengths, clock latency and wire use by layer) are
generated from each routed build by ``make integration-tables`` into
``runs/integration_tables.rst``, which names the layouts that it was made
from. Figures given here are those of layouts d4, the layouts of release 1.5.

Views
-----

``make handoff`` writes the views of both routed levels into
``build/handoff/malatyar_bf/`` and ``build/handoff/bf_partition/``, each with
a ``manifest.tsv`` that lists every file with its size and sha256. The chip
needs the block's views only. The partition's are delivered for flat analysis
of the block with its four partitions as netlists.

==========================  ==================================================================
File                        Contents
==========================  ==================================================================
``LEVEL.gds``               Layout of ``make layout`` with the drawn cells and memories, and at
                            the top the partitions' layouts, merged in
``LEVEL.lef``               Abstract with every signal pin, the supply pins on TopMetal1 and
                            obstructions over the whole outline on Metal1 to TopMetal1,
                            TopMetal1 left open only on the pins
``LEVEL_CORNER.lib``        Timing model at ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C)
                            and ``fast`` (1.32 V, -40 C), functional mode
``LEVEL.v``                 Final netlist without supply pins and without the cells that have
                            no signal pin (fill)
``LEVEL.supply.v``          Final netlist with ``VDD`` and ``VSS`` and every cell, for LVS
``LEVEL_CORNER.spef``       Parasitics of the routed level at each corner
``sdc/LEVEL.MODE.sdc``      Constraints of ``func``, ``shift`` and ``capture`` as the timer
                            holds them on the routed layout, with no script to source
``sdc/constraints/``        The project's constraint files of that level, as committed
``LEVEL.spares.txt``        Every spare cell by name, cell and place, and the farthest standard
                            cell from a spare of each kind
==========================  ==================================================================

Each corner's timing model is written in a session of its own, from the
functional constraints without their driving cells, so that no corner's delays
reach another view and the model's arcs start at the pins. The parasitics are
extracted as sign-off extracts them: the kit's nominal rules on the layout as
read from DEF with the technology LEF, and the capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one. The partition's three timing models
are the only ones that the project writes: the top's synthesis and layout, the
top's sign-off and the top's own timing models read the same files. On layouts
d4 (``route/final.odb`` starting ``2673ef5355f9`` for the
partition and ``3719834b53d3`` for the top) the SPEF of every corner equals
that of the ``make signoff`` of release 1.5 but for its date line.

``make handoff`` holds each abstract to the layout (size, every port as a pin,
``VDD`` and ``VSS`` on TopMetal1, every layer up to TopMetal1 closed but for
the pins, nothing on TopMetal2) and each set of timing models to the kit's
corners (conditions, and every clock-to-output arc faster at each faster
corner). ``make handoff-broken`` shows each of these checks failing on a bad
view kept under ``tests/cases/handoff/``. From a complete build, ``make
handoff`` took 1 min 26 s on two threads, and ``make handoff-timing`` took
2 min 34 s after it.

Outline and pins
----------------

The block is a rectangle of about 1.6 : 1, long east to west, with its origin
at the lower left corner. Pins lie on four edges, in the order of
:doc:`interface`: the four sample buses with their valids and ``tx_strobe`` on
the west edge, ``bf_data`` and ``bf_valid`` on the east edge, AXI4-Lite,
``clk``, the resets and BIST on the north edge, and ``test_clk``, the test
controls and the scan chains on the south edge. The north and south pins lie
over the stubs between the partitions. Every pin is 0.2 um wide and reaches
0.72 um into the block. Consecutive pins on the west and east edges stand
0.42 um apart and alternate between Metal3 and Metal5, those on the north and
south edges 0.48 um apart on Metal2 and Metal4. The position of each bus is given in the generated
integration figures, since it follows the floorplan.

Metal fill
----------

Each level's GDS is filled after it is streamed (``flow/fill.py``), and the
delivered GDS is the filled one. Fill lies on the kit's filler datatype (22)
of Activ, GatPoly and Metal1 to Metal5 in the partition and of Activ, GatPoly
and Metal1 to TopMetal1 at the top, always in the level's own top cell. Metal
fill keeps the kit's filler space from every drawn shape of its layer,
including the shapes inside the standard cells and, on Metal5, the memories,
and it keeps off the die edge by the same space. The keep-outs of the metal
fill are:

* the partition's memories on Metal1 to Metal4, whose own metal is 37% to 48%
  dense, and 0.5 um round the partition's pins;
* TopMetal1 in the partition, which the top's routing uses between the
  partition's stripes (the partition's TopMetal1 is 60% dense without fill);
* at the top, the partitions' outlines grown by the filler space (3 um on
  TopMetal1), and 1 um from the top's own wires, which run for millimetres;
* the wires of every net on a path whose setup slack at the slow corner is
  under the level's margin in any mode (0.25 ns in the partition, 0.15 ns at
  the top): at the top 1.5 um from them on their own layer and on the layers
  above and below, in the partition 1.0 um beside them and 0.5 um beyond their
  edges over and under them;
* the top's TopMetal1 bands along the north and south edges, from the die edge
  to 3 um past the inner supply bar, so that the chip's TopMetal2 ring and its
  taps can come down anywhere on the bars;
* TopMetal2 everywhere: no level draws it.

The nets under the margin are found on each level's routed database with its
hand-off parasitics (``flow/fill_keepaway.tcl``, one session a mode), and a
new routing of a level finds them again. The margin is the most setup slack
that fill took from any endpoint before the keep-away, so a path above it
keeps positive slack with fill.

Activ and GatPoly fill lie only where a level has no cells. They keep 1.5 um
outside the level's rows, since a cell's NWell reaches 0.39 um past its
outline and spare cells may later go anywhere in the rows, and 1.1 um off the
die edge, the memories' outlines and, at the top, the partitions' outlines,
since the partitions bring their own fill. The partition fills what its rows
and memories leave free, such as its edge gaps and the memories' halos, and
the top fills its channels, the partitions' halos and edge gaps and the rest
of its area outside its rows. Activ fill keeps the kit's spaces to Activ,
GatPoly, Cont, NWell, nBuLay, TRANS and PWell:block (AFil.c, c1, d, e and i),
and GatPoly fill those to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock,
NWell, nBuLay and TRANS (GFil.d, e and f). GatPoly fill keeps 1.1 um from
Activ fill too, so that no dummy gate is formed.

The run record "Fill keep-away and base-layer fill" gives the kit's density
rules and the timing with fill on layouts d3. On layouts d4,
setup with the fill counted as grounded metal holds by +0.113 ns in the
partition and +0.030 ns at the top, with hold positive in every mode and
corner (``make fill-timing``). The kit's density deck in the density
variants of the ``make signoff`` of release 1.5 puts Activ at 38.96% in the
partition and 39.04% at the top, and Metal1 to Metal5 between 35.64% and
41.93%, with Metal3 the layer nearest its minimum (35.84% and 35.64%).
TopMetal2 stays at 0% against the minimum of 25% (TM2.c), which only
the chip's ring and fill can meet. It is an open item of the density variants
in ``signoff/pending``.

Spare cells
-----------

Each level holds groups of spare cells for a later change in metal alone,
placed by the plan in the specification's floorplan section. The partition
has 30 groups (600 cells, 8,546 um2, 0.8 points of its utilization) and the
top 42 (840 cells, 12,040 um2, 1.3 points). A group holds two
``sg13g2_sdfrbpq_1``, two each of ``sg13g2_inv_1``, ``sg13g2_nand2_1`` and
``sg13g2_nor2_1``, one each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``, ``sg13g2_xor2_1`` and
``sg13g2_buf_2``, one delay cell and five ``sg13g2_tielo``. Every spare's
inputs are tied low through the group's tie cells, its outputs are open, and
its name starts with ``spare_``. ``LEVEL.spares.txt`` lists them as the final
layout has them. A change connects a spare by cutting its input from the tie
net and routing to it; sign-off's ``frozen`` check then holds every base
layer, fill included, to this layout.

Supplies
--------

=======  ========================================================================
Net      Use
=======  ========================================================================
``VDD``  Core supply, 1.2 V nominal, for cells and memories (``VDD!`` and
         ``VDDARRAY!`` of the SRAMs are tied to it)
``VSS``  Ground
=======  ========================================================================

The block has no supply pad and no supply port of its own. Each rail has a
TopMetal1 bar along the north and the south edge and full-height TopMetal1
stripes, which lie on the partitions' own stripes. The chip's TopMetal2 ring
feeds each rail at ten taps, five on each of the two edges, at the rail's
stripe nearest 1/10, 3/10, 1/2, 7/10 and 9/10 of the block's width, on that
rail's bar. These taps are the only sources in every drop analysis of the
block, so the chip places its TopVia2 there. The LEF gives every TopMetal1
shape of both rails as a pin, and the figures below hold for feeding at the
taps alone.

Static drop must stay under 2% of the supply per rail at 1.25 times the power
of the sustained workload and of shift, which is 1.6% at the measured power.
The levels share it as follows, and every analysis takes the taps as ideal
sources, so the chip's own drop from the pads to the taps is not included.

==================  =======  =========================  =========================
Level               Share    Workload, measured         Shift, measured
==================  =======  =========================  =========================
``malatyar_bf``     1.0%     VDD 0.407%, VSS 0.592%     VDD 0.063%, VSS 0.121%
``bf_partition``    0.6%     VDD 0.339%, VSS 0.301%     VDD 0.041%, VSS 0.035%
In all              1.6%     VDD 0.746%, VSS 0.893%     VDD 0.104%, VSS 0.156%
==================  =======  =========================  =========================

The figures are sign-off's ``ir`` check at the measured power on layouts d4
(run record "Sign-off and release runs of release 1.5"), the partition's in
the record run of release 1.5, the top's workload in the ``make signoff`` of
release 1.5 and the top's shift in its ``make release``: the workload at
351.9 mW for the top with each partition at its own 74.0 mW, and shift at
74.9 mW with each partition at 16.36 mW, from the bench's shift run through
every chain. At 1.25 times the power the worst rail is 1.12% in the workload
and 0.19% in shift, within the 2% limit, and each level stays within its
share. The generated integration figures list the taps with their coordinates
and the drop of the build that they were made from.

Clocks
------

===============  =====  =========  ===================================================
Clock            Dir    Period     Relation
===============  =====  =========  ===================================================
``clk``          in     6.667 ns   Core clock. Every functional register runs on it or
                                   on its gated branch.
``axi_aclk``     out    13.334 ns  ``clk`` divided by two in the block's AXI clock gate
                                   and forwarded for the AXI4-Lite master, synchronous
                                   to ``clk``. It is held low while ``test_mode`` is
                                   high.
``test_clk``     in     20 ns      Test clock, asynchronous to ``clk``, and the only
                                   clock in shift and capture
===============  =====  =========  ===================================================

The chip's AXI4-Lite master must run on ``axi_aclk`` as the block drives it.
The AXI ports are timed against ``axi_aclk`` at the block's pin. In the
timing model, ``axi_aclk`` is a combinational arc from ``clk`` and the AXI
ports have their checks against ``clk``, so the chip's constraints create
``axi_aclk`` as a clock generated at the block's pin, divided by two from
``clk``. After every core reset ``axi_aclk`` has a fixed phase: counting
``clk`` rising edges from the release of ``rst_n``, it rises on edges 5, 7, 9
and so on, as section "Resets" of :doc:`interface` gives in full.

In shift, the block splits ``test_clk`` into four phases of 80 ns period,
20 ns apart. The phase counter is cleared while ``rst_n`` is low, so
``test_clk`` pulse ``k`` after the release of ``rst_n`` (counted from 0)
clocks phase ``k mod 4``. Phase ``p`` clocks partition ``u_partp``, and phase
0 also clocks the top's own flops. ``test_phase[1:0]`` shows the phase of the
next pulse. In capture every pulse reaches every phase.

Resets
------

================  =============  ======================  ===========================================
Reset             Domain         Minimum low time        What it does alone
================  =============  ======================  ===========================================
``rst_n``         ``clk``        16 ``clk`` cycles       Clears every core register, the register
                                                         file, the partitions and the test phase
                                                         counter, drops every interval in flight and
                                                         answers AXI transfers with SLVERR.
                                                         ``axi_aclk`` keeps running.
``axi_aresetn``   ``axi_aclk``   8 ``axi_aclk`` cycles   Clears the AXI slave only. The core keeps
                                                         running and the registers keep their values.
================  =============  ======================  ===========================================

Both resets may change at any time, since each passes the block's own
synchronizers. ``rst_n`` is asserted at once in the core and released through
two flip-flops. ``axi_aresetn`` passes two flip-flops on ``axi_aclk`` both
ways, so it needs ``axi_aclk`` running, which a core reset alone does not
stop. After the release of ``rst_n`` samples are discarded until the first ``tx_strobe``. An access
may start in the first ``axi_aclk`` cycle after either reset ends. With
``test_mode`` high the synchronizers are bypassed, and ``rst_n`` clears every
register with an asynchronous reset directly, so the tester changes both
resets only while ``test_clk`` is stopped. The register file's clear passes
its synchronizer in every mode and ends on the 4th ``clk`` edge after the
release of ``rst_n``. A transfer whose handshake is on edge 1 or earlier is
answered with SLVERR, one on edge 2 or later OKAY. At power-up both resets
are given together, so the slave is cleared while the core is in reset.

Port timing
-----------

Every budget but those of the AXI ports counts from the clock's mean arrival
at the top level's own registers, outside the partitions, for the reason that
:doc:`interface` gives under "Port timing reference". An input delay is the
time after that edge at which the chip's data arrives at the pin, and an
output delay the time that the chip needs from the pin to its own capturing
edge. The minimum of every budget is 0. The generated integration figures
give the mean arrival of each clock and name the register that stands for it.

Every view counts from that point. The top's flow and the top's sign-off read
the partitions as macros, so the committed constraints find the mean over the
top's registers themselves (``at_mean_arrival``), the flow at its two corners
together and sign-off at each corner alone. The generated SDC of the hand-off
names the register nearest the mean at all three corners. Flat timing, which
reads the partitions' netlists and would otherwise take their registers into
the mean, reads the generated SDC and so counts from the named register. Its
run record gives that register's arrival against the top's mean at each
corner. The comparison of the partition's model with flat timing reads the
generated SDC on both sides, since without a database the committed
constraints would take the partitions' clock pins into the mean.
Inputs are driven by ``sg13g2_buf_4`` and every output has a load of 20 fF.
The budgets assume 200 ps of setup uncertainty, 50 ps of hold uncertainty and
5% on-chip variation.

=======================================  =========  ===========================  ==========
Ports                                    Mode       Clock                        Budget
=======================================  =========  ===========================  ==========
``adc*_data``, ``adc*_valid``,           func       ``clk``                      2.7 ns in
``tx_strobe``
``bf_data``, ``bf_valid``                func       ``clk``                      3.0 ns out
``s_axi_*``                              func       ``axi_aclk`` at its pin      7.3 ns in
                                                                                 and out
``scan_en``, ``test_mode``, ``scan_in``  func       ``clk``                      8.0 ns in
``scan_out``, ``bist_done``,             func       ``clk``                      8.0 ns out
``bist_fail``
``test_phase``                           all        ``test_clk``                 8.0 ns out
``scan_in``, ``scan_out`` bits 8p        shift      ``shift_php``                8.0 ns
to 8p + 7
``scan_in``, ``scan_out`` bits 32        shift      ``shift_ph0``                8.0 ns
to 35
every other port                         shift      ``shift_ph0``                8.0 ns
every port                               capture    ``test_clk``                 8.0 ns
=======================================  =========  ===========================  ==========

``rst_n`` and ``bist_start`` are asynchronous and need only reach their
synchronizers within one ``clk`` period (6.667 ns), ``axi_aresetn`` within one
``axi_aclk`` period (13.334 ns). In test mode all three are bounded by one
``test_clk`` period. ``bist_done`` and ``bist_fail`` are levels, bounded to
two ``clk`` periods inside the block. In functional mode ``scan_in`` has two
cycles, since no register takes it there. The reasons for every exception
are in :doc:`exceptions`.

Scan
----

Every flop is a scan flop but the phase counter's two. The block has 36
chains: eight in each partition and four in the top, each clocked by one
phase only, so no chain needs a lockup latch. The floorplan check holds the
chains of each level within 10% of each other in length.

==================  ============  ===============  ==========================
Block port bits     Chains        Phase            Pulses of ``test_clk``
==================  ============  ===============  ==========================
0 to 7              ``u_part0``   ``shift_ph0``    0, 4, 8, ...
8 to 15             ``u_part1``   ``shift_ph1``    1, 5, 9, ...
16 to 23            ``u_part2``   ``shift_ph2``    2, 6, 10, ...
24 to 31            ``u_part3``   ``shift_ph3``    3, 7, 11, ...
32 to 35            top           ``shift_ph0``    0, 4, 8, ...
==================  ============  ===============  ==========================

The tester works as follows.

1. With ``test_clk`` stopped and low, set ``test_mode`` high, where it stays,
   and ``scan_en`` high. Pulse ``rst_n`` low, which clears every register and
   the phase counter, and keep ``rst_n`` and ``axi_aresetn`` high from then
   on, since both act directly on the registers in test mode.
2. Shift. Before each ``test_clk`` pulse of phase ``p``, drive the next bit of
   every chain of that phase on its ``scan_in``, and read its ``scan_out``
   after the pulse. A load takes four times the longest chain in pulses
   (generated figures), since each phase shifts on one pulse in four.
3. Capture. With ``test_clk`` low, set ``scan_en`` low and give the capture
   pulses, each of which clocks every flop.
4. Set ``scan_en`` high with ``test_clk`` low, and unload while loading the
   next pattern.

``scan_out`` and ``test_phase`` stay low while ``test_mode`` is low, and
``axi_aclk`` stays low while it is high. In test mode ``clk`` is not used.

Memory BIST
-----------

BIST runs March C- with solid backgrounds 0 and 1 over every word of all 28
macros at once. It starts on a rising edge of ``bist_start``, which is
synchronized inside, or on a write of 1 to ``CTRL.BIST_START``, while the
block is idle (``CTRL.ENABLE`` = 0 and ``STATUS.BUSY`` = 0). A start at any
other time is ignored. ``bist_done`` rises on the 5,144th rising edge of
``clk`` after ``bist_start`` rises (34.3 us at 150 MHz), and stays high until
the next start. ``bist_fail`` is valid with it and is high if any macro
failed. The fail bit of each macro is in ``BIST_RESULT``:

==============  ================================================
Bit             Macro
==============  ================================================
``7p + m``      Sample bank ``m`` (0 to 5) of ``u_partp``
``7p + 6``      Delay-state memory of ``u_partp``
==============  ================================================

BIST destroys the memories' contents, and beamforming starts again cleanly at
the next strobe.

Routing layers and keep-outs
----------------------------

The partitions route on Metal1 to Metal5 and carry their supply stripes on
TopMetal1. The top routes signals on Metal2 to TopMetal1 and carries its grid
on Metal1, Metal5 and TopMetal1. The block uses nothing on TopVia2 or
TopMetal2. The abstract closes Metal1 to Metal5 over the whole outline and
TopMetal1 everywhere but on the pins, so the chip may route on TopMetal2 over
the block, with its ring and its vias onto the taps, and on no lower layer.

The partition's abstract closes TopMetal1 the same way, though five of the
top's TopMetal1 wires pass over a partition between its stripes, where the
partition has no metal of its own on that layer.

Timing from the views
---------------------

``make handoff-timing`` times each level in OpenSTA from its hand-off views
alone, as the chip reads them: the netlist without supply pins, the kit's cell
and memory libraries, at the top the partition's timing models, the SPEF and
the generated SDC, one session a mode and corner. The target times the slow and
fast corners, and it was also run with ``HANDOFF_TIMING_CORNERS='slow typ
fast'`` for the table below. Sign-off's figures are those of its ``slack``
check in the record run of release 1.5 (the record "Sign-off and release runs
of release 1.5"), on the partition's ``final.def`` starting ``a32a3c5487bc``
and the top's starting ``8aa0aeb52050``, with the kit's libraries at every
corner. The top's views agree with sign-off within 2.1 ps and the partition's
within 3.2 ps, where the views read the partition's slow setup 3 ps better and
its fast setup 2 ps worse. The generated SDC names one
reference register for all three corners, while sign-off counts each corner
from the mean arrival at that corner. That was the cause of the top's 8 ps at
its typical corner in release 1.3, and it was not traced for the partition's
differences here. Worst
slack in ns:

================  =======  ======  ===========  ===========  ==========  ==========
Level             Mode     Corner  Setup,       Setup,       Hold,       Hold,
                                   views        sign-off     views       sign-off
================  =======  ======  ===========  ===========  ==========  ==========
``bf_partition``  func     slow    +0.124       +0.121       +0.257      +0.258
``bf_partition``  func     typ     +0.976       +0.976       +0.136      +0.137
``bf_partition``  func     fast    +1.434       +1.436       +0.059      +0.059
``bf_partition``  shift    slow    +69.457      +69.454      +0.257      +0.258
``bf_partition``  shift    typ     +70.309      +70.309      +0.136      +0.137
``bf_partition``  shift    fast    +70.767      +70.769      +0.059      +0.059
``bf_partition``  capture  slow    +9.457       +9.454       +0.257      +0.258
``bf_partition``  capture  typ     +10.309      +10.309      +0.136      +0.137
``bf_partition``  capture  fast    +10.767      +10.769      +0.059      +0.059
``malatyar_bf``   func     slow    +0.080       +0.082       +0.241      +0.241
``malatyar_bf``   func     typ     +2.056       +2.056       +0.135      +0.135
``malatyar_bf``   func     fast    +2.942       +2.941       +0.072      +0.072
``malatyar_bf``   shift    slow    +9.725       +9.725       +0.241      +0.241
``malatyar_bf``   shift    typ     +10.549      +10.549      +0.135      +0.135
``malatyar_bf``   shift    fast    +11.036      +11.036      +0.072      +0.072
``malatyar_bf``   capture  slow    +5.584       +5.586       +0.241      +0.241
``malatyar_bf``   capture  typ     +8.154       +8.155       +0.135      +0.135
``malatyar_bf``   capture  fast    +9.638       +9.640       +0.072      +0.072
================  =======  ======  ===========  ===========  ==========  ==========

The flow, the views and sign-off all time the cells and memories with the
kit's own libraries, revision 0.1.4, which is the revision that the chip times
with. Sign-off's default is the flow platform's copy of the cell libraries,
revision 0.1.3, so each level's sign-off configuration names the kit's files
at every corner, for the cells and for both memories. The two revisions have
the same cells and arcs, and their timing tables differ by at most 15 ps in any
entry. Revision 0.1.4 gives most input pins a capacitance range, about 10%
either side of the nominal value, where revision 0.1.3 gives a single value,
and the timer loads each net with the upper end for setup and the lower end for
hold. Against revision 0.1.3 this costs the partition 71 ps of setup and 36 ps
of hold (+0.150 ns and +0.086 ns at worst in the run record "Sign-off and
release runs of release 1.0"), and the top 50 ps of setup (+0.435 ns).

The top's views time within 2.1 ps of sign-off and the partition's within
3.2 ps. The top's sign-off, the top's layout and the views read the same three
timing models of the partition; in release 1.1, when sign-off read the flow's
own models, its setup differed by up to 62 ps. In the record run of release
1.5 the partition's worst setup path is the recovery of ``rst_n`` at
``g_lane[1].u_engine.hold_offset[13]``, and its worst hold path runs from
``psum_credit`` to ``u_output.credit_q``.

The partition's model against flat timing
-----------------------------------------

``make partition-models`` takes, in each mode, the 24 pins of the partitions'
instances with the least slack through the partition's model, 16 by setup at
the slow corner and 8 by hold at the fast one, and times the worst path
through each pin at both corners twice: through the model, and flat, with the
partition's netlist in every instance. Both read the parasitics of
``make handoff``, which are sign-off's, and both read the hand-off's SDC, which
names each budget's reference register, or for ``shift_ph1`` to ``shift_ph3``
the phase gate's output. The pins are chosen with the same SDC. Both sides
therefore count every port budget from the same pin, and
``scripts/model_compare.py`` compares the slacks as they stand. It also fails
where the two sides were timed from different constraints. The limit is 5 ps.
Figures of ``make partition-models`` on layouts d4, in ps (the method in the
run record "The partition's model against flat timing from one reference",
which was made on layouts d2):

=======  ======  ========  ==========  ==========================
Mode     Corner  Checks    Worst       Checks left out
                 compared  difference
=======  ======  ========  ==========  ==========================
func     slow    48        4.7         none
func     fast    48        1.8         none
shift    slow    40        2.0         4 known, 4 with no path
shift    fast    40        1.3         4 known, 4 with no path
capture  slow    48        4.7         none
capture  fast    48        1.4         none
=======  ======  ========  ==========  ==========================

* Each of the 24 pins of a mode is checked for setup and for hold. Every
  check agrees with flat timing within 4.7 ps, in all three modes at both
  corners, with no reference offset taken out.
* In shift, 8 of the 24 pins are scan inputs of ``u_part1`` to ``u_part3``.
  They agree within 2.0 ps, which is nothing against their 8 ns budget on
  the 80 ns shift phase. Their hold slack is 0.67 to 1.04 ns at the slow
  corner and 0.17 to 0.20 ns at the fast one.
* The committed SDC does not serve the side through the model. That session
  runs in OpenSTA without a database, where the committed SDC can't tell a
  partition's timing model from a register, so it takes the four partitions'
  clock pins into the mean. In shift the partitions' clock pins are the only
  such sinks of ``shift_ph1`` to ``shift_ph3``, so it counts ``scan_in[8]``
  to ``scan_in[31]`` from ``u_partp/clk``, at the slow corner 0.36 to
  0.38 ns after the phase gate's output in ``u_part2`` and ``u_part3`` and
  0.71 ns after it in ``u_part1``. Through the model those inputs then read
  that much less setup slack and about as much more hold slack. ``make
  partition-models-broken`` keeps such a session as a bad case and sees it
  fail on the scan inputs and on the constraints' names.
* The four pins left out are ``rst_n`` of each partition in shift, whose
  setup reads 1.51 to 1.52 ns better through the model at the slow corner
  and 0.64 ns at the fast one (hold has no path in either timing). In the test
  modes the top bounds ``rst_n`` by a ``set_max_delay`` of 20 ns with
  ``-ignore_clock_latency``. The model's recovery arc at the pin was written
  against the partition's clock pin, with the partition's own clock latency
  taken off, and that latency is what the difference is. It was the same
  when the side through the model counted from its own references, so it
  owes nothing to them. The bound holds by 10.51 ns flat at the slow corner,
  so the model's error does not hide a miss. ``make partition-models`` lists
  these as known and fails on any other difference over 5 ps. ``make
  partition-models-broken`` also shows it failing on a model of the other
  corner.

In release 1.1 the top's flow and sign-off read the flow's own models, whose
partition clock arrived 29 to 80 ps early, and only the hand-off's models
agreed with flat timing. Now every reader has the hand-off's.

What is not checked
-------------------

* The block's timing models are of the functional mode only. ``scan_en``,
  ``test_mode``, ``scan_out`` and ``test_phase`` have no arc in them, and
  ``scan_in`` has only its functional check. No models of the shift and
  capture modes are delivered, since in shift the scan ports are timed against
  the four phase clocks that the block generates from ``test_clk`` in its own
  logic, and a timing model carries no clock generated inside the cell. The
  chip must therefore time shift and capture from the hand-off netlists and
  SPEF of both levels with the generated ``shift`` and ``capture`` SDC, and use
  the models for the functional mode only. The models leave out the
  exceptions that end at a port (the two-cycle ``scan_out`` of the partition
  and the bound on ``bist_done`` and ``bist_fail``), so those ports are
  tighter in the model than in the SDC.
* The generated SDC names each port budget's reference register, chosen as
  the one nearest the mean clock arrival over all three corners together.
  Sign-off chooses it at each corner, so a budget can differ from sign-off's
  by the spread of arrival between those registers.
* ``make handoff-timing`` prints the slack of the views but judges nothing.
* The netlist with supply pins is not simulated, since the kit's cell models
  have no supply pins. Both netlists are written from the routed layout
  that sign-off's equivalence and LVS checks passed.
* Coupling to the chip's wires on TopMetal2 above the block is not in the
  SPEF, and the chip's drop from its pads to the taps and electromigration in
  the block's grid are not analysed.
* The GDS is not checked again after the copy. Its DRC and LVS are those of
  sign-off.
* Sign-off and the hand-off extract the parasitics from the routed DEF, which
  does not carry the GDS's fill, so no delivered SPEF and no sign-off slack
  counts it. The change that fill makes is given under "Metal fill".
