.. ===========================================================================
.. incast_latency.rst  Incast latency before and after the class at entry
.. ===========================================================================

==============================================================
Incast Latency, RTL of 09c4c2a against the Class at Entry
==============================================================

1. Runs
=======

The latency run now sets up eight demands accepted in one cycle to one idle
port, one on each input, in five sizes (1 unit, ``CREDIT_SIZE``, twice
``CREDIT_SIZE``, 1,023 units and a mix of these) and five lane states (idle,
the lane's other port busy with picked grants, a forced scrub waiting, a
forced pick waiting, both), at every bank, and prints the worst first-grant
latency as ``idle_port_latency_incast``. The idle lane is swept over the
32 phases of the scrub claim period at every size, and so are the busy and
the forced-pick states at ``CREDIT_SIZE``. The forced scrub can be waiting
at the eight only in the nine cycles of a claim that follow its forcing, so
both states with a forced scrub are swept over those nine phases. The
twice-``CREDIT_SIZE`` case with the slot pointer placed as in the design
review (finding H2) and eight demands of 1,023 units to one slot (finding
J3) are run at every bank as well. Each case is replayed by a dispatch model
of the lane in the testbench, and the forced operations are read from the
first grant of a demand that becomes a head right after the eight and from
the lane's first picked grant after them.

The RTL of commit 09c4c2a, the one before the change, was run in a separate
work tree with the testbench and model of this change copied over its own.
The worst demand of each case was then traced with ``tb/cgs_tb_trace.sv``,
which now also prints what the lane dispatched while the demand waited at
its queue head and what the merge sent while its first grant waited:

.. code-block:: text

   git worktree add ../base18 09c4c2a
   tests/run_bench.sh latency
   tests/run_bench.sh --trace 0 0 latency
   build/tb_trace/obj/cgs_tb +test=latency +seed=2 +period_ns=0.952 \
       +trace_port=PORT +trace_slot=SLOT +trace_from=A-1 +trace_until=A+60

All twelve runs were then made on the RTL of commit 6314d75 (class at
entry), with the same testbench, through ``tests/run_bench.sh``.

2. Figures
==========

The following table gives the figures of the latency run on both designs.
The bound of each figure is 14 cycles.

===========================================  ======================  =================
Figure                                       RTL of 09c4c2a          RTL of 6314d75
===========================================  ======================  =================
``idle_port_latency_incast``                 42 (fails)              14
``idle_port_latency_burst``, (a) (b) (c)     14                      14
Lone latency, banks 0 to 7                   7 at every bank         7 at every bank
Withheld priority, 3,072 demands off         2,296                   0
Latency run, simulated cycles and time       19,762, 19.4 s          19,762, 19.4 s
===========================================  ======================  =================

The burst figure still covers bursts (a), (b) and (c) only; the incast
cases have a figure of their own. The following table gives the worst
latency of each incast case, in cycles, and the number of cases (eight
demands at one bank) that failed a check.

=======================  ===========  ===========  ===========  ===========  ===========
Lane state               1 unit       CREDIT_SIZE  Twice        1,023 units  Mix
=======================  ===========  ===========  ===========  ===========  ===========
Idle, 09c4c2a            14, 0        14, 0        24, 40       38, 40       42, 32
Other port busy          14, 8        16, 31       30, 8        30, 8        29, 8
Forced scrub             15, 8        16, 13       24, 8        24, 8        22, 8
Forced pick              15, 8        17, 32       23, 8        23, 8        21, 8
Both                     16, 8        17, 16       24, 8        24, 8        22, 8
Every state, 6314d75     14, 0        14, 0        14, 0        14, 0        14, 0
=======================  ===========  ===========  ===========  ===========  ===========

On 09c4c2a the slot-pointer case gives 23 cycles at bank 0, as the design
review worked it by hand. The idle lane at 1 unit and ``CREDIT_SIZE`` meets
the bound on both designs; the eight cases of 1 unit in the busy state that
failed on 09c4c2a kept their latencies within 14 cycles but took the forced
pick or the follow-up demand in other cycles than the lane model.

3. Where the Cycles Went
========================

