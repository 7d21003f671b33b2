.. ===========================================================================
.. release_1_2.rst  Release 1.2 built from a clean checkout
.. ===========================================================================

=======================================
Release 1.2 from a Clean Checkout
=======================================

1. Run
======

Release 1.2 was built and signed off from a fresh clone of commit 691e9ea,
with an empty ``build/`` and an empty ``HOME``, by:

.. code-block:: text

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

The commit holds the RTL of release 1.2 (the first-grant class, the spines
without register stages, the reset change of release 1.1 and the slave's
known state in the RTL), its testbench, the layout settings with the top's
hold margin of 25 ps after routing, and the figures recorded by the runs of
section 5. The run started at 03:25:53 and ended at 05:10:11 UTC, 104 minutes
in all, with ``EXIT 0``. A CI run of commit 0027c57 (the same build inputs)
on a second fresh clone ran beside it for its first 18 minutes; nothing
else ran on the machine.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cgs_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS cgs_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The release bars compared every recorded figure with ``runs/signoff.csv``
(47 at the bank and 48 at the top) and found none moved, and
``signoff/pending`` is empty. Both levels passed their goals, the top's
including ``bench_max_idle_port_latency_under_load`` (10 cycles) and
``bench_max_idle_port_latency_burst`` (14 cycles), each at most 14. The
bank's mutants were all caught, 30 of 30 and 20 of 20 of the control draw;
the top's caught 29 of 30 and 19 of 20. Top mutant 14, the scrubber's wait
count reset to 8, equals the RTL by the proof of ``make mutant-proofs``.
Top mutant 105 lets the first-grant pointer of one lane move in a cycle in
which the lane takes nothing, which by reading happens only before the
banks are ready, when no event reaches a lane; no test can catch it if that
reading holds, and it was not proved.

3. Project Scripts
==================

Every project script of ``make signoff`` passed in the same run. Their
results are given in the following table.

==================================  ====================================================
Script                              Result
==================================  ====================================================
Bank floorplan check                Pass: 62.8% synthesized in the frozen 153.36 x
                                    95.04 um core, 65.7% placed with 416 spare cells
Top floorplan check                 Pass: die 375.84 x 449.28 um, 1,312 stream pins
                                    east of the keep-out, channels 10.18 to 10.37 um
Scan shift, bank                    4 chains of 1,358 and 1,359 flops shift through.
                                    A cut chain fails, three chains leave flops out
Scan shift, top                     16 chains of 2,972 and 2,973 flops shift through
                                    both levels. A cut chain fails
Flat timing, func and shift         +30.2 ps setup, +27.3 ps hold at SS and +10.1 ps
                                    at FF, both inside a bank; spine paths at least
                                    +55.6 ps at SS (events into bank 6); the copy with
                                    doubled parasitics fails
SLVT share                          19.1% of 337,517 cells, limit 28%
Equivalence, final netlists         Bank and top proved against the RTL
Flat hand-off netlist               Proved equal to the top and the bank, and a copy
                                    with two pins swapped differs
Four-state reset checks             Pass on the RTL and its faulty copy fails; pass on
                                    the routed netlists from power-up, and the top
                                    without the slave's idle-view branch fails
Mutant and delivery proofs          The scrubber's wait count reset to 8 equals the
                                    RTL; the egress without the reset of its delivery
                                    flag differs at the bank's pin register
Reference model tests               51 pass
Top port groups                     Section 4
Latency reader                      Every bank 7 cycles idle, swept and busy; 10 under
                                    load and 14 in the bursts, RTL and netlist
==================================  ====================================================

4. Release 1.2 Against Release 1.1
==================================

The figures of both releases are given in the following table. Those of
release 1.1 come from ``runs/release_1_1.rst`` and the README of commit
bd3ebdb, apart from the latency under load and in the bursts, which the
testbench of release 1.2 measured on the RTL of release 1.1
(``runs/latency_first_grant.rst``).

==========================================  =========================  =========================
Figure                                      Release 1.1                Release 1.2
==========================================  =========================  =========================
Lone latency, banks 0-3 / 4-7               7 (8 busy at bank 0) / 9   7 / 7
``idle_port_latency_under_load``            19                         10
``idle_port_latency_burst``                 17                         14
Events / grants per 1,000 cycles            7,999 / 6,004              8,000 / 6,003
Setup / hold, bank sign-off                 +53.1 / +10.2 ps           +44.8 / +9.5 ps
Setup / hold, top sign-off                  +31.2 / +22.1 ps           +27.4 ps / +28.1 ps
Flat setup / hold at FF                     +13.1 / +7.5 ps            +30.2 / +10.1 ps
Bank cells, synthesized / final             32,120 / 38,340            32,611 / 39,047
Top cells, synthesized / final              13,446 / 28,058            12,628 / 25,141
Bank utilization, synthesized               61.87%                     62.8%
SLVT share                                  15.9% of 334,778 cells     19.1% of 337,517 cells
Static IR drop, bank / top VDD / top VSS    0.40% / 1.32% / 1.55%      0.40% / 1.33% / 1.55%
Power on the workload, bank / all           133.9 / 1,081.7 mW         134.4 / 1,085.3 mW
Mutants caught, bank / top                  30, 20 / 28, 20            30, 20 / 29, 19
==========================================  =========================  =========================

