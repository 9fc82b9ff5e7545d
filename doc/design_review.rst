Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and once more later on the same terms. Each finding
below comes with a failing case that was worked through the plan. The
specification in :doc:`plan` and :doc:`interface` holds every fix.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes staggered by focal point put the four sample times of one cycle
       15 to 46 periods apart. They never merge, and with a 12-period focal
       step all four fall in one bank, so an interval needed 42,000 to 78,000
       cycles against 30,000.
     - serious
     - The crossbar issues the lanes' queue heads together: one focal point of
       one element on neighbouring lines, a few periods apart.
     - ``make model`` (both geometries); bench runs ``workload`` and
       ``tight``
   * - R2
     - With writes always first and state accesses tied to grants, a lost
       grant moves a lane's delay-state access onto another lane's slot, and
       lanes advance in only 38% of cycles.
     - serious
     - State accesses on fixed slots, independent of grants; request queues; a
       write may wait one cycle for a read; the model reports lost grants by
       cause.
     - ``make model``; bench runs ``workload`` and ``collision``
   * - R3
     - Four transmit distances per group, where each line needs its own: a
       line 1.5 degrees off a 40 mm focus is 7 periods out on every element.
     - serious
     - Each group carries ``LINES x 4`` transmit distances of 14 bits; a
       partition buffers one group ahead.
     - bench run ``workload`` (every word against the model, whose transmit
       distance differs per line)
   * - R4
     - 5,000 periods are 26 x 192 + 8, so a sample index restarted at the
       strobe reads the next interval's samples for the last 8 periods.
     - serious
     - A free-running history position latched at each strobe as the interval
       base; the sample index is added to it modulo 192.
     - bench run ``workload`` (last group ends at ``t`` = 4,999)
   * - R5
     - A registered ``scan_en`` lags the tester by one edge and a registered
       ``rst_n`` sits in a chain and clears the partition in shift.
     - serious
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and
       ``scan_out`` are not registered at either level.
     - the floorplan and scan check in CI; the partition's port list
   * - R6
     - An unreset phase counter gives any of four phases on a tester; scan
       ports of phases 1 to 3 had no clock, and ``test_clk`` was undefined in
       func.
     - serious
     - The counter is cleared by ``rst_n`` and drives ``test_phase``; scan
       ports of group ``p`` are timed against ``shift_ph<p>``; ``test_clk`` is
       defined in every mode.
     - bench run ``axi`` (its test-mode part); ``signoff run --early`` in CI (constrained)
   * - R7
     - A test enable on the phase gates passes every pulse in shift, so the
       whole block shifts at once.
     - serious
     - Phase gates are ``sg13g2_lgcp_1``, which has no test enable.
     - bench run ``axi`` (its test-mode part); ``rtl/lib/phase_gate.sv``
   * - R8
     - An asynchronous clear across the synchronous AXI and core interface can
       land between the bits of one write.
     - serious
     - The register file, AXI slave and AXI gate enable are cleared only on a
       clock edge, by synchronized resets.
     - bench runs ``reset_axi`` and ``reset_core``
   * - R9
     - A 0.8 ns SRAM clock lead leaves the data-pin hold 0.13 ns short at the
       slow corner, about 640 delay cells a partition.
     - serious
     - A lead of about 1.1 ns.
     - the partition's clock-tree run (next flow stage)
   * - R10
     - The locked cell counts are twice the estimates.
     - minor
     - None: the count is a ceiling; the outline at RTL freeze and the
       utilization targets bind the area, and ``LANES`` is set nearest the
       estimate.
     - ``runs/cell_counts.rst``
   * - R11
     - A fixed goal of 2,560 focal points fails at ``LANES`` of 2 or 3.
     - minor
     - The bench prints ``FIGURE lanes``; the goal is at least 640 focal
       points per lane and interval.
     - bench run ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The bus has no first-beat marker. A core reset released after the first
       valid cycle of a period, with the ADCs streaming, stores elements 8 to
       15 as 0 to 7 and so on until the next reset, and partitions whose
       position counts started apart disagree on the base.
     - serious
     - ``tx_strobe`` marks beat 0 of period 0. After a reset, samples are
       discarded until the first strobe, which starts beat counting and every
       copy of the history position.
     - bench run ``reset_core``
   * - S2
     - Groups are released by echo time with one buffered ahead. With a
       12-period focal step one partition can fall behind while the others run
       ahead, and a released group or a partial sum has nowhere to go.
     - serious
     - A group is released only when every partition has a free command
       buffer. Each partition keeps two accumulator sets and sends sums under
       credits into 8-word FIFOs in ``psum_adder``.
     - bench runs ``tight`` and ``collision``
   * - S3
     - With the AXI gate's enable flop cleared by a reset, the AXI clock stops
       during a core reset, so no SLVERR can be returned, and an AXI reset
       clearing it could never release.
     - serious
     - The enable flop toggles through both resets and is cleared for one
       cycle at each core reset's release, never by the AXI reset.
     - bench run ``reset_core``
   * - S4
     - The synchronous clears of the AXI slave and register file came from
       resets with asynchronous assertion, so a falling reset could clear part
       of a write at one edge.
     - serious
     - Those clears come from resets that pass both assertion and release
       through two flip-flops; the minimum reset lengths include them.
     - bench runs ``reset_axi`` and ``reset_both``

