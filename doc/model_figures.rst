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
Verilator under ``build/model/``, runs the self-test and the crossbar model,
and prints every figure as a ``FIGURE`` line. Per-partition rows are in
``build/model/model_figures.log`` and per-group times in
``build/model/model_groups.txt``.

Geometries
----------

Both geometries use the 128-element spiral and the eight lines of the model
interface, with ``zv`` = 325 and ``G`` = 80. The first depth is the largest one
whose last group reads no sample beyond ``t`` = 4999.

==================================  ==========  ==========
Item                                Workload    Tight
==================================  ==========  ==========
Focal step ``S``                    15          12
First depth ``d0``                  211         1168
Largest ``t`` of the last group     4999        4999
Group spacing (``24 S`` cycles)     360         288
Least release to latest finish      373         427
==================================  ==========  ==========

The workload's first depth lies below the 256 that the specification asks of a
valid configuration. For this array ``2 |a|`` is at most 8, so ``R`` still
never decreases, and the self-test confirms that every receive distance of
both geometries grows by 0 to ``S`` from one focal point to the next.

A group may start at its release. Its latest finish is the last cycle in which
its oldest sample still has an age of 190 periods or less.

What the model holds
--------------------

The model follows the sections "Delay engines", "Gather crossbar" and "Group
release" of the specification cycle by cycle.

* Lane ``j`` has its delay-state window in cycles ``4n + j`` and walks the
  pairs in element order, line ``j`` before line ``j + LANES``. It skips a
  window when it has no command or when its queue lacks room for four
  requests. The room count includes requests that are still in the engine's
  pipeline, since the pipeline cannot stall.
* The four requests of a window reach the queue one per cycle, the first
  4 cycles after the window.
* The crossbar issues all queue heads together once every lane has one and
  issues again only after every head is served. It merges equal words, grants
  one word per bank and retries the rest. A write that waited wins, then the
  lowest lane's word, then a new write. A new write that loses waits one
  cycle. A read of the word that is being written loses.
* The sample writer makes two writes per beat in banks
  ``(h mod 6 + g) mod 6``. Its four beats stand in cycles 0 to 3 of each
  period unless a row says otherwise.
* The line sequencer releases groups in order by the release rule and the
  command credits of all four partitions. A command reaches the partition
  ``LINES + 2`` cycles after its release, and a credit comes back 3 cycles
  after the engines have queued the group's last request.
* An accumulator set is free again 37 cycles after the last grant of its group
  in the slowest partition, which covers the read data, the multiply and the
  32 sums sent one per cycle.
* Every grant checks the age rule of the section "Overrun".

The model leaves out the sample values, the top's partial-sum adder beyond the
fixed set delay, the readiness of the transmit distances (always ready), the
register file, resets and BIST. It runs at ``LANES`` = 4 only. Each run spans
four intervals, and the figures are the worst partition over intervals 1 and 2,
which have a predecessor and a successor. In the workload both intervals gave
the same figures.

Self-test
---------

``make model`` first runs ``model_selftest``. It checks ``isqrt`` against its
definition on edge cases and on 32,000 values up to ``2^63 - 1``, the range of
the sample source, the register images and the width of every ``D`` and
``t``. For every element, line and focal point of both geometries it repeats
the incremental search of the section "Delay engines" from the stored state
with the ``D1`` sums and compares each ``R`` with ``isqrt(D)``. It also checks
that every stored residue lies between 0 and ``2 R``. A failed check stops the
run with an error, and ``make model`` fails.

Results
-------

The table gives the figures for queues of 8 entries (q8) and 12 entries (q12).
Busy cycles are the sum over the interval's groups of the cycles from a
group's first issue to its last grant. The span runs from the first issue of
group 0 to the last grant of group 79. Lane issue is the number of granted
requests of one lane over 30,000 cycles. A request lost to a write found its
bank taken by a write that had waited. Slack is the least margin of a group's
last grant before its latest finish.

=================================  ========  ========  ========  ========
Figure                             Workload  Workload  Tight     Tight
                                   q8        q12       q8        q12
