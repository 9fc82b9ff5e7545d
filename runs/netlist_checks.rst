Netlist checks
==============

The latency, four-state reset and memory BIST checks of the final netlists ran
from 22:19 to 22:23 UTC on 2026-12-23, at commit ``bc48320``, each target alone
with ``make TARGET`` and three simulator threads. The netlists were written by
``make netlists`` from these layouts:

============  ========================================  =================
Level         Layout                                    SHA-256, first 12
============  ========================================  =================
bf_partition  ``build/bf_partition/route/final.def``    29d371b7dce4
malatyar_bf   ``build/malatyar_bf/route/final.def``     5b47de43ce6c
============  ========================================  =================

=========================  ======  =========
Target                     Result  Wall time
=========================  ======  =========
``latency``                pass    34 s
``latency-broken``         pass    63 s
``reset-x-bf_partition``   pass    6 s
``reset-x-malatyar_bf``    fail    14 s
``reset-x-broken``         pass    5 s
``bist-fail``              pass    106 s
``bist-fail-broken``       pass    33 s
=========================  ======  =========

Latency
-------

Both paths meet the specification in every partition instance. The run set two
groups of six lines (``LANES`` = 3) and timed the 1,862 words that each
partition took in 233 sample periods, and all 48 east words. The words that
took 5 cycles are writes that waited one cycle for a read of their bank, the
only wait that the writer has.

===========  ======================  =====  ==============  =====
Instance     West, cycles (words)    Limit  East, cycles    Limit
===========  ======================  =====  ==============  =====
``u_part0``  4 (1,756), 5 (106)      6      4 (48)          6
``u_part1``  4 (1,756), 5 (106)      6      4 (48)          6
``u_part2``  4 (1,756), 5 (106)      6      4 (48)          6
``u_part3``  4 (1,756), 5 (106)      6      4 (48)          6
===========  ======================  =====  ==============  =====

::

    west  u_part0  4  5  1862  (4: 1756, 5: 106)
    east  u_part0  4  4  48  (4: 48)
    latency passed: west specified 4 cycles and 1 wait, east 4, limit 6

Four-state reset
----------------

================  ====  =========================================  =======
Level             Mode  Signals checked                            Unknown
================  ====  =========================================  =======
``bf_partition``  func  57 (5 outputs, 52 clock gate enables)      0
``bf_partition``  test  58 (with ``scan_out``)                     0
``malatyar_bf``   func  290 core, 2 AXI clock, 8 AXI               167
``malatyar_bf``   test  294 core, 2 AXI clock, 8 AXI               171
================  ====  =========================================  =======

The partition is clean in both modes. Both runs of the top fail on one cause.
The AXI slave is cleared synchronously on ``axi_clk``, which runs only from the
release of the core reset, and its reset synchronizer needs two of its edges
before the clear. The register file leaves its own clear two cycles after the
core synchronizer releases, and for the next few cycles it takes the slave's
unknown request whenever ``axi_enable`` is low. In the functional run
``rst_n`` rose at 106.7 ns, and the first unknown values came on the sixth
``clk`` edge after it:

::

    unknown at 145.0 ns (core): dut.u_part0.cfg_valid = x
    unknown at 145.0 ns (core): dut.u_part0.stat_clear = x
    unknown at 151.7 ns (core): dut.u_part0.\u_elements.g_entry[0].u_gate.u_cell .GATE = x
    malatyar_bf: four-state reset failed (end 167 unknown, 481 core, 474 axi clock and 443 axi samples, ...)

The unknown register contents then reach the 128 clock gate enables of the
element tables, every BIST control pin of the partitions, ``bist_done``,
``bist_fail``, ``STATUS.BIST_DONE`` and ``STATUS.BIST_FAIL``. In test mode the
same unknown write also reaches ``scan_out[34]``, whose chain ends in a
register of the register file, and ``scan_out[2:0]`` of every partition,
whose chains end in the element table. ``axi_aclk`` and its gate's enable were
known from the fourth edge on in both runs. On silicon, the same window lets a
power-up state of the slave that holds a request write a register with a
power-up address and value. The bench's random-start runs are two-state, and
there the window shows only when the power-up state happens to hold a request.

A copy of the top netlist in which the 88 registers of ``u_axi_slave`` are
cleared asynchronously by ``axi_aresetn`` passed both top runs with no unknown
value. The same copy, checked for ``axi_aclk`` from the third edge after the
release, failed at 125.0 ns, in the high phase after that edge, which confirms
that the fourth edge is the first at which ``axi_aclk`` is known. That copy is
not a make target. The fix, an asynchronously asserted AXI reset or a register
file that ignores requests until the AXI synchronizer has released, is RTL work
on the top and was not done then, so ``reset-x-malatyar_bf`` failed and stayed
out of CI until the fix of the next section.

