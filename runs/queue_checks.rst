.. ===========================================================================
.. queue_checks.rst  Queue, ready and path checks, and the build of each
.. ===========================================================================

==============================================================
Event Queue, Ready and Path Checks, RTL of 852dcaa and 03af311
==============================================================

1. Cause
========

The starve run failed on the RTL of 852dcaa in its incast stream, because
its lane-head check dated each take by the first grant of a demand sent
behind the event, and a lane now takes any eligible entry:

.. code-block:: text

   ERROR: cycle 2678: starve: event to port 18 on input 0 accepted at cycle 2060 reached the head
   by cycle 2066 and was taken by cycle 2669, in the 604th cycle at the head at most, bound 86

The first repair dated every take by the bank's ``ev_credit`` pins, read with
the bank's grant pins through hierarchical names in ``cgs_tb.sv``. The
sign-off command runs the same four testbench files on the gate-level
netlists and on mutants, with the rule that the testbench observes only the
top's ports, so those reads could not stay there.

On the RTL of 03af311, which serves the first grants of a bank oldest first
at the merge, the workload run with ``+seed=2 +load_cycles=10000`` stopped on
the path check:

.. code-block:: text

   ERROR: cycle 7362: port 58 slot 105 granted on path 0, deficit-weighted round robin gives another

The stage trace of the slot shows its first grant executed in cycle 7356 and
held at the merge behind three older first grants in cycles 7358 to 7360. A
picked grant of the slot, formed after it, was sent in 7361 by the merge's
eight-cycle rule and left the output in 7362, one cycle ahead of the first
grant. The Interface Description, section 6.1, lists this order as free.

2. Change
=========

2.1 Bank Pins in the Trace Build
--------------------------------

The four signed-off testbench files read no signal inside the design. The
trace module, which only the trace build compiles, samples ``ev_credit``,
``gnt_valid`` and ``gnt_data`` of the eight banks at each falling clock edge
and hands them to the testbench, which makes the checks that need them only
when they were handed over. The module prints their results when the run
ends, for example in the starve run on the RTL of 03af311:

.. code-block:: text

   TRACE probe ready: 25544 input cycles checked, 5884 with ev_ready low
   TRACE probe heads: 622 events timed, worst lane head 42 cycles, worst entry 57 cycles, grant-lost event 16 cycles, bound 86

``make lane-bounds`` now runs all twelve runs on this build. The probe's
reader fails a run without the ready line, a starve run without the heads
line or with an untimed grant-lost event, and any head or grant-lost event
beyond 86 cycles. It judges the lane probe of the latency and starve runs as
before. Its good case and five bad cases run in ``make script-tests``.

2.2 Checks at the Top's Pins
----------------------------

Both builds bound the ready rule from the top's pins. An entry with k older
entries for its lane is taken within 86(k + 1) cycles of being written, k at
most three, and its ``ev_credit`` pulse follows within four cycles, so an
event accepted in cycle A is counted back by cycle A + 349. Once the block
is ready, ``ev<i>_ready`` must therefore be high unless the input accepted
four events to one bank, or three to the bank of the event accepted in the
cycle before, in the last 348 cycles.

Without the bank pins the incast stream of the starve run cannot see its
takes. Its inputs then send their demands to port 19 whenever they hold
nothing, so a demand may pass an entry for port 18, and the stream differs
from the one in the trace build (3,240 against 3,336 cycles on the RTL of
03af311, every figure of the run otherwise equal). Only the grants of port 18
are known to be picked grants. The pick serves the lane's two ports in turn,
so they may be 2 x 17 + 16 = 50 cycles apart. In both builds the gap from the
first incast to the first picked grant and from the last one to the last
incast now counts as well. Before, a stream with three picked grants in all
passed when those three came close together.

2.3 Path Check
--------------

The path check keeps the readings of each slot's round robin that its grants
allow. A grant is taken either as the earliest update of a reading whose
grant is still to come, or as a later update, past at most eight others
(those that wait in the lane's queue, M and X included, and in the top's
queue), which are then still to come. A reading may skip only after a demand
to the slot since its last skip, and its skipped grants must leave within 256
cycles, counted from the last cycle that held the output, and before the slot
has nothing more requested. The readings follow the grants in order while one
of them takes each grant, and only when none does are the demands and grants
since the slot last had nothing requested replayed in every such order. A
demand to a slot with units still requested no longer ends the check of that
slot, since a first grant that passes the slot's earlier picked grants is one
of these orders.

Over the 16 seeds of the uniform load on the snapshot of 03af311, only seed 2
has grants out of the order of their updates, those of port 58 slot 105. None
of the twelve runs has any.

3. Where Each Check Runs
========================

The plain build is the one that the sign-off command runs, and the trace
build is the one of ``make lane-bounds`` in CI. The following table gives the
build in which each check of this work is made.

=================================================  ===========  ===========
Check                                              Plain build  Trace build
=================================================  ===========  ===========
``ev<i>_ready`` exactly as the bank credits give   no           every run
``ev<i>_ready`` high while no queue can be full    every run    every run
All eight ``ev<i>_ready`` high at R+135            every reset  every reset
96 events of one input to one bank in 96 cycles    order        order
Lane heads within 86, entries within 86(k + 1)     no           starve
Grant-lost event within 86 as the lane head        no           starve
Picked grants of the stream's lane, 33 apart       no           starve
Grants of port 18 in the stream, 50 apart          starve       no
Path of each grant in every order allowed          every run    every run
=================================================  ===========  ===========

