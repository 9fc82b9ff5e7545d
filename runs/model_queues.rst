Request queue depth (cycle model)
=================================

The first run of the cycle model of the queues and the crossbar, with 8-entry
request queues, needed 29,661 busy cycles per 30,000-cycle interval in the
worst partition of the workload geometry, and 73 of its 80 groups overran.
The cause was not the crossbar: lane 0's requests wait for lane 3's, whose
delay-state window comes three cycles later, and with the engine pipeline in
flight a lane needs about ten entries, so the engines skipped about a third of
their windows.

================================  ===========  ============
Figure (worst partition)          8 entries    12 entries
================================  ===========  ============
Busy cycles per interval          29,618       24,839
Windows skipped for room          9,197        3,961
Least slack, cycles               -570         415
Groups that overran (of 80)       49           0
================================  ===========  ============

These figures are from ``make model`` after the release margin was tightened
(the specification's section "Group release"); the first run, with the old
margin of ``rmax``, gave 29,661 and 24,966 busy cycles. The specification
then set the queue so that the room check counts requests still in the engine
pipeline. The RTL holds 32 entries and the head, with windows taken while at
most 29 are queued or in flight, because its engine pipeline is longer than
the model's assumed four cycles; the partition's own smoke test with 17
entries left the crossbar without a full issue about 30% of the time.

The 12-period geometry overruns from group 8 to 11 on in every partition at
``LANES`` = 4, because four focal points of one pair then read the same bank
and a write that a read delayed wins that bank against the next read. It is
outside the workload and stays a measured limit.
