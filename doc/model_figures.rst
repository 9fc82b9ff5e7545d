Reference model figures
=======================

The reference model has two parts. The package ``bf_model_pkg`` computes the
arithmetic of the specification (:doc:`plan`, section "Arithmetic") bit for
bit, supplies the deterministic sample source ``adc_sample``, builds the two
test geometries and forms the register images. The testbench uses it as its
scoreboard. The crossbar model is a cycle model of the four partitions'
request queues and gather crossbars, with the sample writers and the line
sequencer that they share. It measures whether the focal groups of an interval
finish inside the echo history.

The figures below come from ``make model``. It builds both parts with
Verilator under ``build/model/``, runs the self-test, runs the crossbar model
once with all its variations and once more with 8-entry queues for the two
geometries alone, and prints every figure as a ``FIGURE`` line.
Per-partition rows are in ``build/model/model_figures.log`` and
``model_figures_q8.log``, per-group times in ``model_groups.txt`` and
``model_groups_q8.txt``. The crossbar model takes these plusargs.

=====================  ============================================================
Plusarg                Effect
=====================  ============================================================
``+depth=N``           Queue depth of every run, 4 to 16, default 12
``+nominal``           Runs the workload and tight geometries only
``+groups=FILE``       Per-group times of the two geometries
=====================  ============================================================

Geometries
----------

Both geometries use the 128-element spiral and the eight lines of the model
interface, with ``zv`` = 325 and ``G`` = 80. The first depth is the largest one
whose last group reads no sample beyond ``t`` = 4999. Both first depths meet
the rule ``d0 >= 128`` of a valid configuration, and the self-test confirms
that every receive distance of both geometries grows by 0 to ``S`` from one
focal point to the next.

==================================  ==========  ==========
Item                                Workload    Tight
==================================  ==========  ==========
Focal step ``S``                    15          12
First depth ``d0``                  211         1168
Largest ``t`` of the last group     4999        4999
``rmax``, ``A``                     162, 6      162, 6
Release margin ``M``, group 0       58          17
Release margin ``M``, group 79      9           9
Group spacing (``24 S`` cycles)     360         288
Least release to latest finish      691         865
==================================  ==========  ==========

A group may start at its release. Its latest finish is the last cycle in which
its oldest sample still has an age of 190 periods or less.

What the model holds
--------------------

The model follows the sections "Delay engines", "Gather crossbar" and "Group
release" of the specification cycle by cycle.

* Lane ``j`` has its delay-state window in cycles ``4n + j`` and walks the
  pairs in element order, line ``j`` before line ``j + LANES``. It skips a
  window when it has no command or when its queue lacks room for four
  requests. The queue holds 12 requests unless ``+depth`` says otherwise, and
  the room count includes requests that are still in the engine's pipeline.
* The four requests of a window reach the queue one per cycle, the first
  4 cycles after the window.
* The crossbar issues all queue heads together once every lane has one and
  issues again only after every head is served. It merges equal words, grants
  one word per bank and retries the rest. A write that waited wins, then the
  lowest lane's word, then a new write. A new write that loses waits one
  cycle, also when the read is of the word that it writes. Such a read is
  counted, and the model stops with an error if its age is a safe one.
* The sample writer makes two writes per beat in banks
  ``(h mod 6 + g) mod 6``. Its four beats stand in cycles 0 to 3 of each
  period unless a row says otherwise.
* The line sequencer releases groups in order by the release rule with the
  margin ``M(g)`` and by the command credits of all four partitions. A command
  reaches the partition ``LINES + 2`` cycles after its release, and a credit
  comes back 3 cycles after the engines have queued the group's last request.
* An accumulator set is free again 37 cycles after the last grant of its group
  in the slowest partition, which covers the read data, the multiply and the
  32 sums sent one per cycle.
* Every grant checks the age rule of the section "Overrun".

The model leaves out the sample values, the top's partial-sum adder beyond the
fixed set delay, the readiness of the transmit distances (always ready), the
register file, resets and BIST. It runs at ``LANES`` = 4 only. Each run spans
four intervals, and every figure is the worst partition over intervals 1 and
2, which have a predecessor and a successor. Both intervals gave the same
figures in the workload.

Self-test
---------

``make model`` first runs ``model_selftest``. It checks ``isqrt`` against its
definition on edge cases and on 32,000 values up to ``2^63 - 1``, the range of
the sample source, the register images, the configuration rules and the width
of every ``D`` and ``t``. For every element, line and focal point of both
geometries it repeats the incremental search of the section "Delay engines"
from the stored state with the ``D1`` sums and compares each ``R`` with
``isqrt(D)``, and it checks that every stored residue lies between 0 and
``2 R``. For every group it checks ``R <= d(4g + 3) + M(g)`` and that every
sample index of the group lies at least two periods before the group's
release. A failed check stops the run with an error, and ``make model`` fails.

Results
-------

