.. ===========================================================================
.. queue_checks.rst  Event queue, event input and ready checks at 852dcaa
.. ===========================================================================

==============================================================
Event Queue and Event Input Checks, RTL of 852dcaa
==============================================================

1. Cause
========

The starve run failed on the RTL of 852dcaa in its incast stream:

.. code-block:: text

   ERROR: cycle 2678: starve: event to port 18 on input 0 accepted at cycle 2060 reached the head
   by cycle 2066 and was taken by cycle 2669, in the 604th cycle at the head at most, bound 86

The check dated the take of each event to lane 1 of bank 2 by the first
grant of a one-unit demand sent behind it on the same input to an idle lane
of the bank. That held while each queue was served in order. A lane now takes
any eligible entry, so the demand, addressed to another port, can leave
first. Here it found the four first-grant entries of its lane taken, was
granted by the pick, and its grant came 600 cycles after the event had been
taken. The grant-lost check of the same run read its event in the same way.
It passed without meaning, since its demand to port 46 passed the event
(``lost_event_follow_cycles`` 8, against 58 in the signed-off record).

2. Change
=========

Both checks now date each take by the bank's own ``ev_credit`` pin, which
pulses once for each entry freed, in the cycle after the take. In the incast
stream every event of an input in bank 2 is for lane 1, so at most one entry
of the queue leaves in a cycle and each pulse dates one take. The
pulses also name the entries. An entry for port 18, where a pick stays
possible, leaves only as its input's lane head, and a demand to port 19 is
sent only to an input whose queue holds nothing for port 18, so the queue
gives its entries up in the order in which they came. Each lane head is
checked against 86 cycles from the cycle in which it became the head, and
each entry against 86(k+1) cycles in the queue. The follower demands are
gone, and between the incasts the inputs send one-unit demands to port 19,
which keep rule 1 busy while the other heads wait. The picked grants of the
lane are told from first grants by the class bit at the bank's grant pins.

The engine counts the free entries of every input's queues from the same
pins. Once the block is ready, ``ev<i>_ready`` must be high exactly when
each count, less one for the bank of the event accepted in the cycle
before, is at least one, in every run. The order run streams 96 events from
input 6 to the four lanes of bank 1, which must take 96 cycles. Every reset
of every run must end with all eight ``ev<i>_ready`` low up to and high in
the cycle that ends at edge R+135.

3. Checks Seen to Fail
======================

Each copy below was made in a git worktree of 852dcaa under the build
folder, and the testbench of this change was run on its RTL. The following
table gives the change, the runs and what failed.

======================  =============================================  ============  ====================================
Copy                    Change                                         Runs          Result
======================  =============================================  ============  ====================================
Event pointer kept      ``event_pointer`` not moved when rule 4 takes  starve        FAIL: grant-lost event in its 281st
                                                                                     cycle as the lane head, bound 86
                                                                                     (incast stream worst 61)
Bound 40                ``HEAD_WAIT_BOUND`` 40 in the testbench, RTL   starve        FAIL: grant-lost event 56 cycles,
                        of 852dcaa                                                   stream event to port 19 42 cycles
Three credits           ``CREDITS`` 3 in ``cgs_ingress``               order,        FAIL: 96 events took 127 cycles,
                                                                       credit        ``ev2_ready`` low with a free entry
                                                                                     in every bank
Ready one cycle late    one more register on the ready flag            reset         FAIL: all high from R+136, expected
                                                                                     R+135 (18 errors)
Valid bit not reset     ``held_valid`` without reset                   all twelve,   pass, as expected (section 5)
                                                                       xcheck
======================  =============================================  ============  ====================================

The copy that withholds rule 1 after 12 operations still fails the lane
bounds in the starve run (scrub 20 cycles at bank 2 lane 1, pick 18 cycles
at bank 5 lane 1), and the RTL meets them (16 and 15 cycles in the starve
run).

4. Run Times
============

The following table gives each run through ``tests/run_bench.sh`` with six
build threads, on the RTL of 852dcaa, before and after the change. The
starve run failed before.

============  ======  ========  =====  ========  ======
Run           Before  Cycles    After  Cycles    Result
============  ======  ========  =====  ========  ======
workload      8.0 s   8,792     7.6 s  8,792     pass
latency       18.1 s  19,828    16.8 s 19,828    pass
credit        4.6 s   4,912     4.5 s  4,912     pass
scrub         7.9 s   8,524     7.7 s  8,524     pass
backpressure  2.8 s   2,957     2.7 s  2,957     pass
echo          1.9 s   2,015     1.7 s  2,015     pass
reset         5.2 s   5,678     5.4 s  5,678     pass
ahb           3.5 s   3,737     3.5 s  3,737     pass
starve        3.2 s   3,206     2.9 s  3,318     pass
order         2.8 s   3,196     2.8 s  3,292     pass
rotation      4.8 s   5,105     4.2 s  5,105     pass
paths         1.5 s   1,661     1.5 s  1,661     pass
All           64.4 s            61.3 s
============  ======  ========  =====  ========  ======

The incast stream reaches a worst lane head of 42 cycles (bound 86) and a
worst entry of 58 cycles in the queue. The grant-lost event is taken in its
56th cycle as the lane head, and the worst gap between picked grants of the
stream's lane is 16 cycles (bound 33). The 16 seeds of the uniform load give
the same latencies as before (four above 14 cycles: 16, 25, 17 and 17), and
none fails the ready check.

5. Not Checked
==============

A copy whose input register keeps its valid bit through the reset passes
every run and the four-state check, and no check at the pins can tell it
from the RTL. The input is enabled from the reset tree stage ahead of the
internal reset, so ``ev<i>_ready`` is already low in every cycle that applies
the reset, and the valid bit is then loaded with 0 either way. ``make
ingress-proof`` proves by induction that the bit equals a register without
reset from the third edge on, whatever the start state, and finds a
counterexample when the input is enabled by the ready flag alone.

The incast stream stays well inside the bound of 86 cycles. The kept event
pointer raises its worst head to 61 cycles only, so that copy is caught by
the grant-lost event alone, and a copy that withholds rule 1 after 64
operations passes the whole starve run. A held AHB transfer is still checked
only against the end of the initialisation, not for its completion at R+135.
