.. ===========================================================================
.. load_latency.rst  Idle-port latency under the uniform load, 16 seeds
.. ===========================================================================

==============================================================
Idle-Port Latency under the Uniform Load, RTL of 6314d75
==============================================================

1. Runs
=======

The workload run now applies the uniform load as the specification states it
(section "Throughput"). Every input offers an event in every cycle. Each grant
is answered by one data-landed event of its units on an input drawn at random,
offered 10 to 30 cycles after the grant is taken, and an input with no return
due offers a demand of 48 units to a random port and slot. Before, every
return was offered as soon as it was due, spread over the inputs in turn, in a
window of 1,500 cycles. The worst latency is now taken over every demand to an
idle port accepted in the window, at every bank, with demands accepted in the
same cycle as one that found its port idle counted as its peers. The window
and the warm-up are set by ``+load_cycles`` and ``+load_warmup``.

``make load-latency`` builds the bench once and runs the workload run from
seeds 1 to 16 with a window of 10,000 cycles after 300 cycles of warm-up,
eight runs at a time. It was run on the RTL at commit eadafdb, whose RTL is
unchanged since commit 6314d75, and took 90 s, of which 68 s was the build:

.. code-block:: text

   make load-latency
   tests/run_bench.sh --trace 54 8 workload
   build/tb_trace/obj/cgs_tb +test=workload +seed=SEED +load_cycles=10000 \
       +period_ns=0.952 +trace_port=PORT +trace_slot=SLOT +trace_from=A-15 +trace_until=A+30

The sign-off run (seed 1) keeps the default window of 8,000 cycles. It takes
7.5 s of the 59.2 s of all twelve runs through ``tests/run_bench.sh``, against
2.0 s before, and simulates 8,781 cycles instead of 2,274.

2. Figures
==========

The following table gives each run of ``make load-latency``: the demands to
idle ports measured, the worst latency in cycles and its demand (acceptance
cycle A), and the rates per 1,000 cycles. The bound is 14 cycles.

====  =======  =====  ===============  ======  ======  ======  ====
Seed  Demands  Worst  Port/slot/input  A       Events  Grants  Run
====  =======  =====  ===============  ======  ======  ======  ====
1     9,807    15     54/8/6           5,664   7,999   6,000   FAIL
2     9,774    17     30/102/2         5,979   7,999   6,000   FAIL
3     9,665    14     30/75/3          490     7,999   5,995   pass
4     9,643    23     39/54/5          1,333   7,998   5,995   FAIL
5     9,934    14     19/2/1           10,246  7,999   5,993   pass
6     9,683    16     38/58/4          7,522   8,000   5,999   FAIL
7     9,712    16     36/39/0          2,394   7,999   5,993   FAIL
8     9,556    15     2/68/5           4,008   7,999   5,997   FAIL
9     9,766    14     59/21/3          3,955   7,999   6,000   pass
10    9,579    14     47/43/7          10,406  7,999   5,996   pass
11    9,315    14     6/8/6            6,374   7,999   5,999   pass
12    9,579    12     15/41/3          3,382   7,999   5,995   pass
13    9,748    16     12/6/0           8,550   7,999   6,001   FAIL
14    9,536    14     6/86/4           557     7,999   5,999   pass
15    9,609    12     1/57/2           1,803   7,999   5,997   pass
16    9,753    12     0/40/4           1,691   7,998   6,000   pass
====  =======  =====  ===============  ======  ======  ======  ====

Seven of the sixteen runs exceed the bound, with 15 to 23 cycles, so the
design does not meet the claim of 14 cycles under the uniform load. The
rates meet their goals in every run. The sign-off run fails in the same way at
its default window:

.. code-block:: text

   NOTE: cycle 8514: under load: 7775 demands to idle ports in 8000 cycles from cycle 444, worst port 54
         slot 8 input 6 accepted at cycle 5664, first grant after 15 cycles
   ERROR: cycle 8517: demand to idle port 54 slot 8 on input 6 accepted at cycle 5664 got its first grant
          after 15 cycles under the uniform load, bound 14