The following table gives the stages of the worst demand of each case on
09c4c2a, counted from the acceptance cycle A. The event leaves the input
skid register in A+1, when it is valid at the bank's pins, and stands in the
bank's pin register from A+2, the first cycle in which it can be taken.
"Granted by" is the first grant of the demand's update, or the pick when the
lane took the demand as an ordinary event. No grant of the bank went ahead
of any of these demands at the merge: the cycles were lost at dispatch and,
for the demands left to the pick, between the execute stage and the pick's
grant.

=========================  ===============  ========  ======  ======  ==========  ======  ==========  ==============================================
Case                       Port/slot/A      Dispatch  M       X       Bank grant  Output  Granted by  Taken ahead of it at dispatch
=========================  ===============  ========  ======  ======  ==========  ======  ==========  ==============================================
Idle, 1 unit               0/7/10305        A+9       A+10    A+11    A+13        A+14    first       7 first-grant demands
Idle, CREDIT_SIZE          0/9/10557        A+9       A+10    A+11    A+13        A+14    first       7 first-grant demands
Idle, twice                32/18/10821      A+9       A+10    A+11    A+23        A+24    pick        3 first-grant demands, 4 events by rule 4
Idle, twice, pointer       0/90/11756       A+9       A+10    A+11    A+22        A+23    pick        3 first-grant demands, 4 events by rule 4
Idle, 1,023 units          4/33/11141       A+7       A+8     A+9     A+37        A+38    pick        3 first-grant demands, 2 events by rule 4
Idle, mix                  9/34/11501       A+9       A+10    A+11    A+41        A+42    pick        3 first-grant demands, 4 events by rule 4
Busy, 1 unit               0/78/12182       A+9       A+10    A+11    A+13        A+14    first       7 first-grant demands
Busy, CREDIT_SIZE          52/57/12080      A+11      A+12    A+13    A+15        A+16    first       7 first-grant demands, forced scrub, forced pick
Busy, twice                10/55/12225      A+10      A+11    A+12    A+29        A+30    pick        3 first-grant demands, 4 by rule 4, forced pick
Busy, 1,023 units          0/95/12262       A+10      A+11    A+12    A+29        A+30    pick        3 first-grant demands, 4 by rule 4, forced pick
Busy, mix                  0/111/12569      A+5       A+6     A+7     A+28        A+29    pick        3 first-grant demands
Scrub, 1 unit              4/49/13331       A+10      A+11    A+12    A+14        A+15    first       7 first-grant demands, forced scrub
Scrub, CREDIT_SIZE         31/62/12848      A+11      A+12    A+13    A+15        A+16    first       8 first-grant demands, forced scrub
Scrub, twice               6/49/13651       A+11      A+12    A+13    A+23        A+24    pick        4 first-grant demands, 4 by rule 4, forced scrub
Scrub, 1,023 units         1/34/14067       A+11      A+12    A+13    A+23        A+24    pick        4 first-grant demands, 4 by rule 4, forced scrub
Scrub, mix                 3/17/14451       A+11      A+12    A+13    A+21        A+22    pick        5 first-grant demands, 3 by rule 4, forced scrub
Pick, 1 unit               1/52/18238       A+10      A+11    A+12    A+14        A+15    first       7 first-grant demands, forced pick
Pick, CREDIT_SIZE          32/27/17070      A+12      A+13    A+14    A+16        A+17    first       8 first-grant demands, forced scrub, forced pick
Pick, twice                3/35/18558       A+10      A+11    A+12    A+22        A+23    pick        3 first-grant demands, 4 by rule 4, forced pick
Pick, 1,023 units          5/20/18974       A+10      A+11    A+12    A+22        A+23    pick        3 first-grant demands, 4 by rule 4, forced pick
Pick, mix                  7/21/19358       A+10      A+11    A+12    A+20        A+21    pick        4 first-grant demands, 3 by rule 4, forced pick
Both, 1 unit               4/58/15443       A+11      A+12    A+13    A+15        A+16    first       7 first-grant demands, forced scrub, forced pick
Both, CREDIT_SIZE          32/17/14991      A+12      A+13    A+14    A+16        A+17    first       8 first-grant demands, forced scrub, forced pick
Both, twice                6/57/15763       A+11      A+12    A+13    A+23        A+24    pick        3 first-grant demands, 4 by rule 4, both forced
Both, 1,023 units          1/43/16147       A+11      A+12    A+13    A+23        A+24    pick        3 first-grant demands, 4 by rule 4, both forced
Both, mix                  3/26/16531       A+11      A+12    A+13    A+21        A+22    pick        3 first-grant demands, 4 by rule 4, both forced
=========================  ===============  ========  ======  ======  ==========  ======  ==========  ==============================================

