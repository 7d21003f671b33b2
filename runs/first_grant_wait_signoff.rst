.. ===========================================================================
.. first_grant_wait_signoff.rst  Sign-off of the first-grant entry wait
.. ===========================================================================

=================================================
Sign-off of the First-Grant Entry Wait, a5da048
=================================================

1. Run
======

The wait of a lane head for a free first-grant entry (commit 505abb9), the
top's picked-grant count (eb9a0b7) and the testbench checks of both and of
the top's mutant survivors were built and signed off on a fresh clone with
an empty ``build/``, at ``THREADS=4``. ``make signoff
SIGNOFF_FLAGS=--record`` ran at commit 0f6083f from 16:39 UTC through the
layout of both levels, the layout checks, the four-state checks of the RTL
and of the routed netlists, the model's tests and the bank's whole sign-off,
which passed. The top's run then failed its mutants item only because
``signoff/pending`` still listed it while nothing failed under it. That run
was stopped during its DRC, the row was removed (a5da048, which changes no
other file), and the rest of the target ran by hand in the same clone as
the target runs it, from 17:33 to 18:05 UTC:

.. code-block:: text

   make signoff-top THREADS=4 SIGNOFF_FLAGS=--record
   make top-ports THREADS=4
   python3 scripts/netlist_latency.py build/signoff/cgs_bank
   python3 scripts/netlist_latency.py build/signoff/cgs_top

The verdicts were these:

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cgs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``. The netlist latency
reader gave, for each bank of both runs:

.. code-block:: text

   bank         rtl idle      rtl swept       rtl busy      rtl worst   netlist idle  netlist swept   netlist busy  netlist worst
   0                   7              7              7             10              7              7              7             10
   ...
   7                   7              7              7             10              7              7              7             10
   under load        10        10   (4 netlist starts)
   burst             14        14   (4 netlist starts)
   incast            14        14   (4 netlist starts)
   PASS: every latency within 14 cycles

The worst of each bank, 10 cycles, is the case of a lane whose four
first-grant entries are taken, which the ``latency`` run now adds; a lone
demand still takes 7.

2. Figures
==========

The following table compares the figures of this run with those of the
sign-off run of d5d3e54 (``runs/uniform_load_signoff.rst``).

=====================================  ===================  ===================
Figure                                 d5d3e54              This run
=====================================  ===================  ===================
Bank setup at SS / hold at FF          +13.8 / +9.8 ps      +21.3 / +8.4 ps
Top setup at SS / hold at FF           +12.5 / +27.9 ps     +28.2 / +26.8 ps
Bank cells, synthesized / placed       40,840 / 49,752      40,798 / 50,200
Top cells, synthesized / placed        12,528 / 25,048      12,287 / 24,419
Bank IR drop                           0.46%                0.54%
Top IR drop, VDD / VSS                 1.35% / 1.57%        1.35% / 1.57%
Power, bank / block                    136.3 / 1,100.7 mW   136.3 / 1,100.3 mW
Mutants, bank                          26 and 20            30 and 20
Mutants, top                           23 and 19            28 and 19
Coverage, lines and branches, top      100% / 99.1%         100% / 99.1%
Latency under load, RTL / netlist      10 / 10              10 / 10
Burst and incast, RTL / netlist        14 / 14              14 / 14
Worst per bank, RTL / netlist          7 / 7                10 / 10
Events / grants per 1,000 cycles       7,994 / 5,996        7,994 / 5,996
=====================================  ===================  ===================

The bank's worst setup path runs from an event pin into an input's class
bit (``ev_data[37]`` into ``g_input[1].u_queue.pin_first``), as before, and
the five worst paths of the report all start at event pins. The wait takes
no operation in its cycle, so it only gates the pops, the M stage's valid
bit and the withholding count, and leaves the choice of the SRAM address as
it was. The top's worst path runs from
an event pin into its input register (``ev1_data[58]``). The worst port
paths of ``make top-ports`` were these:

.. code-block:: text

   ev* in     SS     max       28.2  ev1_data[58] -> g_ingress[1].u_ingress.held[36]$_DFFE_PP_/D
   gnt* in    SS     max       53.1  gnt5_ready -> g_egress[5].u_egress.u_skid.out_data[13]$_DFFE_PP_/D
   ahb_* in   SS     max       35.9  ahb_hwdata[3] -> u_ahb_slave.prescale[3]$_SDFFE_PP1P_/D
   ev* in     FF     min       29.4  ev6_data[28] -> g_ingress[6].u_ingress.held[25]$_DFFE_PP_/D
   ahb_* in   FF     min       26.8  ahb_hsize[0] -> u_ahb_slave.address_size[0]$_DFFE_PP_/D

The layout checks of the same run gave flat timing of both levels with
every bank's SPEF at +20.7 ps setup and +8.6 ps hold at FF, spine paths at
+40.5 ps at worst (grants out of bank 2), and 16 scan chains of 3,302 or
3,303 flops shifted through.

3. Mutants
==========

The bank's draw caught every mutant. The top's draw caught 28 of 30 and 19
of 20 and left these survivors:

.. code-block:: text

   survivor 6 (all): rtl/cgs_lane.sv:297: u_bank7.g_lane[2].u_lane.u_dispatch.event_first stuck at 0
                     in 'take_event && !first_free && first_credit_held && !withhold && event_first'
   survivor 15 (all): rtl/cgs_scrubber.sv:30: bit 3 of a constant inverted in 'if (reset) begin',
                      in the logic of u_bank4.g_lane[2].u_lane.u_scrubber.wait_count
   survivor 109 (control): rtl/cgs_event_dispatch.sv:319: u_bank4.g_lane[3].u_lane.u_dispatch.take
                           stuck at 1 as the condition of 'if (first_request) begin'

Survivor 6 removes the wait in one lane of one bank, and the ``latency``
run's case then ran in one lane of each bank only. Commit ab7a84b, after
the sign-off run, runs the case in every lane of every bank with either
port measured, and fails on this mutant (15 to 19 cycles in lane 2 of bank
7) and on a copy of the RTL without the wait in any lane
(``runs/queue_checks.rst``, section 8.6). Survivor 15 changes the reset
value of a count that the claim's reset makes unread. Survivor 109 is the
change that ``make dispatch-proof`` proves to make no difference after a
reset.

4. Not Checked
==============

The sign-off's bench, gatesim and mutants ran with the testbench of commit
a5da048, so the every-lane case of ab7a84b ran in CI's bench, coverage and
mutant checks, not in the gate-level runs. No ``--release`` run was made.
The uniform load from 144 seeds ran on the RTL only.
