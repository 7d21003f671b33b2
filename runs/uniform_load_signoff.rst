.. ===========================================================================
.. uniform_load_signoff.rst  Sign-off of the uniform-load latency change
.. ===========================================================================

=======================================================
Sign-off of the Uniform-Load Latency Change, d5d3e54
=======================================================

1. Run
======

The change of the bank's event queues, the event input, the lane's first
rule and the merge (commits 852dcaa and 03af311) was built and signed off on
a fresh clone with an empty ``build/``, at ``THREADS=4``. ``make signoff
SIGNOFF_FLAGS=--record`` ran at commit 03af311 through the layout of both
levels, the layout checks, the four-state checks of the RTL and of the
routed netlists and the model's tests, all of which passed. It was then
stopped before the bank's sign-off, the testbench commit d5d3e54 (which
changes no input of the layout) was pulled into the clone, and the rest of
the target ran by hand as it does, from 11:43 to 13:25 UTC:

.. code-block:: text

   make signoff-bank THREADS=4 SIGNOFF_FLAGS=--record
   make signoff-top THREADS=4 SIGNOFF_FLAGS=--record
   make top-ports THREADS=4
   python3 scripts/netlist_latency.py build/signoff/cgs_bank
   python3 scripts/netlist_latency.py build/signoff/cgs_top

The verdicts were these:

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 3487 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL cgs_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv`` (46 and 47). The top
failed on its mutant draw alone. That item is listed in ``signoff/pending``
since commit 852d14e, so the top's verdict is ``SIGNOFF OPEN`` until its
survivors get better tests.

2. Figures
==========

The following table compares the figures of this run with those of release
1.3 (``runs/release_1_3.rst``).

=====================================  ===================  ===================
Figure                                 Release 1.3          This run
=====================================  ===================  ===================
Bank setup at SS / hold at FF          +37.9 / +10.3 ps     +13.8 / +9.8 ps
Top setup at SS / hold at FF           +24.4 / +25.2 ps     +12.5 / +27.9 ps
Bank cells, synthesized / placed       32,602 / 40,619      40,840 / 49,752
Top cells, synthesized / placed        12,569 / 26,295      12,528 / 25,048
Bank IR drop                           0.40%                0.46%
Top IR drop, VDD / VSS                 1.33% / 1.55%        1.35% / 1.57%
Power, bank / block                    134.5 / 1,085.8 mW   136.3 / 1,100.7 mW
Mutants, bank                          30 and 20            26 and 20
Mutants, top                           30 and 19            23 and 19
Coverage, lines and branches, top      100% / 98.9%         100% / 99.1%
Latency under load, RTL / netlist      12 / 12              10 / 10
Burst and incast, RTL / netlist        14 / 14              14 / 14
Events / grants per 1,000 cycles       8,000 / 6,002        7,994 / 5,996
=====================================  ===================  ===================

The latency and rate figures come from a different workload run: release
1.3 ran 1,500 cycles with every return offered when due, this run the
uniform load of the specification over 8,000 cycles. The worst port paths
of ``make top-ports`` were these:

.. code-block:: text

   ev* in     SS     max       18.5  ev6_data[5] -> g_ingress[6].u_ingress.ev_ready$_SDFF_PP0_/D
   gnt* in    SS     max       47.7  gnt1_ready -> g_egress[1].u_egress.u_skid.out_data[60]$_DFFE_PP_/D
   ahb_* in   SS     max       12.5  ahb_hwdata[15] -> u_ahb_slave.pool_capacity[15]$_SDFFE_PP0P_/D
   ev* in     FF     min       34.2  ev7_data[12] -> g_ingress[7].u_ingress.held[9]$_DFFE_PP_/D
   ahb_* in   FF     min       41.5  ahb_hwdata[13] -> u_ahb_slave.prescale[13]$_SDFFE_PP0P_/D

The bank lost 24 ps of setup margin to the wider queue and dispatch logic
(its worst paths run from the event pins into the queue entries' same-port
bits and class bit) and fills 70.1% of its frozen core. The top's worst
path is now an AHB-Lite write into a register, whose logic did not change;
its margin moved with the new placement.

3. Mutants
==========

The bank's draw left four survivors: a holding bit of one entry, bit 4 of the
merge's age, one bit of the rule-4 selection and bit 13 of an entry's units.
Commit 3569b53 adds a check for each, seen to fail on its mutant, in the
order and backpressure runs. The top's draw mutates single bank instances,
and it left seven survivors in the draw over all modules:

.. code-block:: text

   survivor 0:   rtl/cgs_event_queue.sv:65: u_bank2.g_input[1].u_queue.fresh[2] stuck at 0
   survivor 1:   rtl/cgs_event_dispatch.sv:165: u_bank6 ... candidate_oldest[1] stuck at 1
   survivor 7:   rtl/cgs_lane.sv:174: u_bank7.g_lane[2].u_lane.memory_valid stuck at 1 in memory_first
   survivor 11:  rtl/cgs_grant_merge.sv:74: u_bank0 age compare stuck at 0 in first_oldest
   survivor 15:  rtl/cgs_scrubber.sv:30: u_bank4 ... wait_count reset constant bit 3 inverted
   survivor 28:  rtl/cgs_event_queue.sv:171: u_bank3.g_input[1].u_queue.g_entry[3].hold_stored stuck at 0
   survivor 29:  rtl/cgs_event_queue.sv:157: u_bank1.g_input[7].u_queue.g_entry[0].hold_match stuck at 0

The CI run of commit 3569b53 drew the same seven: its checks of holding
entries, the merge's order and wide units run at one bank, and a mutant of
another bank's instance escapes them. Checks at every bank and queue entry
are not written yet.

4. Not Checked
==============

The sign-off's bench, gatesim and mutants ran with the testbench of commit
d5d3e54. The checks of commit 3569b53 ran in CI's bench, coverage and mutant
checks, not in the gate-level runs. No ``--release`` run was made.