The top's cell count fell because the spine registers of rows 2 and 3 (33
bits and eight valids for each input, 25 bits for each of four banks) left,
and rose again by the second grant queue and the hold padding of the repair
after routing. SLVT rose from 15.9% to 19.1% with the bank's first-grant
logic, within the 28% limit.

The worst path of each top port group, from ``make top-ports`` on the
sign-off data of each release, is given in the following table.

=========  ======  ====  ==================  ==================
Group      Corner  Side  Release 1.1         Release 1.2
=========  ======  ====  ==================  ==================
ev* in     SS      max   +38.8 ps            +36.7 ps
ev* out    SS      max   +195.5 ps           +207.4 ps
gnt* in    SS      max   +92.7 ps            +74.0 ps
gnt* out   SS      max   +249.8 ps           +131.7 ps
ahb_* in   SS      max   +31.2 ps            +27.4 ps
ahb_* out  SS      max   +78.3 ps            +147.1 ps
ev* in     FF      min   +25.5 ps            +32.4 ps
ev* out    FF      min   +63.8 ps            +60.0 ps
gnt* in    FF      min   +25.8 ps            +30.3 ps
gnt* out   FF      min   +52.7 ps            +55.0 ps
ahb_* in   FF      min   +22.1 ps            +34.5 ps
ahb_* out  FF      min   +68.3 ps            +68.8 ps
=========  ======  ====  ==================  ==================

``gnt* out`` lost most, from +249.8 to +131.7 ps; its worst path leaves the
output register of egress 7 for ``gnt7_data[9]``. ``gnt* in`` fell from
+92.7 to +74.0 ps. ``ahb_* out`` is back near release 1.0's +146.5 ps, and
every hold figure at FF is at least +30.3 ps after the 25 ps hold margin of
the repair (section 5). The causes of the first two changes were not
traced.

5. Runs Before the Release
==========================

The whole sign-off of both levels was first run with ``--record`` on the
layouts of commit 8b6eb3f, in a work tree of its own so that the testbench
work going on beside it could not change its inputs. The bank passed 27
checks in 20 minutes and the top 28 checks in 59 minutes, with the lock check
not applicable there (no lock folder beside the work tree); 37 and 38
figures were recorded. The tests added afterwards for the surviving mutants
(commit afe5743) added eight figures a level, which ``--record --only
bench`` wrote at both levels; no earlier figure moved.

A CI run of that state (commit c7c0627) then failed in the top's flat
timing: ``ahb_hwdata[20]`` to its ``WEIGHTS`` register read -1.9 ps of hold
at FF flat, against +17.3 ps in the top's own view, since flat timing counts
input delays from the mean clock arrival over the banks' registers too.
The top's repair after routing now holds hold to 25 ps (commit 0027c57),
which added 260 cells and took the flat hold to +10.1 ps. The top's layout
figures were recorded again with the checks that give them (placement,
routing, power, slack, constrained, exceptions): setup +27.4 ps (+36.8 ps
before), hold +28.1 ps. ``.ci/run`` on a fresh clone of commit 0027c57 with
an empty ``HOME`` then passed, ``EXIT 0`` in 38.5 minutes, with this release
run beside it for its last 18 minutes and a partial sign-off for its first
20.

The four-state power-up check of the routed netlists was also run on the
netlists of release 1.1's ECO'd top and its bank, where it fails as it
should:

.. code-block:: text

   make netlist-xcheck NETLIST_XCHECK_TOP=.../cgs_top_eco/final/cgs_top.v \
       NETLIST_XCHECK_BANK=.../cgs_bank/final.v NETLIST_XCHECK_RUN=build/netlist_xcheck/release_1_1
   ERROR: edge 6: control output unknown: ev_ready 00000000 gnt_valid 00000000 hreadyout x hresp x
   ERROR: edge 6: AHB slave state unknown: xxx
   ERROR: edge 13: AHB slave state unknown: 00x
   ERROR: edge 343: ahb_hreadyout not high for 200 edges: x
   BENCH FAIL: 677 errors