4. Checks Seen to Fail
======================

Each RTL copy below was made in a git worktree of 03af311 outside the
repository, and the bound was lowered in a copy of the testbench there.
The following table gives the change, the build and runs, and what failed.

=====================  ===================================  ========  ============  ====================================
Copy                   Change                               Build     Runs          Result
=====================  ===================================  ========  ============  ====================================
Event pointer kept     ``event_pointer`` not moved when     trace     starve        FAIL: grant-lost event in its 284th
                       rule 4 takes                                                 cycle as the lane head, bound 86
Event pointer kept     as above                             plain     starve        FAIL: ``ev4_ready`` low with three
                                                                                    events to bank 5 in 348 cycles (505
                                                                                    errors), 93 stream demands not sent
Bound 40               ``HEAD_WAIT_BOUND`` 40 in the        trace     starve        FAIL: lane heads of port 19 on input
                       testbench                                                    7 in their 41st and 42nd cycles
Three credits          ``CREDITS`` 3 in ``cgs_ingress``     trace     credit,       FAIL: ``ev2_ready`` low with a free
                                                                      order         entry in every bank
Three credits          as above                             plain     order,        FAIL: 96 events took 127 cycles,
                                                                      credit        ``ev2_ready`` low with three events
                                                                                    to bank 1 in 348 cycles
Ready one cycle late   one more register on the ready flag  plain     reset         FAIL: all high from R+136, expected
                                                                                    R+135 (26 errors)
Pick never forced      ``pick_forced`` tied low in          plain     starve        FAIL: 572 cycles between two picked
                       ``cgs_lane``                                                 grants of port 18, bound 50
Path after a refill    ``refill_path`` pointer + 2 in       plain     workload,     FAIL: port 5 slot 96 granted on path
                       ``cgs_path_pick``                              echo, paths   4, 6,841 path errors in all
First-grant run 12     ``FIRST_RUN`` 12 in ``cgs_lane``     trace     starve        FAIL: claimed scrub 20 cycles, pick
                       (``make lane-bounds``)                                       20 cycles, bound 16
=====================  ===================================  ========  ============  ====================================

The kept event pointer raises the stream's worst lane head from 42 to 63
cycles only, so that copy is caught by the grant-lost event and, in the plain
build, by the ready bound. The copy without the reset of the input
register's valid bit was not run again (section 6).

5. Runs
=======

The following table gives each run of the twelve through the plain build on
three RTLs: 852dcaa, 03af311 (``rtl/``) and its snapshot (the same RTL apart
from the alignment of four lines). All pass. The times are wall-clock times
on a machine that ran other builds beside them, at a load of 2 to 23.

============  =========  ========  =========  ========  =========  ========
Run           852dcaa    Cycles    03af311    Cycles    Snapshot   Cycles
============  =========  ========  =========  ========  =========  ========
workload      8.8 s      8,792     9.9 s      8,788     9.9 s      8,788
latency       17.4 s     19,828    21.6 s     19,828    18.2 s     19,828
credit        4.7 s      4,912     4.8 s      4,912     4.5 s      4,912
scrub         8.1 s      8,524     9.2 s      8,524     7.8 s      8,524
backpressure  3.0 s      2,957     3.4 s      2,969     2.9 s      2,969
echo          1.8 s      2,015     2.3 s      2,015     2.1 s      2,015
reset         5.5 s      5,678     6.1 s      5,678     5.8 s      5,678
ahb           3.9 s      3,737     4.0 s      3,737     3.5 s      3,737
starve        3.2 s      3,378     3.5 s      3,240     3.7 s      3,240
order         3.2 s      3,292     3.6 s      3,288     3.4 s      3,288
rotation      4.5 s      5,105     5.8 s      5,105     5.2 s      5,105
paths         1.5 s      1,661     1.9 s      1,661     1.8 s      1,661
All           65.4 s               76.3 s               68.8 s
============  =========  ========  =========  ========  =========  ========

Run in turn on the RTL of 03af311, the twelve runs took 64.6 s of processor
time with the testbench before this change and 69.1 s after it, but single
runs varied by up to two seconds between repeats at this load. A profile of
the workload run, which has the most grants, gives 37,664 samples before and
37,833 after, with the testbench's own functions at 877 and 1,469 of them.
``make lane-bounds`` took 5.9 minutes on the RTL of 03af311, about 50 s more
than with the two runs it had before, since the RTL's side now runs twelve.

On the trace build, the stream's worst lane head is 42 cycles on both RTLs,
its worst entry 58 cycles on 852dcaa and 57 on 03af311, and the grant-lost
event is taken in its 56th and 16th cycle as the lane head. The lane probe
gives 16 cycles for a claimed scrub and 16 for a pick on both.

The 16 seeds of the uniform load on the snapshot (``make load-latency``,
2.2 minutes) all pass:

