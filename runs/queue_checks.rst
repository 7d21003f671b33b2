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

8. Checks for a Held or Stalling Output
=======================================

8.1 Cause
---------

Two changes of the RTL mend the rules for an output whose ``gnt<b>_ready`` is
low. Since 505abb9 a lane head of the first-grant class that rule 4 chooses
while the lane has no free first-grant entry waits in its queue, but only
while its pool has room, the merge holds a first-grant credit and the
priority of rule 1 is not withheld (Specification, "Event Queues and
Dispatch" and "Lane Pipeline"). A held output must therefore never stop the
event inputs (Interface Description, "Backpressure"). Since eb9a0b7 the top
keeps its count of first grants that passed a waiting picked grant through
cycles in which the full skid buffer lets nothing move, so a picked grant
still leaves after eight first grants when the output is low in some cycles
(Specification, "Grant Path").

The backpressure run of the testbench at eb9a0b7 passes on the RTL before
either change and on each bad copy of section 8.3, so no run checked these
rules.

8.2 Checks
----------

Three cases were added to the backpressure run, after its merge-order check.
They read the top's ports only. The following table gives each case and what
it requires.

=================  ==========================================================
Case               Requirement
=================  ==========================================================
Held output        Output 0 is held while ten demands of 1 or 16 units to
                   port 0 fill its skid buffer, the top's first-grant queue
                   and the four first-grant entries of lane 0. Input 3 then
                   offers four rounds of a demand to idle port 1, an echo, a
                   demand to port 0, a data-landed or grant-lost event that
                   finds nothing outstanding, and a demand to bank 1. Each
                   event must be accepted within 3 cycles of the one before,
                   and every demand must be granted within 400 cycles of the
                   release.
Stalled output     Port 1 slot 0 asks for 1,023 units. Inputs 1 to 7 send
                   one-unit demands on distinct slots to ports 2 to 7, and
                   ``gnt0_ready`` is low in one cycle of eight. At most 16
                   grants of other ports may leave output 0 between two
                   grants of port 1 while the slot asks for units, and the
                   slot's 1,023 units and every one-unit demand must be
                   granted.
No room            Port 1 holds the whole capacity of 64 units. Output 0 is
                   held while 18 demands to lanes 1 to 3 and then four to
                   port 0 form first grants, and released 6 cycles after
                   the last is accepted. Four cycles later input 5 offers two
                   rounds of a demand to port 1, three more events for lane 0
                   and a demand to bank 1, each to be accepted within 3
                   cycles of the one before.
=================  ==========================================================

The bound of 3 cycles follows from the input's four credits, which carry one
event per cycle when the bank takes each event in the cycle after it arrives
(Specification, "Ingress and Event Spine"). With no first-grant entry free
and no credit at the merge, or with no room in the pool, lane 0 takes each
head by rule 4 in the cycle after it arrives. A forced scrub and a forced
pick can each take one cycle of the lane. The bound of 16 is the one of the
Interface Description, "Grant Outputs": a waiting picked grant goes after at
most eight first grants at the bank's merge and eight at the output's queues.
Lane 0 has no other work, so a picked grant of the slot waits from the
slot's first grant at the output to its last.

The stalled-output case sends a lane a new demand only while fewer than four
of its own are on their way to the output. A demand holds a first-grant entry
from its dispatch until the merge sends its grant, so each demand finds a
free entry and forms a first grant, and its port never has a ready slot.
Every grant of another port on output 0 is therefore a first grant. In the
trace build the case also reads the class bit at the bank's pins and requires
a first grant for every one-unit demand.

In the no-room case lane 0 has no free entry after the release while the
merge, with its credits back, sends the older first grants of lanes 1 to 3.
The merge orders first grants by arrival only while they have waited less
than 32 cycles, so the hold ends 6 cycles after the last demand. A longer
hold lets lane 0's grants go sooner and shortens the time in which a wait
would show.

8.3 Checks Seen to Fail
-----------------------

Each copy was run through the plain build with the backpressure run alone
(``BENCH_RTL``), first with the testbench of eb9a0b7 and then with the new
cases. The two copies of 505abb9's rule are plain copies of the RTL outside
the repository, the RTL of c03f659 is a git worktree, and the no-room copy
is a git worktree of eb9a0b7 with one line changed. The following table
gives each copy and the result of each case, with the worst gap of an input
or the largest number of grants between two grants of port 1.

===========  ================================  ======  =========  ==========  =========
Copy         Change                            Before  Held       Stalled     No room
===========  ================================  ======  =========  ==========  =========
RTL          none (eb9a0b7)                    pass    pass, 1    pass, 8     pass, 1
Skip         rule 4 skips a first-grant head   pass    FAIL       FAIL, 17    FAIL, 12
             while no entry is free, top
             count of c03f659
No credit    the wait ignores the merge's      pass    FAIL, 9    pass, 11    pass, 1
             first-grant credit
Old          RTL of c03f659, neither change    pass    pass, 2    FAIL, 17    pass, 1
No room      the wait ignores the pool's       pass    pass, 1    pass, 8     FAIL, 9
             room (``port_room[p] ||
             !first_free`` in
             ``cgs_event_dispatch``)
===========  ================================  ======  =========  ==========  =========

The first failing lines are the following.

.. code-block:: text

   Skip:      ERROR: cycle 2223: held output, bank 0: input 3 accepted 4 of 20 events in 120 cycles,
              event 4 (demand to bank 1 port 8) not accepted, ev3_ready low since cycle 2108
   No credit: ERROR: cycle 2410: held output, bank 0: event 4 of input 3 (demand to bank 1 port 8)
              accepted in cycle 2409, 9 cycles after the one before, bound 3
   Old:       ERROR: cycle 2533: stalled output, bank 0: 17 grants of other ports left output 0
              since the grant of port 1 slot 0 in cycle 2513, with 1007 units of it requested, bound 16
   No room:   ERROR: cycle 3410: no room, bank 0 port 1: event 4 of input 5 (demand to bank 1
              port 12) accepted in cycle 3409, 9 cycles after the one before, bound 3

The skip copy keeps input 3's four events for lane 0 in its queue in bank 0
until the release, and it fails the stalled-output case through its top
count. The no-credit copy lets each head stall lane 0 for nine cycles and is caught
by the held-output case only. Its 11 grants in the stalled-output case lie
between the slot's first grant and its first picked grant, within the bound.

The no-room case was swept on a build that read the hold and the start as
plusargs, with holds of 6, 10 and 14 cycles and starts of 0, 1, 2, 3, 4, 6,
8, 10 and 12 cycles after the release. The RTL gives a gap of 1 in all 27
runs. With the hold of 6 cycles the no-room copy fails at every start from
2 to 12 (gaps 9 down to 4) and passes at 0 and 1, when lane 0 takes the
demand before the merge has its credits back. A hold of 10 cycles fails it
at starts 2 to 8, and one of 14 cycles at starts 2 to 6 and 12.

8.4 Runs
--------

All twelve runs pass on the RTL with the new cases. The following table gives
the mean wall-clock time of three runs of the twelve before (testbench of
eb9a0b7) and after, each pair run side by side at a load of 7 to 8. Only the
backpressure run changed its cycles.

============  =========  =========  ==========  ==========
Run           Before     After      Cycles      Cycles
                                    before      after
============  =========  =========  ==========  ==========
workload      7.5 s      7.7 s      8,788       8,788
latency       15.6 s     15.7 s     19,828      19,828
credit        4.0 s      4.1 s      4,912       4,912
scrub         6.6 s      6.6 s      8,524       8,524
backpressure  2.4 s      3.6 s      3,087       4,175
echo          1.6 s      1.6 s      2,015       2,015
reset         4.6 s      4.6 s      5,678       5,678
ahb           2.9 s      2.9 s      3,737       3,737
starve        2.5 s      2.7 s      3,240       3,240
order         3.1 s      3.3 s      4,126       4,126
rotation      4.1 s      4.2 s      5,105       5,105
paths         1.4 s      1.4 s      1,661       1,661
All           56.3 s     58.4 s
============  =========  =========  ==========  ==========

The three totals were 55.2 to 57.0 s before and 57.9 to 58.8 s after. The
stalled-output case takes about 900 of the 1,088 added cycles, 64 grants of
port 1 with eight first grants before each. The backpressure run also passes
on the trace build (``--probe``) with the same figures.

8.5 Not Checked
---------------

The stalled-output bound is the one of the Interface Description. On the RTL
the worst count is 8, the top's own limit, but the ports do not show whether
the next picked grant waits in the top's queue or at the merge, so a top that
lets 9 to 16 first grants pass would not be caught. The input-pace bound
of 3 cycles lets a head wait up to two cycles unseen.

The no-room case depends on the merge's catch-up after the release, which the
ports do not show. It is seen to act only through the copy that fails it and
the sweep above, and a change of the merge's order or of the credit loop
can move the window away from the start used.

The gate-level netlists, the mutants of the sign-off command, the four-state
runs and ``make lane-bounds`` were not run with the new cases. Of the trace
build only the backpressure run was run.
