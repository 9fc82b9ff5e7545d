Timing exceptions
=================

Every exception in the constraints is listed here with its reason and what
shows that it is safe. The constraints carry the same reason beside each line.

Multicycle paths
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Exception
     - Modes
     - Reason
     - Proof or assertion
   * - ``scan_in*`` to the chain heads, setup 2 and hold 1, at both levels
     - func
     - Scan data is never selected with ``scan_en`` low, and the port budget
       of 8 ns is longer than the period.
     - The equivalence check holds ``scan_en`` at 0 and proves each level's
       final netlist equal to its RTL, in which no register reads
       ``scan_in``. The chain heads' scan inputs therefore never reach a
       register or port in this mode.
   * - Partition ``scan_out*``, setup 2 and hold 1
     - func
     - The chain ends are read only in test mode, and the port budget of 8 ns
       is longer than the period.
     - The top ANDs every partition chain output with ``test_mode``. The
       bench checks at every ``clk`` cycle of every run, from the first core
       reset on and while ``rst_n`` is high, that ``scan_out`` and
       ``test_phase`` stay 0 while ``test_mode`` is low.

Asynchronous inputs
-------------------

``rst_n``, ``axi_aresetn`` and ``bist_start`` are asynchronous to every clock.
In the functional mode each has a maximum delay of one period of the clock
whose synchronizer takes it, counted without clock latency, and no hold check
at the synchronizer's first stage, since a change that misses an edge is taken
at the next. These are crossings, not paths inside one clock, and sign-off's
``crossings`` check holds each to its synchronizer scheme.

In shift and capture, ``rst_n`` bypasses the synchronizers and reaches every
asynchronous clear directly, and ``axi_aresetn`` reaches the AXI slave's
synchronous clear directly. Each has a maximum delay of one ``test_clk``
period (20 ns), counted without clock latency. Their removal and hold are not
timed, because the tester changes both only while ``test_clk`` is stopped.
``bist_start`` keeps its synchronizer in the test modes and has the same
maximum delay of 20 ns and no hold check.

The BIST results ``bist_done`` and ``bist_fail`` have a maximum delay of two
periods to their pins. They are levels that the tester reads long after they
settle.

Clock multiplexers
------------------

In the functional mode the ``A1`` to ``X`` arcs of the five clock multiplexers
(``u_core_clock_mux`` and ``u_partition_clock_mux0`` to ``3``) are disabled.
``test_mode`` is 0 there, so only the functional clock may be timed through
them. Case analysis alone leaves the timer's clock network whole, and every
core register would then carry both clocks.