.. code-block:: text

    seed  demands  worst  port  slot  input  accepted  events/kc  grants/kc  run
       1     9667     10    40    11      7      1274       7994       5997  pass
       2     9646     12    60   114      3      5009       7996       5998  pass
       3     9721     14    19    97      4      5298       7995       5995  pass
       4     9669     11     2    83      1      6724       7997       5994  pass
       5     9574     13    11    87      1       662       7995       5990  pass
       6     9469     11    16    47      7      9942       7995       5998  pass
       7     9754     10     8   113      5       663       7995       5994  pass
       8     9700     12     1   114      5      4548       7996       5993  pass
       9     9558     11    24   106      3      3997       7996       5987  pass
      10     9461     11    53    90      0      1621       7995       5989  pass
      11     9619     12    19    46      3      6447       7996       5999  pass
      12     9504     10    33    89      4       944       7995       5997  pass
      13     9575     12    60    48      6      3994       7995       5996  pass
      14     9344     10    14    79      2      2520       7996       5999  pass
      15     9823     11    20   113      3      6304       7996       5994  pass
      16     9790     12    15    57      5       646       7996       6001  pass
   PASS: 16 runs, every latency within 14 cycles

6. Not Checked
==============

The lane heads, the grant-lost event and the exact ready rule are checked on
the RTL only, in CI, and not on the gate-level netlists or the mutants of
the sign-off command. At the top's pins the ready rule is only bounded, and
since busy runs keep four recent events to some bank on every input, the
bound acts only where an input is quiet or a queue is held far past its
bound.

The path check lets a reading skip once for each demand to its slot, and
that demand counts until the slot has nothing requested. A copy that swaps
two grants of a slot once after each demand would pass. The limits of eight
skipped grants and 256 cycles are taken from the queue depths, not from a
stated bound.

The trace build now reads ``ev_credit`` at each bank, so it no longer builds
on an RTL older than 852dcaa.

A copy whose input register keeps its valid bit through the reset passes
every run and the four-state check, and no check at the pins can tell it
from the RTL, since the input is enabled from the reset tree stage ahead of
the internal reset. ``make ingress-proof`` proves that the bit equals a
register without reset from the third edge on, and finds a counterexample
when the input is enabled by the ready flag alone. A copy that withholds rule
1 after 64 operations passed the whole starve run on 852dcaa and was not run
again. A held AHB transfer is still checked only against the end of the
initialisation, not for its completion at R+135.

7. Checks for Four Surviving Mutants
====================================

7.1 Cause
---------

Four mutants of the sign-off command passed all twelve runs on the RTL of
03af311. Each changes one signal of the bank, so it acts in all eight banks.
The following table gives the four and the rule that each breaks.

=======  =====================================  ===========================================
Mutant   Change                                 Rule broken
=======  =====================================  ===========================================
0        Entry 2 of input 1 never stores that   Earlier events of a demand's input to its
         it is a holding entry                  port go by rule 1 (Event Queues and
                                                Dispatch, Pipeline and Grant Latency)
13       Bit 4 of the arrival of lane 1's       First grants leave the merge oldest first
         first-grant head read as 1 in its age  (Grant Merge)
17       Bit 23 of lane 0's rule-4 selection    A first grant is formed by rule 4 only for
         inverted in the first-grant test       the first-grant demand that it takes
29       Bit 13 of the units of one queue       Units are 16 bits (Event)
         entry read as 0 by lane 3
=======  =====================================  ===========================================

No run queued events of one input behind a busy lane ahead of a demand to
the same port, held an output with first grants of two lanes waiting less
than 16 cycles apart, took an event by rule 4 while a demand waited in the
last entry of input 5, or sent an event of 8,192 units or more.

7.2 Checks
----------

Four checks were added to two of the twelve runs. The following table gives
each check and its run.

=====================  ============  ====================================================
Check                  Run           Requirement
=====================  ============  ====================================================
Holding entries        order         Seven inputs keep lane 1 of bank 2 busy with returns
                                     to port 19. In eight trials 37 cycles apart, input 1
                                     sends three returns to port 18 and then a demand to
                                     it. Each first grant is valid at most 7 + 3 = 10
                                     cycles after the demand's acceptance.
Withheld lane head     order         A return on input 4 sets the event pointer of lane 0
                                     of bank 5. Seven inputs demand port 40 in two waves,
                                     input 5 sends three returns to port 41 and, six
                                     cycles later, a demand to port 40. ``EMPTY_PICKS``
                                     is unchanged and every demand has one grant.
Wide grant-lost units  order         The 96 slots of port 30 (lane 3 of bank 3) hold one
                                     granted unit each. Every input sends twelve
                                     grant-lost events of 8,192 units, and each slot is
                                     granted once more.
Merge order            backpressure  Output 4 is held for 12 cycles while eight first
                                     grants of lanes 2 and 3 fill the top's queue, and a
                                     demand to port 32 (lane 0) and, four cycles later,
                                     one to port 34 (lane 1) wait at the merge. The
                                     grant of port 32 leaves first. A second round
                                     follows 80 cycles later.
=====================  ============  ====================================================

