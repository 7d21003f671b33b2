.. ===========================================================================
.. latency_first_grant.rst  First-grant latency before and after release 1.2
.. ===========================================================================

====================================================
First-Grant Latency, Release 1.1 against Release 1.2
====================================================

1. Runs
=======

The latency goals of the top, ``idle_port_latency_under_load`` and
``idle_port_latency_burst``, were first measured on the RTL of release 1.1
(commit bd3ebdb with the two patches of its ECO applied, in a separate work
tree) with the testbench of release 1.2 copied over its own, and then on the
RTL of release 1.2 (commit 55fab53, with the testbench of commit 53a7532).
The RTL of release 1.1 was not changed for the run. Only the runs
``workload``, ``burst``, ``latency``, ``scrub`` and ``starve`` were made on
it, each with the simulator built by hand with the same options as
``tests/run_bench.sh``. The stage of each worst demand was read with the
trace of ``tb/cgs_tb_trace.sv``, which is compiled only with ``CGS_TRACE``:

.. code-block:: text

   tests/run_bench.sh --trace PORT SLOT TEST
   build/tb_trace/obj/cgs_tb +test=TEST +seed=SEED +period_ns=0.952 +trace_port=PORT +trace_slot=SLOT

The burst cases ran then as their own test, ``+test=burst +seed=13``; they
now run inside the ``latency`` run (commit 3ff57a5), since the sign-off
command allows twelve runs.

2. Figures
==========

The following table gives the figures of both designs. The bound of both
goals is 14 cycles.

================================================  ======================  ================
Figure                                            Release 1.1 RTL         Release 1.2 RTL
================================================  ======================  ================
``idle_port_latency_under_load``                  19 (fails)              10
``idle_port_latency_burst``                       17 (fails)              14
Lone latency, banks 0 to 7                        8, 7, 7, 7, 9, 9, 9, 9  7 at every bank
``events_per_kcycle``, ``grants_per_kcycle``      7,999, 6,004            8,000, 6,003
``starve``: demand behind a grant-lost event      14                      22 (bound 87)
``starve``: picked grants of port 43, 240 cycles  24                      33 (at least 18)
``starve``: grants to the streamed port 42        21                      149
================================================  ======================  ================

The burst run checks every demand against the specification's latency
table. The following table gives the demands measured in each pattern, those
off the table and the worst latency.

==============  =======  ============================  ============================
Pattern         Demands  Off the table, worst, 1.1     Off the table, worst, 1.2
==============  =======  ============================  ============================
(a)             64       60, 16                        0, 7
(a) swept       256      240, 16                       0, 7
(b)             64       8, 16                         0, 14
(b) swept       2,048    256, 16                       0, 14
(c)             64       59, 17                        0, 7
==============  =======  ============================  ============================

Under the uniform load, eight seeds of the workload run on the release 1.2
RTL gave 10, 10, 11, 10, 11, 11, 10 and 10 cycles (seeds 1, 21, 31, 41, 51,
61, 71 and 81, built outside the run list). Two earlier versions of the
change gave, for seed 1, 15 cycles (two first-grant entries) and 20 cycles
(at most one first grant of a port in flight, so that a second demand to the
port went to the pick); the four entries of the released design gave 10.

3. Where the Cycles Went
========================

The following tables give the cycle of each stage of the worst demand of
each case, counted from the acceptance cycle A. "Bank pin" is the cycle in
which the event is valid at the bank's pins, "Output" the cycle in which the
first grant is valid at ``gnt<b>``.

Release 1.1:

============================  ========  ==========  ========  ==========  ======  =======
Case                          Bank pin  Dispatched  Execute   Bank grant  Output  Latency
============================  ========  ==========  ========  ==========  ======  =======
(a), port 32 slot 0           A+2       A+10        A+12      A+14        A+16    16
(a) swept, port 32 slot 2     A+2       A+10        A+12      A+14        A+16    16
(b), port 39 slot 12          A+2       A+4         A+6       A+14        A+16    16
(b) swept, port 39 slot 13    A+2       A+4         A+6       A+14        A+16    16
(c), port 36 slot 10          A+2       A+11        A+13      A+15        A+17    17
Workload, port 16 slot 43     A+1       A+2         A+4       A+18        A+19    19
============================  ========  ==========  ========  ==========  ======  =======

Bank 4 sits in row 2, so the spine registers of the event and the grant path
add one cycle each. In (a) the lane's one round robin took the seven other
heads before the demand, and in (c) a forced pick or scrub took one more
cycle. In (b) the last first grant waited six cycles at the merge behind the
other seven. Under load the demand was taken as an ordinary event, since its
lane's two first-grant entries were taken, and was granted by the pick
fourteen cycles after its execute stage.

Release 1.2:

=======================================  ========  ==========  ========  ==========  ======  =======
Case                                     Bank pin  Dispatched  Execute   Bank grant  Output  Latency
=======================================  ========  ==========  ========  ==========  ======  =======
(a), port 0 slot 0, cycle 458            A+1       A+2         A+4       A+6         A+7     7
(a) swept, port 0 slot 2, cycle 716      A+1       A+2         A+4       A+6         A+7     7
(b), port 7 slot 12, cycle 2364          A+1       A+3         A+5       A+13        A+14    14
(b) swept, port 7 slot 13, cycle 2398    A+1       A+3         A+5       A+13        A+14    14
(c), port 0 slot 10, cycle 1824          A+1       A+2         A+4       A+6         A+7     7
Workload, port 49 slot 85, cycle 1012    A+1       A+3         A+5       A+9         A+10    10
=======================================  ========  ==========  ========  ==========  ======  =======

Every row sees the event at its pins one cycle after acceptance and puts its
grant on the output one cycle after the bank grant. In (b) the demand is the
second of its lane and its first grant leaves the merge last of the eight.
Under load the worst demand waited one cycle at dispatch and two at the merge
behind other first grants of bank 6.

4. What the Runs Do Not Show
============================

* The ``starve`` bounds (87 cycles for the demand behind the grant-lost
  event, at least 18 picked grants) pass on both designs; only the stream's
  premise fails on release 1.1. A design that waits between about 22 and 87
  cycles there would pass.
* No run sends eight first grants in a row to a merge while a picked grant
  waits, so the eight-cycle exceptions of the merge and of the top are not
  exercised. Burst (b) with a backlog of picked grants and the open case F1
  of the design review (several demands of more than ``CREDIT_SIZE`` to one
  idle port) are not run; the reference model gives 7 to 14 cycles for the
  former.
* The bench measures a demand as one to an idle port only while the port
  has no requested units by its own count, which clears as the grant leaves
  the output, so demands that follow an earlier one of the same port closely
  are not measured.
* The four-state runs and the netlist runs were not part of these runs;
  they are in the sign-off runs of release 1.2 (runs/release_1_2.rst).
