The partition's model against flat timing from one reference
============================================================

``make partition-models partition-models-broken`` on layouts d2 (partition
``route/final.def`` starting ``d117cf3ae870``, top ``db64a6e8cdc1``), with the
hand-off's views and parasitics of those layouts, on 2026-12-25. The timing
sessions ran on the working tree of ``7cea7bb`` and the two comparisons were
run again at ``7cea7bb`` itself, with the same result. No layout, view or
parasitic file was rebuilt.

Cause
-----

The side through the model read the committed SDC in a session of OpenSTA
without a database. There ``at_mean_arrival`` can't tell a partition's timing
model from a register, so it took the four partitions' clock pins into the
mean. In the functional and capture modes that moved the reference by under
5 ps. In shift the partitions' clock pins are the only such sinks of
``shift_ph1`` to ``shift_ph3``, so the session counted ``scan_in[8]`` to
``scan_in[31]`` from ``u_partp/clk``. Sign-off, the hand-off and flat timing
count them from the phase gate's output. At the slow corner the partition's
clock pin is 0.38 ns after it in ``u_part2`` and ``u_part3`` and 0.70 ns in
``u_part1``. ``scripts/model_compare.py`` took the difference of the two
references' arrivals out wherever both paths started or ended at the same
port, so the comparison passed while the model's session read those inputs
with up to 0.70 ns less setup slack and 0.62 ns more hold slack than
flat timing. At the fast corner, where the scan inputs have 0.15 ns of hold
slack, it read about 0.29 ns.

Fix
---

Both sides, and the sessions that choose the pins, now read the constraints
that flat timing reads (``FLAT_SDC`` in ``scripts/flat_timing.mk``), which on a
routed build are the hand-off's SDC. It names each budget's reference register
and gives the scan ports of ``shift_ph1`` to ``shift_ph3`` no reference pin,
so they count from the phase gate's output. The offset arithmetic is gone from
``scripts/model_compare.py``, which compares the slacks as they stand and fails
where the two tables were timed from different constraints. Each table's
heading now gives the constraints' path.

With the stated reference the shift mode's choice changed. All 8 pins chosen
by hold are now scan inputs of ``u_part1`` to ``u_part3``, where before three
were and five were functional inputs of ``u_part0``. The pins of the
functional and capture modes are unchanged.

Results
-------

The comparison's closing lines::

    worst difference over all sessions 3.7 ps, limit 5.0 ps
    KNOWN build/models/model_shift_slow.tsv: u_part1/rst_n setup differs by 1496.5 ps
    ...
    KNOWN build/models/model_shift_fast.tsv: u_part2/rst_n setup differs by 622.8 ps
    PASS the model agrees with flat timing on every path but the 8 known ones

Worst difference in ps of the checks compared. "Before" is the run of
``a069590`` on the same layouts, whose compared difference had the reference
offset taken out. Its largest raw difference is given beside it.

=======  ======  ========  ===============  ===============  ==========
Mode     Corner  Checks    Before,          Before, raw      After
                 compared  offset removed
=======  ======  ========  ===============  ===============  ==========
func     slow    48        2.7              2.7              2.7
func     fast    48        0.9              4.1              0.9
shift    slow    40        0.8              383.0            0.8
shift    fast    40        0.9              156.7            0.9
capture  slow    48        3.7              4.3              3.7
capture  fast    48        2.8              4.3              2.8
=======  ======  ========  ===============  ===============  ==========

The scan inputs in shift agree within 0.9 ps, which is nothing against their
8 ns budget on the 80 ns shift phase. Their worst hold slack is 0.64 ns at
the slow corner and 0.15 ns at the fast one, both flat and through the model.
The four ``rst_n`` rows of each shift session still differ by the partition's
clock latency, 1.50 ns at the slow corner and 0.62 ns at the fast one, as in
the run before. The model's recovery arc at the pin has that latency taken
off, and the test modes bound ``rst_n`` with ``-ignore_clock_latency``, so
they stay listed as known. The bound holds by 10.71 ns flat.

Bad inputs
----------

``make partition-models-broken`` still fails the model of the fast corner
against flat timing at the slow one (``u_part1/scan_in[0]`` setup differs by
3145.9 ps). Its new case times the model with the committed shift SDC, as the
session did before, and compares it with flat timing on the hand-off's::

    FAIL build/models/broken/model_shift_slow.tsv reads constraints/malatyar_bf.shift.sdc and build/models/flat_shift_slow.tsv reads build/handoff/malatyar_bf/sdc/malatyar_bf.shift.sdc
    FAIL build/models/broken/model_shift_slow.tsv: u_part2/scan_in[7] setup differs by -379.2 ps
    FAIL build/models/broken/model_shift_slow.tsv: u_part1/scan_in[1] setup differs by -697.5 ps
    FAIL build/models/broken/model_shift_slow.tsv: u_part1/scan_in[1] hold differs by 616.1 ps
    a model counted from another reference caught, as it should be

The comparison of ``a069590`` passes the same pair of tables, since it took
the offset out.

Not run
-------

The layouts, the hand-off, ``make flat-timing`` and sign-off were not run
again, and no figure of theirs changed. The reference of ``u_part1``'s scan
inputs in the old session was measured at the slow corner only. Before
routing both sides still read the committed SDC, whose mean takes in the
partitions' registers flat and their clock pins through the model. The
comparison was not run on such a build.