The mutant lowers the age of lane 1's head by 16 modulo 32 when bit 4 of its
arrival is 0, which reverses the order only for heads less than 16 cycles
apart. The merge check therefore keeps the two demands four cycles apart with
lane 1 younger, and its two rounds, 80 cycles apart, give lane 1's demand
arrivals that differ in bit 4. In the busy lane of the grant-lost check every
input's queue fills, and its entries are reused in turn, so each of the 32
entries of the bank carries some of the events.

7.3 Checks Seen to Fail
-----------------------

Each mutant was made with sed in a copy of the RTL from a git worktree of
a79a4f0 outside the repository. The entry-2 mutant needs the input number,
which the copy passes to the queue as a parameter. The following table gives
the copy, the run through the plain build and its first failing line.

=========  ============  =====================================================================
Copy       Run           First failing line
=========  ============  =====================================================================
0          order         holding entries: demand to idle port 18 behind three returns of its
                         input got its first grant after 15 cycles, expected at most 10
                         (5 of 8 trials)
13         backpressure  merge order, round 1: first grant of lane 1 (port 34, accepted at
                         cycle 2392) left output 4 at cycle 2405, before that of lane 0
                         (port 32, accepted 4 cycles earlier) at cycle 2408
17         order         withheld lane head: EMPTY_PICKS rose from 0 to 1 with only one-unit
                         demands to idle port 40 and returns to port 41
29         order         drain: 2 units requested, 94 outstanding, 0 returns waiting after
                         1000 cycles, then port 30 slot 76: 1 grants for one unit lost once
                         by an event of 8192 units
=========  ============  =====================================================================

Round 0 of the merge check passes on copy 13, since lane 1's arrival has bit
4 set there. Copy 29 cuts entry 3 of input 6. A further copy that picks the
cut entry by a plusarg failed the grant-lost check for each of the 32 entries
of the bank.

7.4 Runs
--------

All twelve runs pass on ``rtl/`` with the new checks. The following table
gives the two runs that changed. The other ten keep their cycles.

============  ==============  =============  =============  ============
Run           Cycles before   Cycles after   Time before    Time after
============  ==============  =============  =============  ============
backpressure  2,969           3,105          3.2 s          2.9 s
order         3,288           4,126          3.2 s          4.1 s
All twelve                                   72.4 s         69.8 s
============  ==============  =============  =============  ============

The worst trial of the holding-entry check on the RTL gives exactly 10
cycles. The times are wall-clock times on a shared machine and vary by a few
seconds between repeats.

7.5 Not Checked
---------------

The withheld lane-head check finds copy 17 through the return that rule 4
takes while the demand in entry 3 waits. The other case of that mutant, the
demand in entry 3 itself taken by rule 4 while the priority is withheld, is
not built. The holding-entry check depends on where the event round robin
stands when input 1 sends, so only five of its eight trials fail on copy 0.
Wide units are checked on grant-lost events only, not on demands or
data-landed events.

8. Lane with Its First-Grant Entries Taken
==========================================

8.1 Cause
---------

On the RTL of c03f659 a lane counts a first-grant entry as taken up to and
including the cycle in which the merge sends its grant. When a lane took
four demands to one port by rule 1 in consecutive cycles and the merge sent
the first grant of another lane ahead of the lane's first one, the lane had
no free entry in the next cycle. A demand to the lane's other port that
reached dispatch in that cycle was then taken by rule 4 as its input's lane
head, formed no first grant and only marked its slot ready, so the pick
granted it 15 to 29 cycles after its acceptance. One cycle later an entry
would have been free. The uniform load brings this about in a few runs in a
hundred (run record Idle-Port Latency under the Uniform Load, section 7). No
run of the testbench built the case.

Commit 505abb9 makes such a lane head wait in its queue until an entry is
free, and it then goes by rule 1 (specification, sections Event Queues and
Dispatch and Lane Pipeline).

8.2 Check
---------

The latency run now builds the case at every bank, after its lone-demand
phases, and the model tests build it at bank 6. The following table gives the ports that bank b uses, with lane
L = b mod 4. At bank 6 they are the ports of the case as first found: port
52 measured, port 53 filled, port 48 the other idle port, and ports 50, 54
and 55 busy.

=================  ==========================================  ========================================
Port               Bank b                                      Traffic
=================  ==========================================  ========================================
Measured           Port 2L+1 of the bank at banks 0 to 3,      48 units in cycle c, input 5
                   port 2L at banks 4 to 7
Filled             The other port of lane L                    48 units in cycle c-2 on inputs 0 to 2,
                                                               and in cycle c-1 on input 4; echoes
Other idle port    Lane (L+2) mod 4, same position as the      48 units in cycle c-2, input 3
                   measured port
Busy               Both ports of lane (L+1) mod 4, one port    1,000 units each 40 cycles before the
                   of lane (L+3) mod 4                         first round, brought up to 500 units
                                                               before a round when below 300
=================  ==========================================  ========================================

Inputs 6 and 7 carry the data-landed event of every grant of these ports,
10 cycles after the grant, and an input with no return offers an echo of
level 0 to the filled port in every second cycle, input 6 in even cycles
and input 7 in odd ones. The lane therefore has events for rule 4 while its
pick waits. Each bank runs four rounds, each once the three case ports have
nothing requested, round r in a cycle equal to r modulo 4.