=================================  ========  ========  ========  ========
Busy cycles per interval           29,661    24,966    30,640    28,681
Span, first issue to last grant    29,715    28,759    30,719    28,681
Longest group, cycles              374       319       384       364
Lane issue, percent                68.27     68.27     68.27     68.27
Requests lost to another lane      0         0         0         0
Requests lost to a write           3,905     5,074     15,642    19,040
Writes delayed by a read           15,009    15,129    13,090    16,961
Windows skipped for room           9,233     4,060     10,240    8,194
Least slack, cycles                -918      38        -8,994    -5,518
Groups that overran (of 80)        73        0         80        78
=================================  ========  ========  ========  ========

The partitions differ by their elements. At 12 entries the workload needs
20,503, 22,006, 23,446 and 24,966 busy cycles in partitions 0 to 3, and its
longest groups take 263, 285, 301 and 319 cycles. The outer elements of
partition 3 spread the lines of one element over more sample periods, so one
issue asks for more words and meets a waiting write more often.

The other runs vary one setting from the 12-entry case, or from the 8-entry
case where named. The first request of a window reaches the queue 2 or 6
cycles after the window instead of 4, or all four reach it together 7 cycles
after. The beats stand in other cycles of the period. New writes win over
reads, or a write may wait two cycles, with the write that waited twice first,
then the lowest lane, then the write that waited once. The focal step
changes, with ``d0`` searched again.

==================================  ========  =======  =======  ======
Run                                 Busy      Longest  Slack    Overrun
==================================  ========  =======  =======  ======
Workload q8, first request at 2     25,887    335      32       0
Workload q8, first request at 6     34,484    436      -15,006  80
Workload q12, first request at 2    24,862    318      41       0
Workload q12, first request at 6    25,569    326      32       0
Workload q12, all four at 7         26,127    334      23       0
Workload q12, beats in 0 1 3 4      25,695    330      27       0
Workload q12, beats in 0 2 3 5      25,988    331      26       0
Workload q12, beats in 0 1 2 5      25,672    327      33       0
Workload q12, writes first          29,470    378      -704     69
Workload q12, writes wait 2 cycles  23,944    307      54       0
Tight q12, writes wait 2 cycles     26,799    342      -3,636   77
Step 11, q12                        25,081    324      -3,796   77
Step 13, q12                        25,167    323      -126     60
Step 14, q12                        24,585    313      65       0
==================================  ========  =======  =======  ======

Findings
--------

No request lost its bank to another lane in any run. The lines of one element
lie less than six periods apart, so their words either merge or fall in
different banks. With the specified priorities every lost grant is a read that
met a write that had waited one cycle for an earlier read of the same bank.

With 8 entries the workload needs 29,661 busy cycles per interval and 73 of its
80 groups overrun. From a window to the grant of its last request takes about
8 to 11 cycles, since the last request of lane 0's window enters the queue 7
cycles after the window and then waits for lane 3's, which enters 3 cycles
later. A lane then holds about ten requests at full rate, more than 8 entries
counted with the pipeline allow, and the engines skip about a third of their
windows. With 12 entries the workload needs 24,966 busy cycles, below the
27,000 that leave a tenth of the interval as margin, and every group finishes at least 38 cycles before its oldest sample
leaves the history. More than 12 entries change nothing.

The span exceeds 27,000 cycles in every run because groups are released as
their echoes arrive, 360 cycles apart, so the partition waits between groups.
The busy cycles, not the span, measure what the crossbar needs.

The tight geometry overruns in every run. Its groups come every 288 cycles and
take 342 to 384. With a step of 12 periods the four focal points of one pair
usually read one bank, so a write that waited for one focal point blocks the next.
Steps of 11, 13 and 14 lose about a third as many grants to writes, but groups
spaced 264 and 312 cycles apart still overrun, and a step of 14 is the smallest
that fits at ``LANES`` = 4 with these priorities. A write that may wait two
cycles, which the west latency limit of 6 edges still allows, brings the tight
groups down to 342 cycles, which is not enough either.