3. Where the Cycles Went
========================

The worst demand of each failing run was traced with ``tb/cgs_tb_trace.sv``.
The following table gives, from the acceptance cycle A, the cycle at the
bank's pins, what the lane dispatched while the demand waited, what the merge
sent while its grant waited, and whether the first grant of its update or
the pick granted it.

====  =======  ====  ==============================  ===========================  ==========
Seed  Latency  Pins  Ahead at dispatch               Ahead at the merge           Granted by
====  =======  ====  ==============================  ===========================  ==========
2     17       A+5   None                            None                         pick
6     16       A+1   9 scrubs                        None                         first
8     15       A+1   7 scrubs, 1 first-grant demand  None                         first
1     15       A+1   3 first-grant demands           4 first grants, 1 picked     first
7     16       A+1   2 first-grant demands           6 first grants, 1 picked     first
13    16       A+1   2 first-grant demands           7 first grants               first
4     23       A+1   3 first-grant demands           None                         pick
====  =======  ====  ==============================  ===========================  ==========

Seeds 2, 6 and 8 wait behind earlier events of their own input. In seed 2
the demand stood four cycles in the input's skid buffer, and it was then taken
as an ordinary event, which suggests that the port had a ready slot by the time
it reached the pins, so that the pick granted it. In seeds 6 and 8 the lane
took plain scrubs for seven to nine cycles, which it does only when no queue
head is addressed to it. The demand was therefore not at the head of its queue
but behind events of its input for other lanes.

Seeds 1, 7, 13 and 4 do not wait at the input. There, first grants of the
bank meet. In seeds 1, 7 and 13 five to seven grants of the bank passed the
merge ahead of the demand's first grant. In seed 4 the demand came right
after three first-grant demands of its lane and was taken as an ordinary
event, which points to the lane's four first-grant entries being taken. It
only marked its slot ready, and the pick granted it 15 cycles after its
execute stage. A change to the event queues and the input buffer alone is not
expected to remove these four, since they come from the rate of first grants
at one bank rather than from the order of an input.

4. First Change: Queues and Input Register
==========================================

Commit 852dcaa lets a lane take any entry of an input's queue that is the
oldest of its port, and replaces the input's skid buffer by an input register
whose ``ev<i>_ready`` is set from the bank credits, so that an accepted event
is sent in the next cycle. ``make load-latency`` on its RTL (the testbench of
commit 613f9f5) gave the following worst latencies.

====  =======  =====  ===============  ======  ====
Seed  Demands  Worst  Port/slot/input  A       Run
====  =======  =====  ===============  ======  ====
1     9,560    14     3/0/1            10,406  pass
2     9,529    12     51/16/5          1,490   pass
3     9,582    12     36/105/0         1,197   pass
4     9,556    12     20/109/4         6,661   pass
5     9,596    16     11/87/1          662     FAIL
6     9,620    25     26/3/2           10,179  FAIL
7     9,560    17     20/11/3          2,376   FAIL
8     9,715    11     19/116/7         1,735   pass
9     9,401    13     37/101/0         8,445   pass
10    9,614    12     52/42/2          3,853   pass
11    9,709    17     46/47/3          7,308   FAIL
12    9,856    13     4/117/0          8,620   pass
13    9,393    14     29/101/7         5,913   pass
14    9,797    13     20/36/2          4,310   pass
15    9,698    12     1/75/5           7,402   pass
16    9,596    12     46/4/5           7,091   pass
====  =======  =====  ===============  ======  ====

The waits behind other lanes and at the input were gone, and four seeds still
failed. Traces of their worst demands showed three causes:

* first grants of one bank served out of age order (seeds 5 and 11): in seed
  11 the demand to port 46 slot 47, accepted at 7,308, was dispatched after
  two first-grant demands of its lane accepted at 7,309 and 7,310, and its
  first grant then waited at the merge behind six first grants of other lanes,
  all accepted from 7,309 to 7,312, because both chose by round robin;