The round leaves the merge's first-grant pointer at the measured lane, since
that lane sends the round's last first grant, so in the next round the first
grant of the other idle port goes ahead of the filled port's first one, as
the fault needs. Whether rule 4 then takes the demand to the measured port
or an echo depends on where the lane's event pointer stands, which the four
start phases vary.

Five demands of each round are measured: the three of cycle c-2 to the
filled port, as peers, the one to the other idle port and the one to the
measured port. The demand of cycle c-1 finds the filled port with units
requested. Each measured demand must have its first grant within 14 cycles,
and the run fails otherwise with a line that names the bank, round, port,
slot, acceptance cycle and cycles. The worst of them counts in the bank's
figure ``grant_latency_bank<b>`` and in a note of its own beside the note of
the lone-demand phases, which the netlist latency reader parses unchanged:

.. code-block:: text

   NOTE: bank 6 first-grant latency: idle 7, swept 7, busy bank 7
   NOTE: bank 6 first-grant latency with the lane's first-grant entries taken: 20 of 20 demands, worst 10
   FIGURE grant_latency_bank6 10

The model test ``test_demand_waits_for_a_free_first_grant_entry`` gives the
case of bank 6 to ``first_grant_latencies``, with picked grants waiting at
the merge and an earlier first grant of port 53 that leaves the merge's round
robin at lane 2. The demand to port 52 must have a first grant within 14
cycles, taken by rule 1.

8.3 Checks Seen to Fail
-----------------------

The RTL of c03f659 is kept in a git worktree outside the repository. The
latency run through the plain build fails there in 20 of the 32 rounds, and
at every bank:

.. code-block:: text

   ERROR: cycle 3582: first-grant entries taken, bank 0 round 0: demand to idle port 1 slot 64
          accepted at cycle 3566 got its first grant after 15 cycles, bound 14

The following table gives the rounds that failed and their latencies.

====  =================  ====  =================
Bank  Rounds (cycles)    Bank  Rounds (cycles)
====  =================  ====  =================
0     0 (15), 1 (16)     4     0 (16), 1 (16),
                               2 (15)
1     0 (18), 1 (16),    5     0 (16), 1 (15),
      2 (16)                   2 (15)
2     2 (16)             6     0 (18), 1 (15)
3     0 (15), 1 (16),    7     0 (18), 1 (16)
      2 (15), 3 (15)
====  =================  ====  =================

The stage trace of the measured demand of round 0 at bank 6 shows the path
of the fault on c03f659, and the wait on eb9a0b7 (the lane change of 505abb9
and the egress change of eb9a0b7), where the demand is chosen in the cycle
in which no entry is free and taken in the next:

.. code-block:: text

   c03f659:
   TRACE cycle 5102 port 52 slot 64 accepted ev5
   TRACE cycle 5104 port 52 slot 64 ahead at dispatch: demand port 5 slot 64 (first-grant demand)
   TRACE cycle 5105 port 52 slot 64 ahead at dispatch: demand port 5 slot 67 (first-grant demand)
   TRACE cycle 5106 port 52 slot 64 dispatched
   TRACE cycle 5108 port 52 slot 64 execute ordinary
   TRACE cycle 5119 port 52 slot 64 bank_grant picked
   TRACE cycle 5120 port 52 slot 64 output gnt6

   eb9a0b7:
   TRACE cycle 5054 port 52 slot 64 accepted ev5
   TRACE cycle 5056 port 52 slot 64 ahead at dispatch: demand port 5 slot 64 (first-grant demand)
   TRACE cycle 5057 port 52 slot 64 ahead at dispatch: demand port 5 slot 67 (first-grant demand)
   TRACE cycle 5058 port 52 slot 64 dispatched
   TRACE cycle 5059 port 52 slot 64 dispatched
   TRACE cycle 5061 port 52 slot 64 execute first grant
   TRACE cycle 5063 port 52 slot 64 bank_grant first
   TRACE cycle 5064 port 52 slot 64 output gnt6

The model test fails on the model of c03f659, which leaves the demand to the
pick:

.. code-block:: text

   AssertionError: unexpectedly None : the demand to port 52 formed no first grant

8.4 Runs
--------

The following table gives the worst latency of the case and the figure of
each bank on both RTLs. The lone-demand phases give 7 cycles at every bank
on both.

====  ==================  ==================
Bank  c03f659             eb9a0b7
====  ==================  ==================
0     16, run fails       10, figure 10
1     18, run fails       10, figure 10
2     16, run fails       10, figure 10
3     16, run fails       10, figure 10
4     16, run fails       10, figure 10
5     16, run fails       10, figure 10
6     18, run fails       10, figure 10
7     18, run fails       10, figure 10
====  ==================  ==================

On eb9a0b7 every measured demand takes 7 to 10 cycles, and all twelve runs
pass. The latency run grows from 19,828 to 21,940 cycles. Run in turn on
eb9a0b7 with the testbench before and after this change, on a machine that
ran layout jobs beside them at a load of 5 to 10, the latency run took 16.0
and 17.2 s and the twelve runs 56.7 and 59.2 s. A last run of the twelve
on the final testbench, at a load of 5, took 55.6 s. The 40 s that the
sign-off command asks of all runs together was already exceeded before the
change.

The latency run through the probe build on eb9a0b7 keeps the lane bounds:

