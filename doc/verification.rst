Verification
============

The top-level testbench ``malatyar_bf_tb`` holds one instance ``dut`` of
``malatyar_bf`` and checks it from its ports alone. It drives ``clk`` at the
period given by ``+period_ns``, ``test_clk`` at 20 ns with no fixed phase to
``clk``, the four ADC buses with ``tx_strobe``, and AXI4-Lite transfers timed
on the block's own ``axi_aclk``. In capture mode (``test_mode`` high,
``scan_en`` low) the block does not use ``clk``, and the bench then drives
``clk`` as a copy of ``test_clk`` so that its source and checkers keep time
with the core. The bench's ADC source takes every sample
from ``adc_sample`` of the reference model package ``bf_model_pkg``, and
every word on the east port is compared with the model's ``east_word`` for
the next (line, focal point) in the order given in :doc:`interface`, section
"East edge". A missing, extra or out-of-order word fails the run. The
configuration of each interval is decoded from the bench's copy of the
registers as it stood at the interval's strobe, so a shadowed field that takes
effect at the wrong time shows as a wrong word.

A word may differ from the model only when one of its samples was more than
190 periods old when the word left the block, since such a sample can have been
overwritten (see :doc:`plan`, section "Overrun"). The tag must still match, and
the run then requires a ``STATUS.OVERRUN`` bit. An invalid configuration gives
wrong sums, so in the two cases of the ``overrun`` run that use one, words are
checked by their tags alone. Every other difference fails.

Each sample period lasts six ``clk`` cycles with four valid beats in the
same slots on all buses. Runs use different slot patterns, several of which
put the last beat of one period next to the first beat of the next.

Runs
----

