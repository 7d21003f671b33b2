.. ===========================================================================
.. release_1_1.rst  Release 1.1 built from a clean checkout
.. ===========================================================================

=======================================
Release 1.1 from a Clean Checkout
=======================================

1. Run
======

Commit 739d5e3 was cloned into a fresh folder, ``build/`` was left empty,
and the build was started with an empty environment apart from ``PATH`` and
an empty ``HOME``::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

The commit holds the frozen RTL of c90232d and the layout settings of
release 1.0, the ECO's patches in ``eco/``, its layout stage
``flow/cgs_top/eco_reset.tcl`` and its configuration
``signoff/cgs_top-eco.toml``, with the figures recorded by the whole run of
section 5. The run started at 19:18:50 and ended at 21:31:24 UTC, 133
minutes in all, with ``EXIT 0``. Nothing else ran on the machine.

The run's parts took the following times.

=============================================  ===========
Part                                           Minutes
=============================================  ===========
Both levels to GDS, the ECO, hand-off           10
CI's layout checks, four-state checks, model    34
Release run of ``cgs_bank``                     21
Release run of ``cgs_top-eco``                  66
Top port groups and latency reader              1
=============================================  ===========

Both levels were built to the same layout as before. The final DEF of
release 1.0's top equals that of ``runs/release_1_0.rst``'s run byte for byte,
and the ECO's final DEF equals that of the working build whose figures were
recorded.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cgs_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS cgs_top-eco: 32 passed; not applicable: antenna, rebuilt

The release bars compared every recorded figure with ``runs/signoff.csv``
(35 at the bank and 36 at the top) and found none moved. The top's
``frozen`` check found no cell added, removed, resized or moved, the base
layers, placement, pins, pin order, outline and clock tree unchanged, and
V7 to V9 untouched, with 181 nets rerouted against the goal of the stage's
183. Its ``equiv`` and ``rtl`` checks proved the ECO netlist equal to the
synthesized patched RTL and to the patched RTL. Its fault, the frozen RTL
planted in the patched copy, failed the ``reset`` test, and its ``levels``
check found the bank's run of this build passing. The top's DRC ran its deck
on 342 of the die's 1,710 windows and took 3,628 s. Mutants 13 and 21 of the
top's draw survived, the two of release 1.0 (20 there).

3. Project Scripts
==================

Every project script of ``make signoff`` passed in the same run. Their
results are given in the following table.

==================================  ====================================================
Script                              Result
==================================  ====================================================
Bank and top floorplan checks       Pass, also on the ECO's final layout
ECO stage                           Clean route in one call, report as in section 4.
                                    On a top whose AOI21 spares are taken it stops
Scan shift, bank                    4 chains shift through. A cut chain fails, three
                                    chains leave flops out
Scan shift, top                     16 chains shift through both levels. A cut chain
                                    fails
Flat timing, func and shift         +13.1 ps setup (``ahb_hreadyout``), +7.5 ps hold
                                    at FF, and the copy with doubled parasitics fails
SLVT share                          15.9% of 334,778 cells, limit 28%
Equivalence, final netlists         Bank and release 1.0's top proved against the
                                    frozen RTL, the ECO's top against the patched RTL
Flat hand-off netlist               Proved equal to the ECO's top and the bank, and a
                                    copy with two pins swapped differs
Four-state reset check              Pass on the frozen and the patched RTL, and its
                                    faulty copy fails
Reference model tests               Pass
Top port groups                     Section 4
Latency reader                      Every bank within 14 cycles, RTL and netlist, the
                                    same figures as release 1.0
==================================  ====================================================

4. The ECO Against Release 1.0
==============================

The ECO stage's report of this run gives the figures in the following
table, against release 1.0 where they apply.

==================================  ==================  ==========================================
Figure                              Release 1.0         Release 1.1
==================================  ==================  ==========================================
Spare gates used                    0 of 253            25 of 253: five INVx2, two BUFx2, five
                                                        NAND2x1, four NOR2x1, three OAI21x1, two
                                                        each of AOI21x1, AOI22x1 and OAI22x1
Freed gates reused                  -                   3 (an AND2, the hold buffer of bit 0 and
                                                        a duplicate NOR2)
Nets touched / rerouted             -                   54 / 183 (181 by the sign-off
                                                        command's count)
Wire of the touched nets            -                   198.2 um before, 1,318.3 um after
Cells added, removed, resized,      -                   0, 0, 0, 0
moved
==================================  ==================  ==========================================

The worst path of each top port group, from ``make top-ports`` on the
sign-off data of each release, is given in the following table. Release
1.0's figures come from ``runs/release_1_0.rst``'s run.

=========  ======  ====  ==================  ==================
Group      Corner  Side  Release 1.0         Release 1.1
=========  ======  ====  ==================  ==================
ev* in     SS      max   +39.1 ps            +38.8 ps
ev* out    SS      max   +195.2 ps           +195.5 ps
gnt* in    SS      max   +93.0 ps            +92.7 ps
gnt* out   SS      max   +249.6 ps           +249.8 ps
ahb_* in   SS      max   +74.1 ps            +31.2 ps
ahb_* out  SS      max   +146.5 ps           +78.3 ps
ev* in     FF      min   +25.2 ps            +25.5 ps
ev* out    FF      min   +64.1 ps            +63.8 ps
gnt* in    FF      min   +25.5 ps            +25.8 ps
gnt* out   FF      min   +53.0 ps            +52.7 ps
ahb_* in   FF      min   +21.8 ps            +22.1 ps
ahb_* out  FF      min   +68.6 ps            +68.3 ps
=========  ======  ====  ==================  ==================

Two groups got worse, both by the change itself. ``ahb_* in`` is now the
bus inputs to the state registers: the sampled transfer passes two spare
gates in group 21, midway between the bus inputs and the slave, and the
last of them drives the wire to the register, where release 1.0 had one
AND-OR beside the register. ``ahb_* out`` is ``ahb_hreadyout``, which has
one more gate level than in release 1.0 and its decode in group 8, 20 um
from the state registers. ``ev* out`` is unchanged, because the new enable
reaches the ready registers' D side.

5. Runs Before the Release
==========================

The whole sign-off of ``signoff/cgs_top-eco.toml`` was first run in the
working build with ``--record`` at 12 threads, beside a CI run, and was
killed by the kernel for want of memory ten minutes in, when a Verilator
build of the gate-level bench took 23 GB. Run again alone at 10 threads, it
passed 30 checks in 62 minutes, with a peak of 31 GB, and recorded 34
figures. Its ``levels`` check failed, because the bank's run in that build
had judged an earlier GDS, and its power check had therefore counted no
bank power, 10.5 mW in place of 1,081.7 mW. The top's sign-off takes each
bank's power and verdict from the bank's finished run, so ``make signoff``
was changed from running the two levels side by side to running the bank
first. The bank was signed off in the working build (``SIGNOFF PASS``, 29
checks, 23 minutes at 12 threads), and the top's power was recorded again
with ``--record --only power,ir,levels,goals``: 1,081.74 mW, and drops of
1.32% on VDD and 1.55% on VSS, as in release 1.0.