.. code-block:: text

   test=latency,seed=2: claimed scrub worst 16 cycles (bank 7 lane 3, claimed in cycle 14253, taken in 14269), 732 forced of 21792 timed on 32 lanes
   test=latency,seed=2: pick worst 16 cycles (bank 0 lane 0, possible from cycle 17038, taken in 17054), 383 forced of 23315 timed on 32 lanes

The model tests pass on the model of 505abb9, all 65.

8.5 Not Checked
---------------

The case measures one lane of each bank, lane b mod 4, in one orientation of
its ports, and on c03f659 only 20 of its 32 rounds fail. In the others rule
4 takes an echo of input 6 or 7 in the cycle without a free entry, as the
trace of bank 0, round 2 shows, and the demand goes by rule 1 in the next.
Returns come back 10 cycles after their grants rather than 10 to 60.
The gate-level netlists and the mutants of the sign-off command were not
run with the case. Of ``make lane-bounds`` only the latency run was made
through the probe build, and the twelve runs were not brought under 40 s.

9. Checks at Every Bank for the Top's Survivors
===============================================

9.1 Cause
---------

The sign-off run of d5d3e54 caught 23 of the 30 mutants that it drew over all
modules of ``cgs_top``, where 26 are required, and 19 of the 20 that it drew
in control logic. At the top level a mutant changes one bank instance, and
the checks of section 7 run at one bank, lane and input each. The following
table gives the seven survivors of the first draw, numbered as in that run's
mutant list.

=======  ==============================================  ==========================================
Mutant   Change                                          Rule broken
=======  ==============================================  ==========================================
0        Fresh bit of entry 2 of input 1 in bank 2       The class of an event is judged as it
         stuck at 0, so the entry keeps a class flag     reaches the pins and travels with it
         that it was never given                         (Event Queues and Dispatch)
1        Oldest-candidate bit of entry 1 of input 0 in   Of an input's two candidates in a lane,
         lane 1 of bank 6 read as 1 at the even port     the older goes first (Event Queues and
                                                         Dispatch)
7        ``memory_valid`` of lane 2 of bank 7 read as 1  None seen at the pins (section 9.5)
         in the M-stage first-grant count
11       One age compare of the merge of bank 0 stuck    First grants leave the merge oldest first
         at 0                                            (Grant Merge)
15       Bit 3 of the reset value of the scrub claim's   None seen at the pins (section 9.5)
         wait count of lane 2 of bank 4 inverted
28       Stored holding bit of entry 3 of input 1 in     Earlier events of a demand's input to its
         bank 3 read as 0                                port go by rule 1 as holding entries
29       Port match of entry 0 of input 7 in bank 1      As for 28
         stuck at 0
=======  ==============================================  ==========================================

The twelve runs of c03f659 pass on all seven in the mutant build of that run,
rebuilt from its command files with the testbench of c03f659. Survivor 109 of the
control draw, a first-grant pointer that moves without a take, is shown
harmless by ``make dispatch-proof`` and was left alone.

9.2 Checks
----------

Three sweeps were added, each at the end of one run. What they check depends
on the queue entry that an event takes and on the cycle in which a lane can
first take it, so their events are planned to the cycle, and a run fails when
a planned event is not accepted in its cycle. While a trial's own events stay
in their queue, no other event of that input enters the same bank, and a
helper event shares its queue with at most two others, so that no input waits
for a credit that the plan does not expect. The following table gives the
three sweeps.

============  ============  ======  ======  ==================================================
Sweep         Run           Trials  Cycles  Requirement
============  ============  ======  ======  ==================================================
Holding       order         320     966     A demand to an idle port behind k returns of its
                                            input to that port gets its first grant within
                                            7 + k cycles, and ``EMPTY_PICKS`` rises only for
                                            the demands of zero units.
Older first   echo          2,048   3,302   Of two first-grant demands of one input to the
                                            two ports of a lane, the older is granted first,
                                            and each gets one grant.
Merge order   backpressure  96      384     Of two first grants waiting at a bank's merge,
                                            the older leaves the output first.
============  ============  ======  ======  ==================================================

In a holding trial, input X sends one to three returns R to an idle port P and
then a demand D to P. Each R is then a holding entry and goes by rule 1, one a
cycle, so D's first grant comes 7 cycles plus one for each R after its
acceptance (Pipeline and Grant Latency). Demands of zero units to the lane's
other port Q keep rule 1 busy until D arrives, so that no R leaves by rule 4
before. A return of X to Q, taken by rule 4 before the trial, leaves the event
pointer at X, and four other inputs send returns to Q as D arrives, so an R
that is not taken as a holding entry waits behind those four. Every bank runs
every input in each of the five patterns of the following table, which
together place the returns and the demand in every entry. The lane and port
change from trial to trial.

=======  ==========================================  ====================  =====
Pattern  Events of input X from the base cycle c     Entries               Bound
=======  ==========================================  ====================  =====
0        R in c, D in c+1                            R e0, D e1            8
1        R in c and c+1, D in c+2                    R e0 e1, D e2         9
2        R in c to c+2, D in c+3                     R e0 e1 e2, D e3      10
3        A return to another lane in c-1, R in c to  R e1 e0 e2, D e3      10
         c+2, D in c+3