Each run is selected with ``+test=NAME``. ``+seed=N`` seeds the ADC samples
and every random choice of the bench, and ``+valid=SLOTS`` overrides the
run's valid pattern (six characters, slot 0 first).

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Run
     - Slots
     - Stimulus
     - Checks
   * - ``workload``
     - 110110
     - Workload geometry (128-element spiral, 4 x 2 lines 1 degree apart, step 15, ``G`` = 80, last group ending at ``t`` = 4999), three whole 30,000-cycle intervals
     - Every word; east words between two strobes in steady state within one group of ``G`` x ``LINES`` x 4; no overrun; prints ``focal_points_per_interval``, ``lanes``, ``lane_issue_pct``, ``cycles`` and the steady window as ``steady_start_ns`` and ``steady_end_ns``
   * - ``tight``
     - 011110
     - Tight geometry (step 12), two intervals
     - No word lost; late words only with ``STATUS.OVERRUN``; prints the cycles per group while the engines are behind
   * - ``collision``
     - 100111
     - Four geometries in a row: lanes spread in x and y, lanes spread in x with merged second lines, lanes in two pairs far apart, all lines on one direction
     - Every word while the partitions drift apart; late words only with ``STATUS.OVERRUN``
   * - ``overrun``
     - 111001
     - Strobes 256 periods apart on the workload geometry. Then a spiral of radius 150 (``rmax`` = 151, ``d0`` = 700, ``S`` = 15, ``G`` = 2, ``zv`` = 200) with every line at (-300, 0) and then at (300, -100), strobed at period ``P``, at ``P + 256`` and two periods after the first interval's last group is due by the release rule. Then three valid geometries whose groups are released after some of their samples are overwritten. The first is a 20-group interval on a spiral of radius 100 (``rmax`` = 101, ``d0`` = 210, lines on the axis, ``zv`` = 0) with a 2-group interval strobed 914 periods later, which waits for the first one's last group at period 1,399. The second has elements on a spiral of radius 5, ``zv`` = 1023, ``d0`` = 500, ``G`` = 2 and ``uz`` = 0 on line 1 alone, so that line's samples are 207 to 256 periods old at release. The third has 127 elements within 3 units of the centre and one at (-256, -256), ``rmax`` = 363, ``d0`` = 193, ``S`` = 13, ``G`` = 1 and every line at (2047, 2047). Then two invalid geometries whose groups are released before their outer samples are written, every read less than 64 periods ahead of its release. The first is a spiral of radius 150 dealt from the outside in, one element to each partition in turn, with ``rmax`` = 60, ``d0`` = 128, ``S`` = 15, ``G`` = 2 and lines on the axis, so that the first element of every partition reads 16 to 20 periods ahead of its group's release. The second has elements on a spiral of radius 5 with ``rmax`` = 8, ``d0`` = 128, ``S`` = 15 and ``G`` = 1, and element 4 of every partition at (108, 0). Its deepest focal point is the only read ahead of the release, by 12 periods, and the strobe is placed so that this read falls at ``h mod 6`` = 5. Last, the second geometry with every line alike and a clean interval of 6 groups at ``FIRST_DEPTH`` = 400 on the workload elements
     - Intervals cut short only at the strobe two intervals later and at group boundaries, and ``STATUS.SEQ_OVERRUN`` set by the close strobes. Every interval of the radius-150 spiral formed in full with exact words and ``SEQ_OVERRUN`` clear. For each of the three late geometries, the first interval exact, late words only where a sample is more than 190 periods old and at least one of them, and ``STATUS.OVERRUN`` = 1111 with ``SEQ_OVERRUN`` clear. For each of the two early geometries, every word with its tag, at least one sum that differs from the model, no late word, and ``STATUS.OVERRUN`` = 1111 with ``SEQ_OVERRUN`` clear. Clearing by writing 1, then exact words and a clear ``STATUS.OVERRUN`` in the last two intervals
   * - ``bist``
     - 010111
     - BIST from ``bist_start`` and from ``CTRL.BIST_START``; starts while ``CTRL.ENABLE`` is 1 and while ``STATUS.BUSY`` is 1; an interval after BIST
     - ``bist_done`` high and ``bist_fail`` low, ``STATUS.BIST_DONE``, ``BIST_RESULT`` of 0; ``bist_done`` rising on the 5,144th ``clk`` edge after ``bist_start`` rises and on the 5,143rd after the ``axi_aclk`` edge that takes the ``CTRL`` write; ignored starts; a held ``bist_start`` starts one run; exact words around and after BIST
   * - ``axi``
     - 101101
     - Every register: reset values, whole words, single bytes, zero strobes, address bits 1 and 0, unmapped and read-only addresses, element entries, write and read in one cycle, late data or address, slow response handshakes, strobes on a wrong beat and with no valid; then test mode
     - Read values and responses against the register map; SLVERR with no change for unmapped and read-only addresses; write taken before a read of the same cycle; response latency; ``STATUS.STROBE_ERR`` and its clearing; ``INTERVALS``; ``test_phase`` counting and ``axi_aclk`` held low in test mode
   * - ``config``
     - 110011
     - Shadowed fields and lines rewritten while an interval is formed; element writes while enabled and while busy; ``CTRL.ENABLE`` cleared inside an interval; a strobe with ``ENABLE`` low; new weights when idle; then an extreme geometry (elements in the four corners of the position range, ``rmax`` = 363, the steepest line directions, ``d0`` = 400, ``zv`` = 950) and, in the next interval, ``zv`` = 0 with ``uz`` = 0 on the odd lines; last, the deepest focal points of a valid configuration on the same elements and lines (``G`` = 1, ``S`` = 1, ``d0`` = 8188, so that ``d0 + (4G - 1) S`` = 8191), where the receive distance of the outer elements behind a steep line passes 8191 units
     - Each interval formed with the values of its strobe; SLVERR and no change for element writes; an interval formed in full after ``ENABLE`` falls; no interval when disabled; ``STATUS.BUSY``; every word of the extreme and deep geometries exact, with no overrun; prints the age of the deep interval's oldest sample when its word left
   * - ``reset_core``
     - 111100
     - ``rst_n`` for 16 cycles in mid-traffic, released after the first valid beat of a period while the source streams on; an access in the first cycle after; ``rst_n`` for 16 cycles asserted 1, 2, 3 and 4 cycles after the strobe of an enabled interval, while that strobe is on its way through the west input register, the spine stage and the partitions' port registers, each followed by an interval; a reset released in the cycle after a strobe; 300 cycles with AXI transfers; ``rst_n`` swept over every core cycle of a write and of a read. Then a 16-cycle core reset before each step, timed so that the strobe falls on a chosen ``clk`` edge counted from the release of ``rst_n``: a strobe with beat 0 on each of edges 3 to 12 (after the one on edge 5, a strobe on beat 2 256 periods later) and a strobe with no valid on edge 6 and on edge 9. Last, reads of ``ID`` around core resets of 16 and 17 cycles, started from 5 edges before to 9 edges after the release, and after both resets together for 20 and 21 cycles, started on each of edges 0 to 20
     - No word of the old intervals; every register and the element table at reset values; SLVERR during the reset; ``axi_aclk`` running, low on the fourth ``clk`` edge after the release and rising on the fifth, seventh and ninth; a strobe inside the reset, or just before it, not counted in ``INTERVALS`` and the history started by the next one; responses per the AXI table; exact words afterwards. ``INTERVALS`` of 1 after each first strobe and 2 after the strobe on beat 2, and ``STATUS.STROBE_ERR`` set by the strobe on beat 2 and by each strobe with no valid and clear otherwise. The responses around the release given in the table below, with both phases of ``axi_aclk`` seen and reads handshaken on edges 1, 2, 3 and 5. Prints these responses as ``NOTE`` lines
   * - ``reset_axi``
     - 001111
     - ``axi_aresetn`` for 8 ``axi_aclk`` cycles in mid-traffic with an access in the first cycle after; ``axi_aresetn`` swept over every core cycle of a write and of a read; both resets together
     - Core undisturbed (every word exact, registers kept); AXI outputs low within the synchronizer delay; access taken once the synchronizer releases; the register holds exactly the old or the new value; no response after the reset
   * - ``reset_both``
     - random
     - Random traffic from a random start state, both resets together at minimum length, then three rounds of random geometries with both resets at random points and skews, one during a write
     - As ``reset_core`` after every reset; the slot pattern is drawn afresh for every period
   * - ``capture``
     - 011011
     - Tight geometry with 6 groups and ``FIRST_DEPTH`` = 400, in which partition 2 sends the last partial sum of most groups. Two intervals from the first strobe after a reset in functional mode; then a core reset, the same configuration written and enabled, ``test_mode`` high and ``scan_en`` low, switched while ``clk`` and ``test_clk`` are both low, the same two intervals on ``test_clk`` alone with the same samples, and back to functional mode
     - Every word of all four intervals; every east word of capture mode equal to its functional counterpart and on the same edge, counted from its interval's strobe; prints the edge of each group's last word in both modes; ``test_phase`` advancing by one on every ``test_clk`` edge; ``axi_aclk`` low throughout; afterwards every register kept, ``INTERVALS`` counting the strobes of capture mode, and a clean ``STATUS``
   * - ``shift``
     - 101011
     - Power-on in functional mode; then ``test_mode`` and ``scan_en`` high with ``clk`` held low and ``rst_n`` pulsed, and 3,072 shifts of every phase (``+shifts=N``) with a random bit into every chain after each edge of its phase; ``+shift_chains=partitions`` or ``top`` limits the run to the chains of one level
     - Every bit out of a chain equals the bit sent a fixed number of shifts before, which gives each chain's length; the lengths of each partition's eight chains and of the top's four within 10%; ``test_phase`` after every ``test_clk`` edge; prints the window in which every chain is full as ``shift_start_ns`` and ``shift_end_ns``

