First whole sign-off runs
=========================

Whole ``signoff run`` of both routed levels in all three modes, on the
layouts of commit ``c6113b2`` (``make layout``; the partition's
``final.odb`` starts ``b092f4969625``, the top's ``90bd5502d8b8``, and a
clean clone at the next commit gave the same two files). signoff 1.6d,
``-j 8`` for the partition and ``-j 6`` for the top, on 2026-12-23.

Partition
---------

The first run failed four checks. Three were configuration gaps, since the
chains are inserted by layout and the partition keeps an unused pin; the
fourth was the missing row of the run record.

::

    FAIL  structure    5 of 6 items passed, 22 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    FAIL  equiv        4 of 6 items passed, 166 s
            fail outputs: 8 of 58 outputs differ from the synthesised netlist: scan_out[0], ...
            fail registers: 5621 of 7226 registers' next states differ from the synthesised netlist: ...
            note: scan that the synthesised netlist lacks goes in [[inserted]] (signoff help logic)
    FAIL  rtl          3 of 6 items passed, 671 s
            fail outputs: 18 of 58 outputs differ from the RTL: scan_out[0], ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bf_partition: run once with --record, and commit it

The configuration now lists the scan that layout inserts under
``[[inserted]]`` (``scan_en`` held at 0, the scan ports not compared) and the
partition's ``test_mode`` under ``[[allow]]``. The second run, with
``--record``, passed:

::

    PASS  equiv        6 of 6 items passed, 97 s
    PASS  rtl          7 of 7 items passed, 608 s
            note: compared only with scan_en = 0
            note: not a full proof: 78 of 23302 compare points rest on 20000 random cycles (u_apodizer.product[10], ...)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed, 982 s
    SIGNOFF PASS bf_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Top
---

The first run of the top failed one check:

::

    FAIL  structure    5 of 6 items passed, 19 s
            fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0],
            s_axi_araddr[1], s_axi_arprot[0], s_axi_arprot[1], s_axi_arprot[2] and 9 more
    SIGNOFF FAIL malatyar_bf (not signed off): 29 passed; failed: structure

The 14 inputs are AXI4-Lite signals that the register map does not use
(the two low address bits, the protection bits and the top four data bits),
now listed under ``[[allow]]``. Between the two runs the top's setup repair
stopped swapping pins, for the equivalence proof, which changed its layout.
The second run passed:

::

    PASS  ir           2 of 2 items passed, 835 s
            note: static, with ideal supplies: VDD at the 10 points of power.sources; VSS at the 10 points of power.sources
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS malatyar_bf: 31 passed; not applicable: frozen, rebuilt, faults

Figures
-------

==============================  ================  ================
Figure                          ``bf_partition``  ``malatyar_bf``
==============================  ================  ================
Setup slack, worst mode (ns)    +0.150            +0.373
Hold slack, worst mode (ns)     +0.086            +0.100
Clock latency, slow (ns)        1.87              3.15
Clock skew (ns)                 0.270             0.173
Power at the workload (mW)      71.6              343.4
Static IR drop                  0.549%            0.358%
Cell area (um2)                 749,632           600,871
Line / branch coverage          100% / 100%       99.6% / 99.4%
Mutants, all / control          93.3% / 95%       86.7% / 90%
Run time                        21 min            37 min
==============================  ================  ================

The top's IR is from the ten feed points to the partitions' pins, with each
partition's own run's power. At 1.25 times the workload's power the
partition's drop becomes 0.69%, over its 0.6% share, and the top's 0.45%,
within its 1.0%; the sum of 1.13% stays within the 2% limit. Shift mode
was not analysed for power or drop, since the workload is a functional run.