4        R in c to c+3, the first taken by rule 4,   R e1 e2 e3, D e0      10
         D in c+6
=======  ==========================================  ====================  =====

In an older-first trial, input X sends a first-grant demand A to one port of a
lane and, one to three cycles later, a demand B to the other port. Three to
five demands of zero units to B's port, from other inputs and accepted with
A, come before X in the lane's first-grant round robin and keep rule 1 busy
until B has waited three cycles. A and B then meet as candidates of one input
with equal waits, and A must be granted first. Before X's first trial on a lane, a demand of zero units from
X moves the round robin to X, and every trial leaves it there. Every lane runs
every input in the four variants of the following table, each with B on the
lane's even port and on its odd port.

=======  ==================================================  ==========
Variant  Events of input X from the base cycle c             Entries
=======  ==================================================  ==========
0        A return to another lane in c-1, A in c, B in c+1   A e1, B e0
1        A in c, B in c+1                                    A e0, B e1
2        A in c, a return to A's port in c+1, B in c+2       A e0, B e2
3        A in c, returns to A's port in c+1 and c+2, B in    A e0, B e3
         c+3
=======  ==================================================  ==========

In each round of the merge sweep all eight outputs are held for 18 cycles
while six first grants of lane F of each bank fill the top's first-grant queue
and skid buffer, which leaves the merge's round robin at lane F. A demand to
lane M and, four cycles later, one to lane L = F + 1 then wait at the merge,
and the older must leave first, although the round robin alone would send
lane L first. In twelve rounds every bank meets all twelve ordered pairs of L
and M. The check of section 7.2 at bank 4 stays as it was.

9.3 Checks Seen to Fail
-----------------------

The mutant build of the sign-off run was rebuilt from the run's command files
with the testbench of d9bd194, in a folder outside the repository, and each
survivor was run through all twelve runs with ``+signoff_mutant=N``. The
following table gives the runs that fail and their first failing line.

======  ============  ==========================================================================
Mutant  Run           First failing line
======  ============  ==========================================================================
0       order         holding sweep: EMPTY_PICKS rose by 899, expected 896 for the demands of
                      zero units
0       echo          older-first sweep: EMPTY_PICKS rose by 7944, expected 7936 for the
                      demands of zero units
1       echo          older-first sweep: input 0, bank 6 lane 1 variant 1 at cycle 4897: 1 and
                      0 grants for one-unit demands to port 51 slot 57 and port 50 slot 57
11      backpressure  merge sweep, round 8: first grant of lane 2 (port 4, accepted at cycle
                      3348) left output 0 at cycle 3361, before that of lane 1 (port 2,
                      accepted 4 cycles earlier) at cycle 3362
28      order         holding sweep: demand to idle port 24 behind 3 returns of input 1 (bank 3
                      lane 0, pattern 4 at cycle 4439) got its first grant after 14 cycles,
                      expected at most 10
29      order         holding sweep: event on input 7 planned for cycle 4441 not accepted in
                      it
======  ============  ==========================================================================

In mutant 29 the returns of input 7 that should go by rule 1 stay longer in
the queue of bank 1, so that two planned events of input 7 wait for credits
and go late, and the trials of patterns 0 to 3 there get their first grants
after 12 to 14 cycles, against bounds of 8 to 10. Pattern 4, whose entry 0 holds the demand, passes. Survivors 7 and 15
pass all twelve runs. With ``+signoff_mutant=150`` all
twelve runs pass on the mutant build, and the 42 mutants of both draws that
the run of d5d3e54 caught still fail the run that caught them. The following
table gives the scores of that mutant build before and after the change.

=======  =====================  ==============  ===========
Draw     Required               c03f659         d9bd194
=======  =====================  ==============  ===========
All      26 of 30               23              28
Control  14 of 20               19              19
=======  =====================  ==============  ===========

The class flag of a queue entry has no reset. With its fresh bit stuck, entry
2 of mutant 0 keeps its power-up value, which the mutant run shows set, so
the returns that patterns 2 to 4 place there are taken as
first-grant demands, find nothing requested and count in ``EMPTY_PICKS``.
Where the flag is clear, the demand that pattern 1 places in entry 2 loses its
class instead. A copy of the RTL outside the repository, with fresh bit 2
stuck at 0 in every queue and the flag clear from the start, fails pattern 1
at every bank, for example:

.. code-block:: text

   ERROR: cycle 5076: holding sweep: demand to idle port 15 behind 2 returns of input 1 (bank 1
   lane 3, pattern 1 at cycle 4090) got its first grant after 16 cycles, expected at most 9

In mutant 1 both ports of the lane chose input 0, and each port's choice beat
the other's, so the lane took A and B in one operation and lost B. In mutant
11 only one of the 96 merge pairs fails, the younger grant on lane 2 of bank 0
with the older on lane 1, so the stuck compare is the one that clears lane 2
when lane 1 is older. The one pair of the section 7 check could not reach it.

9.4 Runs
--------

