.. ===========================================================================
.. wait_allowance_signoff.rst  Sign-off of the wait allowance, fd3615f
.. ===========================================================================

============================================
Sign-off of the Wait Allowance, fd3615f
============================================

1. Run
======

The wait allowance of a lane and the restart of its withholding count
(commit c87dbcd, design review Q7 and Q8), the testbench checks of both
(3938c9a) and the scan check's reading of clock inverters (6310ef7) were
built and signed off on a fresh clone with an empty ``build/``, at
``THREADS=4``. ``make signoff SIGNOFF_FLAGS=--record`` ran at commit
fd3615f from 19:53 to 21:02 UTC through the layout of both levels, the
layout checks, the four-state checks of the RTL and of the routed netlists,
the model's tests, the whole sign-off of the bank and then of the top, the
worst path of each top port group and the latency reader. The verdicts were
these:

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. The netlist latency
reader gave, for each bank of both runs:

.. code-block:: text

   bank         rtl idle      rtl swept       rtl busy      rtl worst   netlist idle  netlist swept   netlist busy  netlist worst
   0                   7              7              7             14              7              7              7             14
   ...
   7                   7              7              7             14              7              7              7             14
   under load        10        10   (4 netlist starts)
   burst             14        14   (4 netlist starts)
   incast            14        14   (4 netlist starts)
   PASS: every latency within 14 cycles

The worst of each bank is now 14 cycles, the eighth first grant of the
incast that follows a waiting lane head, which the ``latency`` run adds at
every bank; it was 10 in the run of a5da048, the lane with its four
first-grant entries taken, which still gives 10. A lone demand takes 7.

2. Figures
==========

The following table compares the figures of this run with those of the
sign-off run of 0f6083f and a5da048 (``runs/first_grant_wait_signoff.rst``).

=====================================  ===================  ===================
Figure                                 0f6083f / a5da048    This run
=====================================  ===================  ===================
Bank setup at SS / hold at FF          +21.3 / +8.4 ps      +17.6 / +9.8 ps
Top setup at SS / hold at FF           +28.2 / +26.8 ps     +27.1 / +27.5 ps
Cells synthesized, bank / top          40,798 / 12,287      40,897 / 12,290
Cells of the final netlists, bank/top  not recorded         48,006 / 25,300
Bank utilization, synthesized          70.1%                70.3%
Bank IR drop, VDD / VSS                0.46% / 0.54%        0.39% / 0.50%
Top IR drop, VDD / VSS                 1.35% / 1.57%        1.35% / 1.57%
Power, bank / block                    136.3 / 1,100.3 mW   136.4 / 1,101.3 mW
Mutants, bank                          30 and 20            30 and 18
Mutants, top                           28 and 19            29 and 19
Coverage, lines and branches, bank     100% / 99.5%         100% / 99.5%
Coverage, lines and branches, top      100% / 99.1%         100% / 99.1%
Latency under load, RTL / netlist      10 / 10              10 / 10
Burst and incast, RTL / netlist        14 / 14              14 / 14
Worst per bank, RTL / netlist          10 / 10              14 / 14
Events / grants per 1,000 cycles       7,994 / 5,996        7,994 / 5,996
Paced output, events per 1,000 cycles  not run              843
Flat setup / hold at FF, func          +20.7 / +8.6 ps      +32.2 / +10.1 ps
Worst spine path, flat at SS           +40.5 ps             +43.5 ps
SLVT share                             21.2%                19.4%
=====================================  ===================  ===================

The counts of the final netlists are those of ``make slvt``, spare cells
included, which the earlier record did not give in this form. The bank's worst setup path is an event input into the
first-grant class flag of input 2's queue (``ev_data[68]``), as before, and
its worst hold path a scan shift inside input 2's queue. The top's event,
grant and bus port groups pass at SS and FF with at least +27.1 ps
(``make top-ports``, ``ev4_data[75]`` at SS).

3. Mutants
==========

The bank's draw caught 30 of 30 and its control draw 18 of 20. The two
survivors of the control draw are these:

.. code-block:: text

   survivor 97 (control): rtl/cgs_event_dispatch.sv:133: g_lane[1].u_lane.u_dispatch.eligible_any[5]
       inverted in 'eligible_any[2*n] && eligible_any[2*n+1]', in the logic of ...u_dispatch.eligible_two
   survivor 102 (control): rtl/cgs_lane.sv:319: bit 2 of 'wait_allowance + 6'd1' stuck at 1,
       in the logic of g_lane[2].u_lane.wait_allowance

The first misjudges whether a second eligible entry addresses lane 1, which
the withholding count now reads also to restart; the second lets the wait
allowance grow back faster than one a cycle. The paced-output check's bound
(356 of 512 events) is loose enough to pass it. The top's draw caught 29 of
30 and 19 of 20; its survivors are the scrubber's reset constant (15) and
the first-grant pointer moving without a take (109), as in the run of
a5da048, the second proved harmless by ``make dispatch-proof``.

Commit dc7c485 then added two testbench cases for the bank's survivors
(``runs/queue_checks.rst``, section 12). The bank's mutant check alone, run
in the same clone at 6d14117 on the same layout, drew the same mutants:

.. code-block:: text

   signoff run -j 10 signoff/cgs_bank.toml --only mutants --out build/mut_bank2
   PASS  mutants      2 of 2 items passed, 207 s
   all : 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   97,control,caught,"test=latency,seed=2",...
   102,control,caught,"test=backpressure,seed=5",...

``make signoff SIGNOFF_FLAGS=--record`` then ran again in the same clone at
c40d114, from 22:02 to 23:18 UTC, with that testbench. The layout's inputs
were unchanged, so the flow rebuilt no stage, and the layout checks and both
whole sign-offs ran on the same layout:

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The bank's draws caught 30 of 30 and 20 of 20, the top's 29 of 30 and 19 of
20 (survivors 15 and 109 as above). Every other figure equals that of the
first run; the run added ``bench_allowance_probe_latency_min`` (16 cycles)
to ``runs/signoff.csv``. The latency reader gave the same table.

4. Not Checked
==============

Neither run was made with ``--release``. The load from 144 seeds ran on the
RTL in ``make load-latency`` (``runs/load_latency.rst``, section 8), not in
this run. The case of the design review's Q13, a demand that meets a spent
allowance, is listed outside the bound and was not run.