On 09c4c2a a demand's class was judged at dispatch. Once the first demand of
more than ``CREDIT_SIZE`` had executed, its remainder made the port ready,
and the demands still queued were taken as ordinary events by rule 4 and
granted by the pick, ten to thirty cycles after their execute stage. With
``CREDIT_SIZE`` or less, every demand kept its class, but a forced scrub or
pick waiting made the lane withhold the priority after three of them, so
the last came one cycle later for each forced operation, 15 to 17 cycles.
On 6314d75 the eight are taken in consecutive cycles in every case and the
forced operations in the two cycles after them: 151 of the 312 follow-up
demands were taken one or two cycles late behind them, as the lane model
gives, and the worst claimed scrub and pick in the model wait 16 cycles.

4. Starve Run
=============

The starve run now streams 28 incasts to lane 1 of bank 2, alternating its
two ports, planned 2 to 16 cycles apart, with returns and echoes to the lane
between them and a pick possible throughout. On 6314d75 the worst queue head
was taken by the 66th cycle at the head (bound 86), and the lane's picked
grants left the output at most 21 cycles apart (bound 33, the 16-cycle wait
at dispatch and eight cycles each at the merge and the top). On 09c4c2a the
same stream gave 60 and 24 cycles, so neither check has yet been seen to
fail on a design; they fail with their bounds lowered to 40 and 15 cycles.

``make lane-bounds``, part of CI, builds the testbench with the stage trace,
probes all 32 lanes in the latency and starve runs, and times each claimed
scrub from its claim and each pick from the first cycle of an unbroken run
in which it was possible, to the take. It fails above 16 cycles, when a
lane is left out or when no forced scrub or pick was seen, and it fails on
a copy of the RTL whose priority is withheld only after 12 demands. On the
RTL of 6314d75 it gives the following:

.. code-block:: text

   test=latency,seed=2: claimed scrub worst 16 cycles (bank 7 lane 3, claimed in cycle 12077, taken in 12093), 673 forced of 19616 timed on 32 lanes
   test=latency,seed=2: pick worst 16 cycles (bank 0 lane 0, possible from cycle 14862, taken in 14878), 304 forced of 21324 timed on 32 lanes
   test=starve,seed=9: claimed scrub worst 13 cycles (bank 5 lane 1, claimed in cycle 653, taken in 666), 120 forced of 2912 timed on 32 lanes
   test=starve,seed=9: pick worst 15 cycles (bank 5 lane 1, possible from cycle 759, taken in 774), 195 forced of 743 timed on 32 lanes
   FAIL: a claimed scrub waited 18 cycles, bound 16 (bank 5 lane 1, claimed in cycle 589, taken in 607, test=starve,seed=9)
   FAIL: a pick waited 18 cycles, bound 16 (bank 5 lane 1, possible from cycle 667, taken in 685, test=starve,seed=9)

The last two lines are the copy with the limit of 12. The first claim of
each lane after reset is not timed, since it is raised before the bank
runs, and the probe takes the lane's own signals as its reference, so a
fault that drops a possible pick for a cycle would restart its count.

5. What the Runs Do Not Show
============================

* The starve run reads each queue head's wait as a bound from the first
  grant of a demand that follows it, so it can only overstate the wait. It
  cannot see a scrub at all and sees picks only at the output, so the
  16-cycle bounds of a claimed scrub and a pick are checked there only as
  far as the output gap allows. ``make lane-bounds`` checks them with the
  trace's lane probe, which reads the lane's own signals and so runs on the
  RTL only.
* The lane model of the testbench assumes pool room and a free first-grant
  entry for every first-grant demand, as the cases provide, and models no
  merge. Where picked grants of another lane of the bank run beside an
  idle-lane case, its first picked grant may leave up to three cycles late
  and its follow-up one cycle late, and the checks allow that.
* The forced-scrub states are swept over nine phases of the claim, not 32,
  and the busy and forced-pick states at ``CREDIT_SIZE`` only.
* Incasts that meet another first grant of the bank, or two incasts to one
  bank fewer than eight cycles apart, are outside the bound and are not
  run; the starve stream sends such incasts to one lane but checks only the
  lane's bounds.
* The four-state runs and the netlist runs were not made.