All twelve runs pass on ``rtl/`` and on the RTL of eb9a0b7, where a lane head
of the first-grant class waits for a free first-grant entry and the top keeps
its pass count through cycles in which nothing moves. The sweeps never fill a
lane's first-grant entries, so that change does not reach them. The holding
trials end exactly at their bounds on both. The trace build that ``make
lane-bounds`` uses, which checks ``ev<i>_ready`` against the entries that the
banks free, passes the twelve runs on ``rtl/``, run by hand with the target's
reader but without its bad copy, and so does
``tests/run_bench.sh`` (58.0 s of wall-clock time for the twelve runs).

The following table gives the cycles and processor seconds of each run before
and after the change, as the lower of two runs made one at a time on a machine
shared with other work (load 3 to 6). Sign-off is the bench as the sign-off
command builds it on ``rtl/``, bench the build of ``tests/run_bench.sh``, and
mutant the sign-off run's mutant build with ``+signoff_mutant=150``.

+--------------+-----------------+-----------------+-----------------+-----------------+
| Run          | Cycles          | Sign-off        | Bench           | Mutant          |
|              +--------+--------+--------+--------+--------+--------+--------+--------+
|              | Before | After  | Before | After  | Before | After  | Before | After  |
+==============+========+========+========+========+========+========+========+========+
| workload     | 8,788  | 8,788  | 2.8    | 2.7    | 6.9    | 6.7    | 5.4    | 5.4    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| latency      | 19,828 | 19,828 | 5.7    | 5.7    | 15.0   | 15.1   | 11.9   | 12.1   |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| credit       | 4,912  | 4,912  | 1.4    | 1.4    | 3.6    | 3.6    | 3.0    | 3.0    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| scrub        | 8,524  | 8,524  | 2.5    | 2.4    | 6.5    | 6.2    | 5.1    | 5.1    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| backpressure | 3,105  | 3,489  | 0.9    | 1.0    | 2.3    | 2.7    | 1.8    | 2.1    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| echo         | 2,015  | 5,354  | 0.7    | 1.7    | 1.5    | 4.0    | 1.2    | 3.2    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| reset        | 5,678  | 5,678  | 1.6    | 1.6    | 4.2    | 4.2    | 3.3    | 3.2    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| ahb          | 3,737  | 3,737  | 1.0    | 1.1    | 2.8    | 2.8    | 2.3    | 2.3    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| starve       | 3,240  | 3,240  | 0.9    | 0.9    | 2.4    | 2.4    | 2.0    | 2.0    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| order        | 4,126  | 5,128  | 1.2    | 1.6    | 3.1    | 3.7    | 2.4    | 3.0    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| rotation     | 5,105  | 5,105  | 1.5    | 1.6    | 4.0    | 4.2    | 3.2    | 3.1    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| paths        | 1,661  | 1,661  | 0.6    | 0.5    | 1.4    | 1.3    | 1.1    | 1.3    |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+
| All          | 70,719 | 75,444 | 21.0   | 22.2   | 53.9   | 57.0   | 42.8   | 45.8   |
+--------------+--------+--------+--------+--------+--------+--------+--------+--------+

The twelve runs stay within the 40 s of the sign-off command's bench check.
The build of ``tests/run_bench.sh`` and the mutant build were above 40 s before
the change as well. A profile of the echo run shows the planning of its 2,048
trials at under 0.5% of the samples, the design's evaluation taking the rest.

9.5 Not Caught
--------------

Survivor 7 cannot be seen at the pins. ``memory_valid`` is the M-stage copy
of ``running`` and is low only in reset and in the initialisation after it.
The other M-stage registers load only while the lane runs or the reset is
applied, and ``running`` is low in every reset cycle after the first, so after
a reset of two cycles or more they hold no grant operation when the lane
starts again, and the forced bit changes nothing. After a reset of one cycle
they may hold the operation of that cycle through the initialisation. The
first-grant count then counts one entry more while all four are free after
the reset, which leaves ``first_free`` set, and the pick, which reads the same
two bits to skip a slot in flight, finds no ready slot, since the reset
cleared them all. The execute stage loads nothing while ``memory_valid`` is
low, so the held operation goes no further. On
the RTL of eb9a0b7, ``memory_valid`` is also low after a cycle in which a
lane head waits, but that cycle forms no grant operation, so the M stage's
grant bit is low too.

Survivor 15 cannot be seen either. The claim is cleared by the same reset,
and a clear claim sets the wait count to 0 in the first cycle after the reset,
before the count is read. The count is read only together with the claim, so
the inverted reset value never reaches ``forced``.

Both are reasoned from the RTL, not proved. The sign-off run notes that its
survivors were not tried for differences that no output uses, since the
design is too large.

9.6 Not Checked
---------------

The holding sweep runs each pattern on one lane for each bank and input, so a
fault of one lane's handling of one input's holding entries is reached only
on the lanes that the sweep gives that input. The older-first sweep pairs two
first-grant demands, not a holding entry with a demand. The Interface
Description leaves free the order in which events of one input to different
ports are taken, so the older-first sweep holds the design to the rule of the
specification and must change with it. The merge sweep keeps its grants at
the merge for less than 32 cycles, where arrivals are ordered.

The sign-off command itself was not run. Its mutant bench was rebuilt by hand
from the command files of the run of d5d3e54, on the RTL of that commit,
which equals ``rtl/``. No mutants were drawn on the RTL of eb9a0b7.
