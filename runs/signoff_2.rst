Sign-off of the new top outline
===============================

Whole ``signoff run`` of each level on the layouts of commit ``c370bde``
(partition ``final.def`` 29d371b7dce4, unchanged since the first sign-off; top
``final.def`` 786cd146c0a1), on 2026-12-23 and 24, the partition with
``-j 4`` and the top with ``-j 6 --record``. Both used the functional
configuration; the shift-mode variants were judged afterwards with
``--only power,ir`` (see the shift drop record).

Verdicts
--------

::

    SIGNOFF PASS bf_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN malatyar_bf (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The top's one open item is the mutant score, 25 of 30 against 26, which stands
on the pending list: its new survivor is equivalent at the ports, but sign-off's
own proof of it timed out (mutant record 3).

============================  ================  ================
Figure                        ``bf_partition``  ``malatyar_bf``
============================  ================  ================
Die area (um2)                1,598,000         7,602,660
Aspect ratio                  1.809             1.620
Setup slack (ns)              +0.150            +0.304
Hold slack (ns)               +0.086            +0.079
Clock skew / port skew (ns)   0.270 / 0.158     0.262 / 0.081
Power (mW)                    71.6              340.0, the four
                                                partitions at
                                                71.6 each included
Static drop, worst rail       0.549%            0.517%
============================  ================  ================

The drop shares are 0.6% in a partition and 1.0% in the top at the workload's
power, 1.6% in all, which is 2.0% at 1.25 times that power. Both levels are
within their shares, and the sum is 1.07%.

Earlier run of the same top
---------------------------

A first whole run of the top on the ECO'd layout of commit ``797e0e4`` failed
one class, which the second port-buffer round of the floorplan record mended::

    FAIL  electrical   26 of 28 items passed, 367 s
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst max_length5680/X 301.5 fF (at most 300)

That run was stopped once the cause was known, before its DRC ended.