Four-state reset, after the register clear change
-------------------------------------------------

The register file's clear now passes a synchronizer of its own that releases
10 cycles after the core synchronizer, and is not bypassed in test mode
(specification, section "Resets"). At power-up the register file thus leaves
its clear on the 12th ``clk`` edge after the release of ``rst_n``, after the AXI
slave's first clear on edge 9. ``make reset-x-malatyar_bf`` on the final
netlists of the top layout ``fd1d826c469e`` (partition ``29d371b7dce4``), at
three simulator threads, took 13 s and passed both runs:

================  ====  =========================================  =======
Level             Mode  Signals checked                            Unknown
================  ====  =========================================  =======
``malatyar_bf``   func  290 core, 2 AXI clock, 8 AXI               0
``malatyar_bf``   test  294 core, 2 AXI clock, 8 AXI               0
================  ====  =========================================  =======

::

    malatyar_bf: four-state reset passed (end 0 unknown, 481 core, 474 axi clock and 443 axi samples, simulator exit 0)
    malatyar_bf: four-state reset passed (end 0 unknown, 437 core, 430 axi clock and 399 axi samples, simulator exit 0)

In test mode the slave's clock runs from the release of ``rst_n``, the AXI
reset reaches the slave directly, and the slave is cleared within the register
file's 10 cycles. ``reset-x-malatyar_bf`` now runs in CI and in
``make signoff``. Its bad input stays the partition's (``reset-x-broken``).

Four-state reset from both start values of the AXI clock enable
---------------------------------------------------------------

The register file's clear now follows the core synchronizer by 2 cycles and is
released on the 4th ``clk`` edge after ``rst_n`` rises (specification, section
"Resets"). The previous top bench left the AXI clock enable register unknown
and released ``axi_aresetn`` only once ``axi_aclk`` was known, from the 4th
edge after that release, so on the new top netlist the slave's unknown request
reached the register file again. The top now runs once from each start value
of the register, with both resets asserted from time zero, and
``reset-x-axi-unknown`` is its bad input.

The runs were made on 2026-12-26 between 00:28 and 00:30 UTC at commit
``f90f81a``. ``scripts/netlist_reset.py`` was called directly with the
arguments that ``make reset-x``, ``make reset-x-axi-unknown`` and ``make
reset-x-broken`` give it, with three simulator threads, on the final netlists
that ``make netlists`` wrote from the new layouts:

============  ===============================================  =================  ================
Level         Netlist                                          SHA-256, first 12  Layout, first 12
============  ===============================================  =================  ================
bf_partition  ``build/eqflat/bf_partition/netlist/netlist.v``  9dbb155204d1       a32a3c5487bc
malatyar_bf   ``build/eqflat/malatyar_bf/netlist/netlist.v``   3a335bce4e33       8aa0aeb52050
============  ===============================================  =================  ================

================  ====  =====  ============================  ============  ==================  =======  ======  =========
Level             Mode  Start  Signals checked               ``rst_n`` up  ``axi_aresetn`` up  Unknown  Result  Wall time
================  ====  =====  ============================  ============  ==================  =======  ======  =========
``bf_partition``  func         57                                                              0        pass    1.9 s
``bf_partition``  test         58                                                              0        pass    2.7 s
``malatyar_bf``   func  0      290 core, 2 AXI clock, 8 AXI  106.7 ns      106.7 ns            0        pass    6.5 s
``malatyar_bf``   func  1      290 core, 2 AXI clock, 8 AXI  106.7 ns      100.0 ns            0        pass    5.7 s
``malatyar_bf``   test  0      294 core, 2 AXI clock, 8 AXI  323.1 ns      323.1 ns            0        pass    4.7 s
``malatyar_bf``   test  1      294 core, 2 AXI clock, 8 AXI  323.1 ns      303.1 ns            0        pass    4.1 s
``malatyar_bf``   func  x      290 core, 2 AXI clock, 8 AXI  106.7 ns      53.3 ns             176      fail    6.1 s
================  ====  =====  ============================  ============  ==================  =======  ======  =========

The register is ``u_clock_reset.axi_enable`` (an ``sg13g2_sdfrbpq_1``). Its
``RESET_B`` pin is on the same buffered tie net as both flip-flops of the AXI
reset synchronizer and of the register file's clear synchronizer, so the start
value is set on the nets inside the cell model, where it reaches no other
register. From 1 the AXI clock runs one ``clk`` cycle ahead of its phase from
0, and ``axi_aresetn`` rises one ``clk`` cycle earlier. Both functional runs
read 0 from ``STATUS`` and ``BIST_RESULT`` with an OKAY response:

