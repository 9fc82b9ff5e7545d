Mutants of release 1.5
======================

The RTL repairs changed sign-off's draw of mutants at both levels. The figures
are those of the whole sign-off runs of layouts d4 (run record "Sign-off and
release runs of release 1.5").

Partition
---------

The first whole run of the partition, before the bench had a case for them,
left two new survivors in the overrun check:

* 9, ``u_crossbar.a_group[0]`` inverted: the element group that the check at
  the grant uses to get ``h mod 6`` back from the bank.
* 107, ``|unsafe`` stuck at 0: the check at the grant never fires.

Every overrun case of the bench then had reads already over 190 periods old
when their requests were formed, so the check at the grant was never the only
one to see an unsafe read. The ``overrun`` run gained two geometries whose
groups are released a few periods before their outer samples are written, so
that only the check at the grant can flag those reads (doc/verification.rst).
On copies of the RTL without that check and with the group bit inverted the
run fails, and sign-off's next whole runs caught both: 29 of 30 (96.7%) and 19
of 20 in control (95%). The survivors are 21 and 105, the changes of release
1.4's mutants 20 and 103, whose arguments stand (run records "Fifth mutant
runs" and "Mutant proofs").

Top
---

24 of 30 are caught (80%, bar 85%) and 18 of 20 in control (90%). Sign-off
proved none of the survivors equivalent. They are listed in ``signoff/pending``
with a reason that starts with ``tool:``.

==========  =================================================  ======================================
Mutant      Change                                             Status
==========  =================================================  ======================================
1           ``read_age >= -64`` stuck at 1 in lane 0 of        equal at the ports, by the argument
            ``u_part1``                                        below; not proved
9           bit 18 of a root search's rest after stage 3       release 1.4's top mutant 8, argument
            stuck at 0                                         of the fifth mutant runs
12          element entry 7 of partition 2 on the inverted     release 1.4's top mutant 11, argument
            clock                                              of the fifth mutant runs
14          bit 6 of line 5's held x direction inverted        proved equal at the ports,
                                                               ``make mutant-proofs`` (its mutant 13)
21          ``beat_strobe`` never reset                        proved equal at the ports,
                                                               ``make mutant-proofs`` (its mutant 20)
29          ``test_clk`` inverted at partition 2's clock       argument below
            multiplexer
==========  =================================================  ======================================

Mutant 1
    From reading the RTL: the engine flags at once a read whose age is outside -64 to 190 periods
    when its request is formed. With the lower bound gone, a read from 65 to
    193 periods ahead is given its position modulo 384 instead, and the check
    at the grant finds its age between 191 and 383, so the flag is set all the
    same. The two differ only for a read 194 or more periods ahead, and none
    is over 179 ahead: a group is released only once the count reaches its
    threshold, at least ``(T + d + 5) / 2`` for the group's largest ``T`` and
    depth ``d``, while ``R`` is at most ``d + 362`` for any element
    (specification, section "Overrun"). No bench run can reach the
    difference.

Mutant 29
    Partition 2's clock in the test modes is ``test_clk`` inverted, so in
    capture, by reading the RTL, its registers take each input half a period after the top's
    registers launch it, and the top takes its outputs half a period after
    they change. Partition 2 then runs one cycle ahead of the other three on
    the same inputs. The east port forms each word once all four partial sums
    of its tag have arrived, under credits, so the slower partitions set its
    timing and the words are the same. Shift is not simulated on the RTL,
    whose chains are stitched only after synthesis; on the final netlists
    ``make scan-shift`` checks every chain's phase.

With 14 and 21 set aside as proved, 24 of 28 are caught (85.7%).