Busy cycles are the sum over the interval's groups of the cycles from a
group's first issue to its last grant. The span runs from the first issue of
group 0 to the last grant of group 79. Lane issue is the number of granted
requests of one lane over 30,000 cycles. Slack is the least margin of a
group's last grant before its latest finish.

==========================================  ========  ========  ========
Figure                                      Workload  Tight     Workload
                                            q12       q12       q8
==========================================  ========  ========  ========
Busy cycles per interval                    24,839    28,681    29,618
Span, first issue to last grant             28,605    28,681    29,679
Longest group, cycles                       321       364       373
Lane issue, percent                         68.27     68.27     68.27
Requests lost to another lane               0         0         0
Requests lost to a write that waited        5,002     19,146    3,991
Reads granted over a write of their word    0         103       76
Writes delayed by a read                    15,341    17,042    15,249
Windows skipped for room                    3,961     8,194     9,197
Least slack, cycles                         415       -5,086    -570
Groups that overran (of 80)                 0         72        49
==========================================  ========  ========  ========

The partitions differ by their elements.

=========  ========  =======  ========  ========  =======  =======
Partition  Workload  Longest  Lost to   Tight     Longest  Overran
           busy      group    a write   busy      group
=========  ========  =======  ========  ========  =======  =======
0          20,497    260      18        27,004    345      69
1          21,995    284      1,598     27,577    355      70
2          23,397    300      3,153     27,854    358      71
3          24,839    321      5,002     28,681    364      72
=========  ========  =======  ========  ========  =======  =======

The other runs vary one setting from the 12-entry case. The first request of
a window reaches the queue 2 or 6 cycles after the window instead of 4, or all
four reach it together 7 cycles after. The beats stand in other cycles of the
period. New writes win over reads, or a write may wait two cycles, with the
write that waited twice first, then the lowest lane, then the write that
waited once. The focal step changes, with ``d0`` searched again.

==================================  ========  =======  =======  =======
Run                                 Busy      Longest  Slack    Overran
==================================  ========  =======  =======  =======
Workload, 16 entries                24,839    321      415      0
Workload, first request at 2        24,827    316      415      0
Workload, first request at 6        25,471    324      394      0
Workload, all four at 7             26,199    337      374      0
Workload, beats in 0 1 3 4          25,838    326      413      0
Workload, beats in 0 2 3 5          26,066    334      402      0
Workload, beats in 0 1 2 5          26,000    329      402      0
Workload, writes first              29,489    378      -380     40
Workload, writes wait 2 cycles      23,962    307      418      0
Tight, 16 entries                   28,681    364      -5,086   72
Tight, writes wait 2 cycles         26,731    340      -3,136   68
Step 11                             25,082    324      -3,359   68
Step 13                             25,191    326      270      0
Step 14                             24,492    313      499      0
==================================  ========  =======  =======  =======

Findings
--------

The workload fits at ``LANES`` = 4 with 12 entries. Its worst partition needs
24,839 busy cycles per 30,000-cycle interval, below the 27,000 that leave a
tenth of the interval as margin, no group overruns, and every group finishes
at least 415 cycles before its oldest sample leaves the history. Each varied
engine latency and beat pattern stays below 26,200 busy cycles, and more than
12 entries change nothing. The span exceeds 27,000 cycles because groups are
released as their echoes arrive, 360 cycles apart, so a partition waits
between groups. Lane issue is 68.27 percent in every run, the demand of
20,480 requests per lane, because every request is granted in the end.

A lane's queue holds 12 requests because 8 are too few. With 8 entries the
workload needs 29,618 busy cycles and 49 of its 80 groups overrun in the worst
partition. The last request of lane 0's window enters the queue 7 cycles
after the window and then waits for lane 3's, so a lane at full rate holds
about ten requests, more than 8 entries counted with the pipeline allow, and
the engines skip 9,197 windows an interval.

No request lost its bank to another lane in any run. The lines of one element
lie less than six periods apart, so their words either merge or fall in
different banks. With the specified priorities every lost grant is a read
that met a write that had waited one cycle for an earlier read of the same
bank. A read granted over a new write of its own word occurred only in groups
that had already overrun.

The tight geometry overruns at ``LANES`` = 4. The first overrun comes at
group 8 to 11, by partition, and every later group overruns too, 69 to 72 of
80. The last group finishes 5,086 cycles (about 850 periods) after its oldest
sample has left the history.
Its groups come every 288 cycles but take 338 to 359 cycles on average,
because with a step of 12 periods the four focal points of one pair almost
always read one bank, and the write that one read delayed then wins that bank
against the next. The tight geometry loses up to 19,146 grants an interval to
waiting writes, against 5,002 in the workload. Steps of 13 and 14 fit and a
step of 11 overruns. A write that may wait two cycles, which the west latency
limit of 6 edges still allows, shortens the tight groups to 340 cycles at
most, which is not enough.
