.. ===========================================================================
.. release_1_3.rst  Release 1.3 built from a clean checkout
.. ===========================================================================

=======================================
Release 1.3 from a Clean Checkout
=======================================

1. Run
======

Release 1.3 was built and signed off from a fresh clone of commit eaf0b74,
with an empty ``build/`` and an empty ``HOME``, by:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

The commit holds the RTL of release 1.3 (the scrubber's claim held until a
scrub is taken, and a demand's first-grant class fixed as it reaches its
bank's pins, with the priority withheld after eight), its testbench with
the incast cases, the repair stage that inserts the port buffers before a
single repair pass, and the figures recorded by ``make signoff
SIGNOFF_FLAGS=--record`` on the work build at commit 44c15e4, whose build
inputs are the same. The run started at 13:28:55 and ended at 15:37:07
UTC, 128 minutes in all, with ``EXIT 0``. CI runs on two other fresh clones
ran beside it for 25 and 36 minutes (the first was killed for memory, the
second passed), which made it slower than release 1.2's 104 minutes.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cgs_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS cgs_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The release bars compared every recorded figure with ``runs/signoff.csv``
(46 at the bank and 47 at the top, with the two counts of listed and
measured figures 48 and 49 items) and found each equal to its record, and
``signoff/pending`` is empty. Both levels passed their goals, the top's 14
including ``bench_max_idle_port_latency_incast`` (14 cycles),
``bench_max_idle_port_latency_burst`` (14) and
``bench_max_idle_port_latency_under_load`` (12), each at most 14. The bank's
mutants were all caught, 30 of 30 and 20 of 20 of the control draw; the
top's caught 30 of 30 (one more proved equivalent) and 19 of 20. The top's
survivor is mutant 105 of the control draw, which lets the first-grant
pointer of one lane move in a cycle in which the lane takes nothing;
``make dispatch-proof``, part of ``make mutant-proofs`` and CI, proves that
it changes nothing after a reset, on this RTL as on release 1.2's.

3. Project Scripts
==================

Every project script of ``make signoff`` passed in the same run. Their
results are given in the following table.

==================================  ====================================================
Script                              Result
==================================  ====================================================
Bank floorplan check                Pass: 62.8% synthesized in the frozen 153.36 x
                                    95.04 um core, 65.8% placed with 416 spare cells
Scan shift, bank                    4 chains of 1,368 and 1,369 flops shift through.
                                    A cut chain fails, three chains leave flops out
Scan shift, top                     16 chains of 2,992 and 2,993 flops shift through
                                    both levels. A cut chain fails
Flat timing, func and shift         +30.6 ps setup and +28.2 ps hold at SS, +10.4 ps
                                    hold at FF, inside the banks; spine paths at least
                                    +89.1 ps at SS (grants out of bank 7); the copy
                                    with doubled parasitics fails
SLVT share                          17.8% of 342,752 cells, limit 28%
Equivalence, final netlists         Bank and top proved against the RTL
Flat hand-off netlist               Proved equal to the top and the bank, and a copy
                                    with two pins swapped differs
Four-state reset checks             Pass on the RTL and its faulty copy fails; pass on
                                    the routed netlists from power-up, and the top
                                    without the slave's idle-view branch fails
Mutant and delivery proofs          The first-grant pointer moving without take (top
                                    mutant 105) equals the RTL after reset; the egress
                                    without the reset of its delivery flag differs
Reference model tests               58 pass
Top port groups                     Section 4
Latency reader                      Every bank 7 cycles idle, swept and busy; 12 under
                                    load, 14 in the bursts and 14 in the incasts, RTL
                                    and netlist from four start states
==================================  ====================================================

4. Release 1.3 Against Release 1.2
==================================

The figures of both releases are given in the following table. Those of
release 1.2 come from ``runs/release_1_2.rst``. The incast figure did not
exist in release 1.2; the testbench of release 1.3 measured it on the RTL
just before the change (commit d1d0438, release 1.2's RTL with the scrubber
fix, ``runs/incast_latency.rst``).

==========================================  =========================  =========================
Figure                                      Release 1.2                Release 1.3
==========================================  =========================  =========================
Lone latency, every bank, idle/swept/busy   7 / 7 / 7                  7 / 7 / 7
``idle_port_latency_under_load``            10                         12
``idle_port_latency_burst``                 14                         14
``idle_port_latency_incast``                42 (RTL of d1d0438)        14
Events / grants per 1,000 cycles            8,000 / 6,003              8,000 / 6,002
Setup / hold, bank sign-off                 +44.8 / +9.5 ps            +37.9 / +10.3 ps
Setup / hold, top sign-off                  +27.4 / +28.1 ps           +24.4 / +25.2 ps
Flat setup / hold at FF                     +30.2 / +10.1 ps           +30.6 / +10.4 ps
Spine paths, flat at SS                     +55.6 ps                   +89.1 ps
Bank cells, synthesized / placed            32,611 / 39,047            32,602 / 40,619
Top cells, synthesized / placed             12,628 / 25,141            12,569 / 26,295
Bank utilization, synthesized               62.8%                      62.8%
SLVT share                                  19.1% of 337,517 cells     17.8% of 342,752 cells
Static IR drop, bank / top VDD / top VSS    0.40% / 1.33% / 1.55%      0.40% / 1.33% / 1.55%
Power on the workload, bank / all           134.4 / 1,085.3 mW         134.5 / 1,085.8 mW
Mutants caught, bank / top                  30, 20 / 29, 19            30, 20 / 30, 19
Coverage, top lines / branches              100% / 98.9%               100% / 98.9%
==========================================  =========================  =========================

The final cell counts of release 1.2 were counted from its final netlists
and those of release 1.3 are the sign-off command's placed cells, which
count the same instances. The latency under load rose by two cycles because
more demands under load are of the first-grant class and meet one another
at the merge: the worst demand, to bank 4, waited one cycle at dispatch and
four at the merge behind first grants of four other ports. The bank's setup
margin fell by 6.9 ps; its worst paths still run from the source pick to
the register files' read address, and the new path from the event pins to
the class bit has +34.4 ps in the layout's own timing.

The worst path of each top port group, from ``make top-ports`` on the
sign-off data of each release, is given in the following table.

=========  ======  ====  ==================  ==================
Group      Corner  Side  Release 1.2         Release 1.3
=========  ======  ====  ==================  ==================
ev* in     SS      max   +36.7 ps            +24.4 ps
ev* out    SS      max   +207.4 ps           +206.5 ps
gnt* in    SS      max   +74.0 ps            +42.6 ps
gnt* out   SS      max   +131.7 ps           +115.3 ps
ahb_* in   SS      max   +27.4 ps            +34.0 ps
ahb_* out  SS      max   +147.1 ps           +121.8 ps
ev* in     FF      min   +32.4 ps            +25.2 ps
ev* out    FF      min   +60.0 ps            +59.8 ps
gnt* in    FF      min   +30.3 ps            +39.0 ps
gnt* out   FF      min   +55.0 ps            +57.1 ps
ahb_* in   FF      min   +34.5 ps            +30.5 ps
ahb_* out  FF      min   +68.8 ps            +79.3 ps
=========  ======  ====  ==================  ==================

The top's setup margin had fallen to +13.7 ps after the scrubber fix, from a
second repair pass after routing that padded endpoints which already met
the hold margin (``runs/top_margin.rst``). With one pass it is +24.4 ps. The
``ev*`` inputs lose 12.3 ps against release 1.2 and remain the worst group;
routing leaves less hold at the input ports, so the repair after routing
pads more of them, and that part of the loss was not recovered.

5. What Was Not Run
===================

* The scrub and pick bounds of 16 cycles are checked on the RTL only, by
  ``make lane-bounds``, which came after this commit (3d3437f); the release
  run's bench checks them only as far as the output shows picks.
* The ``starve`` run's incast-stream checks were seen to fail with lowered
  bounds, not on a changed design.
* Incasts and bursts that meet another first grant of their bank are
  outside the bound and were not run.
* The design was built and verified at four lanes only.