* a demand behind its own input's data-landed event to its port (seed 7):
  the event waited ten cycles for its round-robin turn among the data-landed
  events of other inputs, and the demand had to follow it;
* a lane with its four first-grant entries taken (seed 6): the demand only
  marked its slot ready, and the pick granted it after 25 cycles.

5. Second Change: First Grants Oldest First
===========================================

Commit 03af311 keeps the arrival of each queue entry, makes rule 1 take the
first-grant demand with the longest wait since arrival, lets an entry that
holds back a first-grant-class demand of its queue to the same port go by
rule 1 (a holding entry), and makes the merge send the first grant whose demand
arrived earliest. With the testbench of commit d5d3e54, whose path check
accepts a picked grant of a slot that leaves before the slot's waiting first
grant, ``make load-latency`` gave the following.

====  =======  =====  ===============  ======  ====
Seed  Demands  Worst  Port/slot/input  A       Run
====  =======  =====  ===============  ======  ====
1     9,667    10     40/11/7          1,274   pass
2     9,646    12     60/114/3         5,009   pass
3     9,721    14     19/97/4          5,298   pass
4     9,669    11     2/83/1           6,724   pass
5     9,574    13     11/87/1          662     pass
6     9,469    11     16/47/7          9,942   pass
7     9,754    10     8/113/5          663     pass
8     9,700    12     1/114/5          4,548   pass
9     9,558    11     24/106/3         3,997   pass
10    9,461    11     53/90/0          1,621   pass
11    9,619    12     19/46/3          6,447   pass
12    9,504    10     33/89/4          944     pass
13    9,575    12     60/48/6          3,994   pass
14    9,344    10     14/79/2          2,520   pass
15    9,823    11     20/113/3         6,304   pass
16    9,790    12     15/57/5          646     pass
====  =======  =====  ===============  ======  ====

Every seed passes, with 14 cycles at worst. The rates were 7,994 to 7,997
events and 5,987 to 6,001 grants per 1,000 cycles. The table comes from the
CI run of commit 3569b53, whose RTL is that of 03af311.

The bank grows to 40,840 cells. A lane can still run out of first-grant
entries: on the RTL one timing revision before 03af311 a first-grant-class
demand was taken by rule 4 without a free entry 11 times in the 16 seeds
(15 at 852dcaa), never a demand to an idle port.

6. Not Checked
==============

The 16 seeds are run on the RTL only. The netlists run the load
only in the sign-off's workload run (8,000 cycles, four start states each).
The traces were made for the worst demand of each failing run only.

7. Lane with Its First-Grant Entries Taken, 144 Seeds
=====================================================

7.1 Runs
--------

A demand to an idle port that reaches dispatch while the four first-grant
entries of its lane are taken was taken by rule 4 on the RTL of c03f659 and
granted by the pick. This comes up in only a few runs in a hundred, which 16
seeds can miss. ``make load-latency`` therefore now runs seeds 1 to 144,
each with a window of 10,000 cycles after 300 cycles of warm-up, eight at a
time on one build. ``LOAD_LATENCY_RTL`` and ``LOAD_LATENCY`` select another
RTL folder and build folder, and ``LOAD_LATENCY_BUILD_JOBS`` the build's
threads. The reader also prints the number of runs at each worst latency.

The target was run on the RTL of c03f659, kept in a git worktree outside the
repository, with a build folder of its own, and on ``rtl/`` at eb9a0b7 (the
lane change of 505abb9 and the egress change of eb9a0b7):

.. code-block:: text

   make load-latency LOAD_LATENCY=<build folder> LOAD_LATENCY_RTL=<worktree>/rtl LOAD_LATENCY_BUILD_JOBS=4
   make load-latency LOAD_LATENCY_BUILD_JOBS=4

On eb9a0b7 it took 4.7 minutes, 1.5 minutes of them for the build at four
threads and 3.2 minutes for the 144 runs. On c03f659 it took 3.0 minutes on
a build that was already there. Both ran beside layout jobs. Seeds 1 to 240
were also run once on each RTL with the same target.