Review of the shared buses and the new top floorplan
----------------------------------------------------

The change of the partitions' command, configuration and BIST buses to one
register set each, and the top floorplan that followed, were reviewed on the
same terms.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The top's 490,764 um2 of cells in 923,687 um2 of rows of a plain
       spine is 53.1% against 64%. A spine low enough for 64% (183 um) puts the die's
       aspect ratio at 1.653, over 1.65, and lower spines overflowed at
       global route.
     - serious
     - Two plain channels of seven rows along the spine, one row off the
       partitions' halos and clear of the stubs, give 63.0% on the same
       die. An earlier set of channels had missed setup and the hold-buffer
       limit after routing, before the west input registers got their
       delay cells after the tree.
     - ``make check-floorplan`` (utilization); the floorplan runs' record
   * - T2
     - The adder returned a credit "when it pops a word", but the last sum of
       a tag is added straight from its input register and never enters its
       FIFO. Built so, a partition that is always last loses a credit per tag
       and stops after 8 tags.
     - minor
     - The specification now says that every tag added returns one credit to
       each partition, from its FIFO or from its input register.
     - bench runs ``tight`` and ``collision``
   * - T3
     - The power section still gave 1,600 um between the west and east
       partition origins, where the floorplan has 1,800 um.
     - minor
     - Text corrected. The 100 um stripe pitch divides 1,800 um.
     - the top's grid stage, which stops when the pitch does not divide the
       distance
   * - T4
     - The floorplan section gave 64% at a 194 um spine, where the rows give
       61.0%.
     - minor
     - Text corrected.
     - floorplan report of ``make layout``
   * - T5
     - The east latency counted 4 edges, but the text named 3 stages, so a
       measurement could not tell where to start.
     - minor
     - The count starts at the partition's partial-sum port register.
     - ``make latency``
   * - T6
     - With ``bist_start`` held high through a core reset, the text did not
       say whether BIST starts after the release.
     - minor
     - The specification states that it does not: the start synchronizer is
       set high by the reset.
     - not covered by a test; the start synchronizer's reset value in the RTL

Changes during layout
---------------------

One change to the plan was forced by the layout after the reviews. It is
given in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With all 196 north pins in the north stub, the stub's mouth held 34 to
       37 vertical wires per gcell against 19 to 21 free tracks, and global
       route of the top left 54 gcell edges with more wires than tracks.
     - serious
     - ``test_clk``, ``test_mode``, ``scan_en``, ``test_phase[1:0]``,
       ``scan_in[35:0]`` and ``scan_out[35:0]`` (77 pins) stand on the south
       edge under the south stub. This misses the requirement that test pins
       stand on the north edge with AXI4-Lite and BIST, and the README lists
       it as a miss.
     - global route of ``make layout`` (no edge short of tracks);
       ``make check-floorplan`` holds the pins to the flow's edges, not to
       the requirement's
