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