7.2 Figures
-----------

The following table gives every run that failed on either RTL, seeds 1 to
240, with the worst latency in cycles and its demand (port/slot/input and
acceptance cycle A) on c03f659 and on eb9a0b7, and the path of the worst
demand of the failing RTL from a stage trace.

====  =======  ==============  =====  =======  ==============  =====  ====================
Seed  c03f659  Demand          A      eb9a0b7  Demand          A      Path
====  =======  ==============  =====  =======  ==============  =====  ====================
40    19       54/11/1         3,939  10       58/115/0        1,312  rule 4, pick
49    17       44/108/0        7,137  11       15/51/5         5,448  rule 4, pick
68    16       60/3/3          6,475  11       27/29/3         1,065  rule 4, pick
74    13       28/65/5         5,075  15       48/34/7         7,906  first grant, 8 ahead
78    15       55/1/7          6,349  13       63/60/6         2,094  first grant, 8 ahead
92    23       37/34/4         668    10       0/50/2          750    rule 4, pick
108   23       2/112/6         7,774  11       4/9/3           883    rule 4, pick
168   26       49/2/3          4,971  11       22/7/1          2,466  not traced
174   22       25/112/6        2,165  11       16/11/1         1,573  not traced
186   11       19/68/1         4,640  15       15/23/2         3,535  first grant, 8 ahead
198   18       34/100/6        9,302  10       49/93/0         2,608  not traced
200   22       15/119/6        4,534  12       34/87/6         1,135  not traced
211   19       16/11/6         9,304  11       16/11/6         9,304  not traced
====  =======  ==============  =====  =======  ==============  =====  ====================

On c03f659, 6 of the 144 runs fail, with 15 to 23 cycles, and 11 of the 240.
Five of the six in the first 144 were taken by rule 4, formed no first grant
and were granted by the pick, for example seed 92:

.. code-block:: text

   TRACE cycle 668 port 37 slot 34 accepted ev4
   TRACE cycle 670 port 37 slot 34 dispatched
   TRACE cycle 672 port 37 slot 34 execute ordinary
   TRACE cycle 690 port 37 slot 34 bank_grant picked
   TRACE cycle 691 port 37 slot 34 output gnt4

On eb9a0b7 none of these fails, and 1 of the 144 runs fails (2 of the 240),
each with 15 cycles. In both the demand formed its first grant, and the
bank's grant register held a grant in every cycle from A+6, where a lone
demand's grant would be, to the demand's own: seven first grants of the bank
and one picked grant that the merge's eight-cycle count let through. In
seed 74 the demand's lane also had its four entries taken when it reached
dispatch, and it waited two cycles, but without the wait its grant would
still have had the same eight ahead of it, as its trace shows. Seed 78 on
c03f659 is of the same kind, with one first-grant demand of its lane ahead
at dispatch and six first grants and one picked grant ahead at the merge.

.. code-block:: text

   TRACE cycle 7906 port 48 slot 34 accepted ev7
   TRACE cycle 7908 port 48 slot 34 ahead at dispatch: demand port 0 slot 97 (first-grant demand)
   TRACE cycle 7909 port 48 slot 34 dispatched
   TRACE cycle 7910 port 48 slot 34 dispatched
   TRACE cycle 7911 port 48 slot 34 dispatched
   TRACE cycle 7913 port 48 slot 34 execute first grant
   TRACE cycle 7915 port 48 slot 34 ahead at the merge: bank grant first port 6 slot 37
   TRACE cycle 7916 port 48 slot 34 ahead at the merge: bank grant first port 1 slot 101
   TRACE cycle 7917 port 48 slot 34 ahead at the merge: bank grant picked port 2 slot 96
   TRACE cycle 7918 port 48 slot 34 ahead at the merge: bank grant first port 5 slot 40
   TRACE cycle 7919 port 48 slot 34 ahead at the merge: bank grant first port 0 slot 97
   TRACE cycle 7920 port 48 slot 34 bank_grant first
   TRACE cycle 7921 port 48 slot 34 output gnt6

