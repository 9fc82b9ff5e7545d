Static drop in shift mode
=========================

Sign-off used to judge power and static drop in the functional mode only, with
the bench's ``workload`` run. Each level's configuration now has a shift variant
(``-D variant=shift``), whose workload is the bench's ``shift`` run: random bits
through every chain of the final netlist on the four phases of ``test_clk``,
counted from the shift in which the longest chain is full to the last shift. At
the partition level the bench holds the four partition netlists under the top's
RTL, and the power is that of ``u_part0`` on ``shift_ph0``. At the top the
partitions are RTL, and each counts with the power of the partition's own whole
shift run.

All runs used signoff 1.6d with ``-j 4`` on 2026-12-23 and 24, on the routed layouts
whose ``final.def`` starts ``29d371b7dce4`` (partition) and ``5b47de43ce6c``
(top). Every command is ``signoff run signoff/LEVEL.toml`` with the options in
the table.

==========================================================  ===================================  =========
Options                                                     Output folder                        Wall time
==========================================================  ===================================  =========
``--only power,ir`` (configuration before the variants)     ``build/signoff/LEVEL.head-ir``      8.0 / 3.4 min
``--only power,ir``                                         ``build/signoff/LEVEL.func-ir``      8.6 / 4.1 min
``-D variant=shift --only power,ir``                        ``build/signoff/LEVEL.shift-ir``     6.5 / 2.5 min
``-D variant=shift --record`` (whole run)                   ``build/signoff/LEVEL-shift``        36 / 40 min
whole run of the partition, no options                      ``build/signoff/bf_partition``       32 min
``--only power,ir`` (configuration before the variants)     ``build/signoff/LEVEL.head-ir2``     2.6 min
``--only power,ir``                                         ``build/signoff/LEVEL.func-ir2``     2.8 min
==========================================================  ===================================  =========

Wall times are partition / top. The last three rows were run after the others:
a whole functional run of the partition, then the top's two functional runs
again with it in place.

Workload
--------

The shift run found every chain that the layout lists, with the same lengths,
in sign-off's own simulation of the final netlists, so the command takes this
workload as it is. ``[[inserted]]`` holds ``scan_en`` at 0 only for the
equivalence and RTL checks (``note: compared only with scan_en = 0``), not in
the power run.

::

    u_part0 chain lengths: 903 903 904 903 903 903 904 903
    3072 shifts, steady from 72683.1 ns to 246123.1 ns
    BENCH PASS
    note: activity is counted from 72683.1 to 246123 ns of the run's 246123
    period/clk : the workload +test=shift +shift_chains=partitions runs clk at 80 ns, and the mode shift signs it off at 80 ns

    top chain lengths: 1425 1425 1426 1425
    note: activity is counted from 114443 to 246123 ns of the run's 246123
    period/test_clk : the workload +test=shift +shift_chains=top runs test_clk at 20 ns, and the mode shift signs it off at 20 ns

At the top, ``clk`` is held low in test mode. The check's ``period/clk`` line
(6.668 ns) comes from the functional power-on before the window.

Partition power at the top
--------------------------

The first shift run of the top gave 9.65 mW, with the four partitions at 0 mW,
and this note:

::

    note: the power of bf_partition is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

The top takes a partition's power only from a whole run of the partition, and
the partition's shift run had been ``--only power,ir``. After the whole shift
run of the partition (``SIGNOFF PASS bf_partition-shift: 28 passed``), the same
command on the top gave:

::

    note: each bf_partition counts with the 15.85 mW of its own run
    figures: power_mw=73.043

The first functional runs of the top had no whole partition run either, and
their 56.94 mW is the top's own cells alone, before and after the change. After
the whole functional run of the partition (``SIGNOFF PASS bf_partition: 29
passed``, with ``PASS record 21 of 21 items passed``), both configurations gave
``note: each bf_partition counts with the 71.61 mW of its own run`` and 343.37
mW.

Whole runs
----------

The whole shift run of the partition passed, and wrote its figures under
``bf_partition-shift`` in ``runs/signoff.csv``. The whole shift run of the top
failed one check, which has nothing to do with the variant: the locked outline
goal, which the top's current floorplan misses. Its levels check took the
partition's shift run. The top's rows under ``malatyar_bf-shift`` were written
by the same run.

::

    SIGNOFF PASS bf_partition-shift: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 8.1252e+06 (at most 7.61e+06)
    SIGNOFF FAIL malatyar_bf-shift (not signed off): 28 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults, record

Both whole runs gave the same power and drop as the shift runs with ``--only
power,ir``. ``lock`` had nothing to compare, since the build has no copy of the
locked files beside it.

Results
-------

Drops are of the 1.20 V supply at the typical corner. The level's share applies
at 1.25 times the power, and static drop scales with the current.

=============  ==========  ==========  ========  ========  ==============  =====
Level          Variant     Power (mW)  VDD       VSS       Worst at 1.25x  Share
=============  ==========  ==========  ========  ========  ==============  =====
bf_partition   before      71.608      0.549%    0.334%    0.686%          0.6%
bf_partition   func        71.608      0.549%    0.334%    0.686%          0.6%
bf_partition   shift       15.849      0.0713%   0.0418%   0.089%          0.6%
malatyar_bf    before      343.37      0.271%    0.358%    0.447%          1.0%
malatyar_bf    func        343.37      0.271%    0.358%    0.447%          1.0%
malatyar_bf    shift       73.043      0.053%    0.073%    0.091%          1.0%
=============  ==========  ==========  ========  ========  ==============  =====

The functional variant gives the same figures and report lines as the
configuration before it, at both levels, and the top's figures are those of
the first whole sign-off run (343.4 mW, 0.358%). In shift mode the sum of both
levels at 1.25 times the power is 0.18%, within the 2% limit. The partition's shift power
is 15.85 mW, of which 3.99 mW is the memories' and 1.67 mW the clock's. The top's
own cells take 9.65 mW.

The flow's own analysis (``make ir-shift``, every net at activity 0.5 on
estimated wires) gave 15.3 mW and 0.12% for the partition, and 90.7 mW and 0.50%
for the top, of which 29.5 mW is its own cells. Sign-off's figures from the
simulated shift replace these.

Not checked
-----------

No whole functional run of the top was made here, and ``make signoff`` was not
run as a whole. Glitch power is left out in both modes (``note: activity
comes from a run without cell delays``). The 1.25 times figures are computed
from the reports here, and no script checks them.