The ``capture`` run stamps every east word with its rising edge, counted from
the edge that takes its interval's ``tx_strobe`` as the first. In that run the
ADC source counts periods from the first strobe of each pass, and both passes
start from a core reset, so they see the same samples on the same edges and
must give the same words on the same edges (:doc:`interface`, section "North
edge"). Which partition delivers last is not seen at the ports, so the run
prints only the edge of each group's last word.

The reads of the two early geometries in the ``overrun`` run are less than 64
periods ahead when their requests are formed, so the engines leave them to the
crossbar, and only the check at the grant sets ``STATUS.OVERRUN``. In the
run's other overrun cases every flagged read was more than 190 periods old when
its request was formed, as a trial run that counted them inside the partitions
showed. In the second geometry the one early read lies in element
group 1 at ``h mod 6`` = 5. The crossbar takes ``h mod 6`` back from the bank
and the element group, and with the group taken one off that read would come
out five periods earlier and pass as written. The bench of commit ec68b2e was
run on two copies of the RTL: with the flag from the grant's check held at 0,
both early geometries ended with ``STATUS.OVERRUN`` 0000, and with bit 0 of the
crossbar's registered element group inverted, the second did. In trial runs of
the second geometry alone, leads of 10 to 14 periods at the release gave the
same two results and a lead of 9 left the flag clear on the RTL as it is, which
leaves the case about two periods of margin either way.

The ``reset_core`` run reads ``ID`` around the release of ``rst_n`` and judges
each response by the ``clk`` edge of the read's handshake, counted from the
release as in :doc:`interface`, section "Resets". Core resets of 16 and of 17
cycles leave ``axi_aclk`` in its two phases, rising first on edge 1 or on edge
2. After a core reset alone the run requires the responses below, which its
``NOTE`` lines gave in the bench check of commit 87a6e2d. No ``axi_aclk`` edge
falls where the table says "none".

==================  =========================  =========================
Handshake edge      ``axi_aclk`` from edge 1   ``axi_aclk`` from edge 2
==================  =========================  =========================
0 or earlier        SLVERR                     SLVERR
1                   SLVERR                     none
2                   none                       OKAY
3                   OKAY                       none
4                   none                       none
5 to 13             OKAY                       OKAY
==================  =========================  =========================

After both resets together, released in the same cycle as at power-on, the
slave takes no access until its reset synchronizer releases. The first
handshake then falls on the fourth ``axi_aclk`` edge after the release, edge 7
from edge 1 and edge 9 from edge 2, and is answered OKAY. The run requires
exactly these edges and an OKAY for every read started on edges 0 to 20.

Every run also checks that ``bf_data`` holds while ``bf_valid`` is low, that
``scan_out`` and ``test_phase`` stay low outside test mode, the AXI4-Lite
handshake rules of :doc:`interface` (ready signals together and for one cycle,
one transfer at a time, stable responses) and the final ``STATUS``. A
watchdog ends every run. The last line is ``BENCH PASS`` only when every check
passed and at least one ran.

The signoff configuration runs ``workload``, ``tight``, ``collision``,
``overrun``, ``bist``, ``axi``, ``config``, ``reset_core``, ``reset_axi``,
``reset_both`` twice, with ``+seed=3 +verilator+rand+reset+2
+verilator+seed+3`` (random initial state) and with ``+seed=4
+verilator+rand+reset+1`` (all ones), and ``capture``. In the bench check of
commit 87a6e2d these twelve runs took 26.8 seconds of simulation together
(``rtl_simulation_s``), against a budget of 40, and the whole check took 39.8
seconds with the build, at four jobs. The partition's runs took 29 seconds in
its last bench check. The two early geometries of commit ec68b2e lengthen the
``overrun`` run from 447 to 491 us of simulated time. In bench checks of commit
ae2f11b and of commit ec68b2e run one after the other, on a machine that other
jobs loaded, that run took 3.5 and 3.6 seconds and all twelve runs 32.5 and
37.0 seconds. The other runs keep their stimulus and checks, and the rest of the
difference came from the load.

Netlist checks
--------------

Three short simulations of the final netlists (``make netlists``) cover what
the bench does not reach from the ports: the latency of the two fixed paths,
the state after reset from an unknown start, and BIST on a faulty macro. Each
writes its own bench and runs four-state with the kit's cell models and
functional memory models. Every register gets a clock-to-output delay of 1 ns,
so that data cannot overtake a clock through the zero-delay cells of a tree.
The top runs with its four partition netlists. Partition instances are taken
by their numbers (``u_part0`` to ``u_part3``), and macros, clock gates and
drivers are found in the netlists by their cells, so the checks do not depend
on other names inside the top.

.. list-table::
   :header-rows: 1
   :widths: 12 46 42

   * - Target
     - Stimulus and measurement
     - Passes when
   * - ``latency``
     - After reset, ``GROUPS`` = 2, ``FIRST_DEPTH`` = 128, ``FOCAL_STEP`` = 1
       and ``APERTURE`` = 1 on the element table's reset values, then every
       bus streams four beats in six cycles from a strobe. Each 48-bit word
       is timed from the ``clk`` edge at which the top's input register takes
       it to the edge at which its bank macro writes it, seen at the macro
       pins. Each east word is timed from the edge at which the top takes the
       last of its four partial sums from the partition pins to the edge at
       which a receiver samples it at the east port. Both edges are counted.
     - For every partition instance, every word is written once, in 4 cycles
       without a write wait and in 5 with one, every east word takes exactly
       4, and none takes more than the limit of 6 (:doc:`plan`, section
       "Latencies")
   * - ``reset-x``
     - From an unknown state, ``rst_n`` low for 16 cycles (of ``test_clk`` at
       the top in test mode). The partition alone and the top run in the
       functional mode and in test mode (``scan_en`` low). The top runs once
       from each start value of the AXI clock enable register, with
       ``axi_aresetn`` low from time zero for 8 cycles of the AXI clock, and
       in the functional mode reads ``STATUS`` and ``BIST_RESULT`` after both
       releases. Every phase of the clock is sampled for 200 cycles.
     - From the release of ``rst_n`` on, no unknown value at a top output
       other than the AXI ones, at the partitions' ``cmd_free``,
       ``psum_valid``, ``stat_busy``, ``stat_overrun`` and
       ``stat_bist_fail``, at the reset, valid, credit, clear and BIST pins
       that the top drives into every partition, at the enable of every
       clock gate, and in test mode at ``scan_out`` of both levels. None at
       ``axi_aclk`` and the enable of its gate from time zero, and none at
       the AXI outputs from the release of ``axi_aresetn``
   * - ``bist-fail``
     - BIST from ``bist_start``, three times: with the kit's models, with bit
       17 of address 90 of bank 3 of ``u_part2`` stuck at 0, and with bit 30
       of address 195 of the delay-state memory of ``u_part1`` stuck at 1.
       ``BIST_RESULT`` and ``STATUS`` are then read.
     - ``bist_done`` rises on the 5,144th edge, and ``bist_fail``,
       ``STATUS.BIST_FAIL`` and ``BIST_RESULT`` are exactly 0, bit 17 and bit
       13 (bit ``7p + m``, :doc:`interface`, section "Memory BIST")

The stuck cells come from copies of the kit's behavioural memory cores that the
run writes into the build folder, as ``tests/cases/bist_stuck_bit.toml``
describes. Only the faulty instance gets the copy, through a renamed copy of
its partition, so the other 27 macros keep the kit's model.

The enable register of the AXI clock gate has no reset (:doc:`interface`,
section "Resets"). On silicon it toggles from either power-up value, so
``axi_aclk`` runs during the first core reset. In a four-state simulation it
stays unknown until the core reset's release clears it, and ``axi_aclk`` with
it. ``reset-x`` therefore sets the register to 0 or to 1 at time zero and
asserts both resets from then on, as at power-up. The value is forced onto the
nets inside the cell model, because the register's pins share a tie net with
other registers that a force on a pin would also reach. For 0 the model's
internal reset is pulsed for 1 ps. For 1 its state is held at 1 up to the
first falling edge of its clock, so that the first rising edge loads the 0 that
a register starting at 1 would load. The register is found as the one that
drives the enable of the gate behind ``axi_aclk``. The latency and BIST
benches leave it unknown and reset the core twice.

Each check has a target with a bad input that it must catch:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Bad input
     - Caught by
   * - ``latency-broken``
     - A copy of both netlists with one more register stage behind the
       partition's ``smp_*`` ports and before ``bf_valid`` and ``bf_data``,
       then the true netlists against a limit of 4 cycles
     - Both paths off the specified edges, and the west path over the limit
   * - ``reset-x-broken``
     - A copy of the partition in which the register behind ``stat_overrun``
       has its reset pin tied inactive
     - ``stat_overrun`` unknown after reset
   * - ``reset-x-axi-unknown``
     - The top in the functional mode with the AXI clock enable register
       left unknown
     - AXI outputs unknown after the release of ``axi_aresetn``
   * - ``bist-fail-broken``
     - The bank case on a copy of the top in which bits 3 and 4 of
       ``u_part2``'s ``stat_bist_fail`` connection are swapped
     - ``BIST_RESULT`` bit 18 instead of 17

``make ci`` runs all of these. ``make reset-x`` runs both levels.

Scan shift
----------

``make scan-shift`` simulates the final netlist of each level (``route/final``)
with the kit's cell and SRAM models in test mode, first the partition alone and
then the top with its four partition netlists. Every register gets a
clock-to-output delay of 1 ns, so that no data overtakes a clock in the
zero-delay models. The bench drives the ports only. It holds ``test_mode`` and
``scan_en`` high and releases ``rst_n`` (and ``axi_aresetn``) after 320 ns
with the clocks stopped. At the top it then pulses ``test_clk`` at 50 MHz, and
the phase generator passes every fourth pulse to each partition, as
:doc:`plan` describes in section "Test". The partition alone shifts on
``clk``. The data inputs stand at one random value throughout.

Each run loads the chains with 64 shifts more than the longest chain holds,
takes one edge with ``scan_en`` low and unloads with as many shifts again. The
same bench runs twice side by side, with the same stimulus up to that edge:

* The capture run lowers ``scan_en`` while ``test_clk`` is low and gives one
  ``test_clk`` pulse, which every phase gate passes. ``scan_en`` rises again
  while ``test_clk`` is low.
* The functional run lowers ``test_mode`` and ``scan_en`` while ``clk`` and
  ``test_clk`` are both low and gives one ``clk`` edge. Both rise again before
  the unload.

In functional mode the reset synchronizers that test mode bypasses drive the
resets. The script finds their flops in the netlist, as the chain flops that
feed a multiplexer selected by ``test_mode``, and loads them with 1, so that
every reset stays released at the functional edge.

==============  ===============================================================
Check           Passes when
==============  ===============================================================
shift data      Every bit that passes a whole chain, before and after the edge,
                leaves its ``scan_out`` bit with the value shifted in
``test_phase``  After every ``test_clk`` pulse, ``test_phase`` equals the number
                of pulses since ``rst_n`` rose, modulo 4
stagger         The ``scan_out`` bit of a chain changes only after a pulse of its
                own phase (``p`` for bits ``8p`` to ``8p + 7``, 0 for bits 32 to
                35) or after the capture pulse, and changes at least once
capture         Every chain flop unloads the same value after the capture edge as
                after the functional edge, and at least one flop changed at the
                capture edge
==============  ===============================================================

The shift data and capture checks run at both levels, the ``test_phase`` and
stagger checks at the top. A flop that unloads an unknown value in
both runs is listed in ``capture.rpt`` and not counted as equal. A run ends
after 20 errors, and each check of a run that ended early fails.

``make scan-shift-broken`` runs the same on four copies of the final netlists
with one fault each. A case passes only when its check fails.
``tests/cases/scan_shift/plant_fault.py`` finds the cells by their connections
and writes the last three copies.

==================  ===========  ==========================================================  ============
Case                Level        Fault                                                       Caught by
==================  ===========  ==========================================================  ============
``chain_link``      partition    The first chain link in the netlist tied low                shift data
``enable_moved``    partition    The flops behind the ``scan_en`` buffer with the most       capture
                                 flops take ``test_mode`` as scan enable
``phase_shared``    top          The clock multiplexer of ``u_part2`` selects the phase      stagger
                                 of ``u_part1``
``gate_open``       top          The enable of the phase gate behind ``u_part1`` tied high   stagger
==================  ===========  ==========================================================  ============

In ``phase_shared`` the chains of ``u_part2`` shift one pulse early and still
carry the right bits, so only the stagger check can catch it. The figures of
the last runs are in ``runs/scan_shift.rst``.
The ``shift`` run needs the final netlists, since the RTL has no chains, so it
is not among those runs. It is the workload of the shift variant of both
configurations (``-D variant=shift``), which takes the shift power from it, and
``make shift-run`` runs it on both final netlists at once. ``make
shift-run-broken`` runs it on a partition netlist whose first chain link is tied
low (``tests/cases/shift_broken_chain.sed``) and passes only when exactly the
four chains behind that link fail.