The specification, section Pipeline and Grant Latency, lists a demand with
more than seven first grants, holding entries, withheld cycles and picked
grants ahead of it as outside the bound. The reader judges every run
against 14 cycles, and a run may fail only as a known miss of
``tests/load_latency_misses.txt``, which names the seed, port, slot and
latency and must be the run's only error. Seed 74 is listed there with its
cause. The workload run now notes, for each demand over the bound, how many
grants its output carried in the cycles after the demand's lone latency and
how many of them were first grants of demands that the bench measured. Such
notes from the runs of bab5f80 on both RTLs are given in the following table
(port/slot/input, latency L, grants carried in the L - 7 cycles before, and
first grants of measured demands among them).

====  =======  ========  ==  ========  ========
Seed  RTL      Demand    L   Carried   Measured
====  =======  ========  ==  ========  ========
74    eb9a0b7  48/34/7   15  8 of 8    4
40    c03f659  54/11/1   19  12 of 12  2
49    c03f659  44/108/0  17  10 of 10  0
68    c03f659  60/3/3    16  9 of 9    3
78    c03f659  55/1/7    15  8 of 8    4
92    c03f659  37/34/4   23  16 of 16  3
108   c03f659  2/112/6   23  16 of 16  4
====  =======  ========  ==  ========  ========

Every output was busy in every cycle, so a busy output alone does not set
the cases apart: on c03f659 the pick's grants of other slots filled it. The
bench cannot tell a first grant from a picked grant at the output, and a
first grant of a demand that it does not measure (a peer to the same port,
for example) counts as not measured, so the list of known misses, with a
trace of each, stands in for a rule. ``make load-latency`` on bab5f80
(uniform load from 144 seeds, eight at a time) gives:

.. code-block:: text

   Worst latency of the runs: 10 cycles in 28 runs, 11 cycles in 65 runs, 12 cycles in 33 runs,
   13 cycles in 14 runs, 14 cycles in 3 runs, 15 cycles in 1 run
   MISS: seed 74: port 48 slot 34 after 15 cycles, listed in tests/load_latency_misses.txt
   PASS: 144 runs, every latency within 14 cycles but 1 listed

and on the RTL of c03f659 it fails with the six runs of the table above and
with seed 74, whose listed miss does not occur there.

The rates were 7,992 to 7,997 events and 5,986 to 6,005 grants per 1,000
cycles on eb9a0b7, and 7,993 to 7,997 and 5,986 to 6,005 on c03f659.

7.3 Not Checked
---------------

Seeds 168 to 211 of c03f659 were not traced. Seed 186 of eb9a0b7 (15
cycles, outside the 144 seeds of the target) was traced as another case of
eight grants ahead but is not in the list, since the target does not run it.
A change of the RTL that moves the listed demand makes the target fail until
the list is checked again. The load was run on the RTL only, not on the
netlists.

8. Wait Allowance and Count Restart
===================================

Commit c87dbcd limits the waits of a lane head for a first-grant entry by a
wait allowance and starts the withholding count again on an operation of
rule 1 while nothing else waits (specification, section "Lane Pipeline").
``make load-latency LOAD_LATENCY_JOBS=7`` on that RTL gave the same result
as on eb9a0b7, run for run:

.. code-block:: text

   Worst latency of the runs: 10 cycles in 28 runs, 11 cycles in 65 runs, 12 cycles in 33 runs,
   13 cycles in 14 runs, 14 cycles in 3 runs, 15 cycles in 1 run
   MISS: seed 74: port 48 slot 34 after 15 cycles, listed in tests/load_latency_misses.txt
   PASS: 144 runs, every latency within 14 cycles but 1 listed

The rates were 7,992 to 7,997 events and 5,986 to 6,005 grants per 1,000
cycles. The change therefore moved no worst latency of any run, and the
listed miss of seed 74 stays as traced in section 7. Whether a lane spent
its allowance or restarted its count under the load was not traced. The
load was run on the RTL only.
