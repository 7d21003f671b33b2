.. ===========================================================================
.. scrubber_fix.rst  Forced scrub claim held until taken
.. ===========================================================================

=======================================
Forced Scrub Claim Held Until Taken
=======================================

1. Fault
========

The latency run gained cases with eight demands of ``CREDIT_SIZE`` to one
idle port while a forced scrub, a forced pick or both wait in the lane
(commit c53ca22). The specification gives 15, 15 and 16 cycles for the last
of the eight, since the lane withholds the priority of first-grant demands
after three of them and then takes the forced operation. On the RTL of
release 1.2 the forced-pick case gave 15 cycles, but both cases with a
forced scrub failed at every bank: the eight grants came at 7 to 14 cycles
and no scrub was taken among them.

.. code-block:: text

   forced scrub: the last of the eight first grants of port 0 accepted at
   cycle 11347 came after 14 cycles, not 15

The scrubber's wait count ran on past eight, and the claim was forced only
while the count equalled eight. A first-grant demand taken in that one cycle
left the claim unforced until the count wrapped, 16 cycles later. A lane
that takes such demands in every cycle could therefore miss the 11-cycle
bound of a claimed scrub (specification, "Lane Pipeline") in one claim
after another, and with it the sweep time that keeps the bank age from
wrapping before a visit ("Scrubber and Bank Age"). No earlier test had a
first-grant demand in the forced cycle. The reference model already kept a
forced scrub waiting until it was taken.

2. Fix
======

The count now stops at eight while the claim waits, so a forced claim stays
forced until a scrub is taken (commit a8d5403, two lines of
``rtl/cgs_scrubber.sv``). With it every run of the testbench passes, the
three cases give 15, 15 and 16 cycles at every bank, and every latency
figure is unchanged. Two recorded figures of the workload moved:
``grants_per_kcycle`` from 6,003 to 6,005 and ``stream_grants`` from 149
to 146, with ``cycles`` of the workload from 2,274 to 2,266.

The bank was built again from the new RTL through the whole flow in its
frozen outline, and the top on the new bank views. The first top build
failed the sign-off command's electrical check:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between:
   gnt7_ready

The repair after placement had folded the port's buffer into an AND3 gate,
and the repair stage after routing kept it so. The repair stage now gives
such a port a buffer of its own again (an SLVT BUFx2, held by dont_touch)
and repairs once more (commit d1d0438, ``flow/common/eco_repair.tcl``). In
the top it buffered ``gnt7_ready`` alone; ports tied to a constant are left
as they are. The bank's ports needed nothing.

3. Sign-off
===========

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` then ran on the work
build at commit d1d0438, from 07:59 to 09:35 UTC, with ``EXIT 0``:

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS cgs_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Every project script of the run passed: both floorplan checks, scan shift of
both levels, flat timing with its faulty copy, the flat netlist's proofs,
the SLVT share, the four-state checks of the RTL and of the routed netlists,
the reference model's 51 tests, the port groups and the netlist latency
reader. The following table compares the figures with the release 1.2 run.

==================================  ======================  ======================
Figure                              Release 1.2 (691e9ea)   This run (d1d0438)
==================================  ======================  ======================
Bank setup / hold                   +44.8 / +9.5 ps         +49.3 / +9.2 ps
Top setup / hold                    +27.4 / +28.1 ps        +13.7 / +27.9 ps
Flat setup / hold at FF             +30.2 / +10.1 ps        +22.7 / +9.7 ps
Port groups ev* / gnt* / ahb_* in   +36.7 / +74.0 / +27.4   +20.2 / +22.9 / +13.7
Bank cells, synthesized / final     32,611 / 39,047         32,808 / 39,703
Top cells, synthesized / final      12,628 / 25,141         12,559 / 25,126
SLVT share of all cells             19.1% of 337,517        21.0% of 342,750
Bank utilization, synthesized       62.8%                   62.8%
Static IR drop, bank / top          0.40% / 1.55%           0.41% / 1.55%
Power                               1,085.3 mW              1,083.8 mW
Mutants, bank / top                 30 and 20 / 29 and 19   30 and 20 / 30 and 19
Coverage, top lines / branches      100% / 98.9%            100% / 98.9%
Latency, lone / under load / burst  7 / 10 / 14             7 / 10 / 14
==================================  ======================  ======================

The top's setup margin halved, and so did that of its input port groups
(setup at SS, ps). Its worst path now runs from ``ahb_hwdata[8]`` into the
``CREDIT_SIZE`` register. The repair stage's own worst slack was +24.9 ps
with the first top build and +14.8 ps after the port fix and the second
repair; which part of the loss the port buffer causes was not analysed. The
surviving top mutant is 105 of the control draw, which ``make
dispatch-proof`` proves unobservable; the other 30 of the draw of all
mutants were caught.

4. Not Done
===========

This run used the work build, whose earlier stages were kept where their
inputs had not changed, and it recorded the figures. A run with the release
bars from a fresh clone was not made, so no release is cut from this
commit, and release 1.2 remains the one built from commit 691e9ea.
