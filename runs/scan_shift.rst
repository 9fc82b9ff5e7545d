Scan shift
==========

``make scan-shift`` and ``make scan-shift-broken`` were run at commit ``86b0697`` from 22:38 UTC
on 2026-12-23, on the final netlists that ``make netlists`` wrote from the layouts below. Both
passed. The top shifted all 36 chains through its phase generator from ``test_clk``, every chain
output changed only on its own phase, and the capture edge gave the same value as a functional
edge in each of the 34,269 flops whose value was known. Each of the four bad netlists failed the
check that it was made for. The checks are described in ``doc/verification.rst``, section
"Scan shift".

Layouts
-------

============  ===============================================  =================
Level         Input                                            SHA-256, first 12
============  ===============================================  =================
malatyar_bf   ``build/malatyar_bf/route/final.def``            5b47de43ce6c
bf_partition  ``build/bf_partition/route/final.def``           29d371b7dce4
malatyar_bf   ``build/eqflat/malatyar_bf/netlist/netlist.v``   216a08ef66b6
bf_partition  ``build/eqflat/bf_partition/netlist/netlist.v``  e1420fcafa0d
============  ===============================================  =================

Results
-------

The earlier check, at commit ``a0907ed`` on the same netlists at 21:33 UTC, shifted
``2 x 1,426 + 8`` bits through every chain and compared what came out. It was run with the
simulator on two threads.

=================================  ==================  ==================  ==================  ==================
Figure                             ``bf_partition``    ``bf_partition``    ``malatyar_bf``     ``malatyar_bf``
                                   before              after               before              after
=================================  ==================  ==================  ==================  ==================
Chains                             8                   8                   36                  36
Pattern bits compared              7,310               1,052               68,391              38,142
Mismatches                         0                   0                   0                   0
``test_clk`` pulses                                                        11,440              11,921
``test_phase`` wrong                                                       0                   0
Output changes on the own phase    not checked                             not checked         36,163
Output changes on another phase    not checked                             not checked         0
Flops compared after the capture   not checked         7,226               not checked         34,605
Equal with a known value                               7,226                                   34,269
Unknown in both runs                                   0                                       336
Differ                                                 0                                       0
Changed at the capture edge                            1,678                                   7,184
Wall time                          29 s                31 s                211 s               232 s
=================================  ==================  ==================  ==================  ==================

The whole ``make scan-shift`` took 4 min 30 s with two simulations at a time of one thread each,
against 4 min 2 s before. The pattern now passes every chain twice, before and after the edge,
with 64 shifts beyond the longest chain each time, so at least 130 pattern bits leave every chain.
The earlier check passed up to 1,958 bits through a chain. The shifts that it spent on that now
load the state for the capture edge and unload it.

In functional mode the reset synchronizers drive the resets. The script found six chain flops that
feed a multiplexer selected by ``test_mode`` (both stages of ``u_clock_reset``'s core, register
file and AXI reset synchronizers, all on ``scan_out[33]``) and loaded them with 1. The 336 flops
that were unknown in both runs are read registers of the sample banks, 192 in ``u_part0`` and 144
in ``u_part2``. Their bank's last read during the load found a word that no write had set. The
partition alone reads other words, and there every flop was known.

Faulty netlists
---------------

===================  ===================================================================  ===========  =========
Case                 Line that caught it                                                  Wall time    Exit
===================  ===================================================================  ===========  =========
``chain_link``       ``FAIL shift data: 8 chains, 302 of 1052 bits compared, 20           11 s         0, caught
                     mismatches, stopped``
``enable_moved``     ``FAIL capture: 7226 flops ..., 7222 equal, 0 unknown in both, 4     24 s         0, caught
                     differ``
``phase_shared``     ``FAIL stagger: 75 output changes on the own phase, 23 on another,   36 s         0, caught
                     11 chains that never changed, stopped``
``gate_open``        ``FAIL stagger: 7 output changes on the own phase, 21 on another,    7 s          0, caught
                     32 chains that never changed, stopped``
===================  ===================================================================  ===========  =========

The whole ``make scan-shift-broken`` took 1 min 29 s. In ``enable_moved`` the four flops that
differ are ``u_queue.store`` bits of lane 2, which shifted in the capture run and took their data
input in the functional run. Each stagger case stops at 20 errors, before the data check has
seen a wrong bit. ``phase_shared`` was therefore also run to its end once, with
``scripts/scan_shift.py ... --netlist build/scan_shift/phase_shared/netlist.v --error-limit
100000000`` (4 min 10 s):

.. code-block:: text

   PASS shift data: 36 chains, 38142 of 38142 bits compared, 0 mismatches
   PASS test_phase: 11920 test_clk pulses, 0 wrong counts
   FAIL stagger: 27752 output changes on the own phase, 8411 on another, 8 chains that never changed
   PASS capture: 34605 flops of 36 chains against a functional edge ..., 34269 equal, 336 unknown in both, 0 differ

Moved one pulse early, the chains of ``u_part2`` still carry the right bits, and only the stagger
check fails.

Runs that changed the cases
---------------------------

The first ``enable_moved`` took the scan enable buffer with the most flops, eight bits of the
accumulator's ring, whose stitched scan input is also their data input. They capture the same
bit either way, and the capture check passed. The case now counts only flops whose scan input
differs from their data input, and the capture check caught the new copy.

The first stagger case swapped the phases of ``u_part1`` and ``u_part2``. The data check caught
it as well (2 mismatches on ``scan_out[8]`` and ``scan_out[9]`` before it stopped), since
``u_part1`` then shifted one pulse late. It was replaced by ``phase_shared``, which the data check
cannot see.

Not checked
-----------

The simulation has zero delays apart from the 1 ns of every register, so hold and the skew between
phases are left to the timing runs of sign-off and :doc:`flat_timing`. The four flops on
``test_clk`` that no chain holds (the phase counter and its reset synchronizer) are seen only
through ``test_phase``. In the partition alone ``test_mode`` drives nothing, so there the capture
check covers only ``scan_en``. The run is on the layouts above and not on the top's redone
floorplan.