::

    AXI clock enable sg13g2_sdfrbpq_1 \u_clock_reset.axi_enable$_DFF_P_, start value 1
    released rst_n at 106.7 ns and axi_aresetn at 100.0 ns
    read 008 00000000
    read 00c 00000000
    malatyar_bf: four-state reset passed (end 0 unknown, 445 core, 476 axi clock and 447 axi samples, simulator exit 0)

With the register left unknown, every ``clk`` edge takes the gated clock from 0
to an unknown value, which the bench counts as an AXI clock edge, so
``axi_aresetn`` rises after 8 ``clk`` cycles, before ``axi_aclk`` is known. The
slave is never cleared and its outputs stay unknown. Its request reaches the
register file, whose unknown outputs reach ``cfg_valid`` and ``stat_clear`` of
every partition on the 6th ``clk`` edge after the release of ``rst_n``, as in
the first run of this record. The run ends at the watchdog, since both reads
wait out their limit of 64 cycles for a handshake:

::

    unknown at 5.0 ns (axi_clock): axi_aclk = x
    unknown at 55.0 ns (axi): s_axi_arready = x
    unknown at 145.0 ns (core): dut.u_part0.cfg_valid = x
    malatyar_bf: four-state reset failed (end watchdog, simulator exit 0)

Of its 176 unknown signals, 2 are the AXI clock and its gate's enable, 8 the
AXI outputs and 166 in the core. The previous bench, run at its parent commit
``c9b4344`` on the same netlists, fails the functional mode in the same way:

=========================================  ====  =======  ======
Bench                                      Mode  Unknown  Result
=========================================  ====  =======  ======
AXI reset from the 4th edge after release  func  167      fail
AXI reset from the 4th edge after release  test  0        pass
Both resets from time zero, start 0 and 1  func  0 and 0  pass
Both resets from time zero, start 0 and 1  test  0 and 0  pass
=========================================  ====  =======  ======

The partition's bad input still fails as before
(``unknown at 108.4 ns (core): stat_overrun = x``). The start values rest on
the nets ``int_fwire_r`` and ``int_fwire_IQ`` of the kit's register models,
and the script stops with an error on a model that lacks them. The response of
the two reads is printed, not checked. The other registers without reset, the
synchronizers among them, still start unknown.

Memory BIST
-----------

============  ==================================  ===========  =========  ===============  ==========
Run           Fault                               Done, edge   bist_fail  ``BIST_RESULT``  ``STATUS``
============  ==================================  ===========  =========  ===============  ==========
``clean``     none, the kit's models              5,144        0          0x00000000       0x00000100
``bank``      ``u_part2`` bank 3, address 90,     5,144        1          0x00020000       0x00000300
              bit 17 stuck at 0
``state``     ``u_part1`` delay-state memory,     5,144        1          0x00002000       0x00000300
              address 195, bit 30 stuck at 1
============  ==================================  ===========  =========  ===============  ==========

Each stuck cell set exactly its bit, 17 = 7 x 2 + 3 and 13 = 7 x 1 + 6, at the
partition's ``stat_bist_fail`` pins as well as in ``BIST_RESULT``.

Bad inputs
----------

======================  =================================================  ===============================================
Target                  Bad input                                          Line that caught it
======================  =================================================  ===============================================
``latency-broken``      one more register stage behind ``smp_*`` and       ``FAIL west u_part0: 5 to 6 cycles, specified
                        before ``bf_valid`` and ``bf_data``                4 and 1 wait``, ``FAIL east u_part0: 5 to 5
                                                                           cycles, specified 4``
``latency-broken``      the true netlists against a limit of 4 cycles      ``FAIL west u_part0: 5 cycles, limit 4``
``reset-x-broken``      the register behind ``stat_overrun`` with its      ``unknown at 108.4 ns (core): stat_overrun = x``
                        reset pin tied inactive
``bist-fail-broken``    bits 3 and 4 of ``u_part2``'s ``stat_bist_fail``   ``FAIL BIST_RESULT 00040000, expected 00020000``
                        connection swapped
======================  =================================================  ===============================================

Not checked
-----------

The checks ran on the layouts above, not yet on the top whose buses and
floorplan are being reworked. The simulation has no delays but the 1 ns of the
registers, so it checks cycles, not timing. With every element at the array
centre the four partitions run in step, so every partition's sum is among the
last of its tag, and the east path with other sums waiting in the adder's
FIFOs was not exercised. The reset check starts from idle inputs and does not
cover a reset in mid-traffic, which the bench's reset runs cover on the RTL.
The BIST failing case was run from ``bist_start`` only, not from
``CTRL.BIST_START``.
