.. ===========================================================================
.. release_1_0.rst  Release 1.0 built from a clean checkout
.. ===========================================================================

=======================================
Release 1.0 from a Clean Checkout
=======================================

1. Run
======

Commit 8935320 was cloned into a fresh folder, ``build/`` was left empty,
and the build was started with an empty environment apart from ``PATH`` and
an empty ``HOME``::

   make signoff THREADS=4 SIGNOFF_FLAGS=--release

The commit holds the RTL of c90232d and the layout settings of 5bb28cd. Its
only change to the build since the clean rebuild of 5bb28cd
(runs/closure_rebuild.rst) is that the layout flow's stage targets run one
after another under a parallel make, which CI needed. The run started at
04:35:58 and ended at 08:22:05 UTC, 226 minutes in all, with ``EXIT 0``. Two
runs of ``.ci/run`` in other checkouts shared the machine for its first 110
minutes.

The run's parts took the following times.

=============================================  ===========
Part                                           Minutes
=============================================  ===========
Both levels to GDS, hand-off, CI's checks      50
Release run of ``cgs_bank``                    38
Release run of ``cgs_top``                     136
Top port groups and latency reader             2
=============================================  ===========

Both levels were built to the same layout as the clean rebuild of 5bb28cd.
The final DEF, netlist and SPEF of each level are byte-equal to that
rebuild's, and the GDS files differ only in their library and structure
dates.

2. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS cgs_bank: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS cgs_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The release bars compared every recorded figure with ``runs/signoff.csv``
(35 at the bank and 36 at the top) and found none moved. The outline goals
and the top's latency and rate goals passed. ``signoff/pending`` is empty.
The top's DRC ran its deck on 342 of the die's 1,710 windows, as the
command draws them, and took 8,167 s. Top mutants 13 and 20 survived again
(section 5).

3. Project Scripts
==================

Every project script of ``make signoff`` passed in the same run. Their
results are given in the following table.

==================================  ====================================================
Script                              Result
==================================  ====================================================
Bank and top floorplan checks       Pass, also on the top's final layout
Scan shift, bank                    4 chains of 1,304 flops shift through, 32 spare
                                    flops off them. A cut chain fails, three chains
                                    leave flops out
Scan shift, top                     16 chains shift through both levels, 4,822 of the
                                    top's flops on them, 23 spare flops off them. A
                                    cut chain fails
Flat timing, func and shift         Pass, and the copy with doubled parasitics fails
SLVT share                          15.9% of 334,778 cells, limit 28%
Equivalence, final netlists         Bank and top proved against the RTL
Flat hand-off netlist               Proved equal to the routed netlists, and a copy
                                    with two pins swapped differs
Correlation, abstract against flat  Bank crossings within 1.5 ps, port groups as in the
                                    integration notes
Four-state reset check              Pass, and its faulty copy fails
Reference model tests               Pass
Top port groups                     Worst ``ev*`` input +39.1 ps at SS, worst hold
                                    +21.8 ps (``ahb_hwdata[3]``) at FF
Latency reader                      Every bank within 14 cycles, RTL and netlist
==================================  ====================================================

4. Figures
==========

The main figures are given in the following table. Each equals the figure
of the clean rebuild of 5bb28cd.

======================================  ==================  ==================
Figure                                  cgs_bank            cgs_top
======================================  ==================  ==================
Setup slack, SS                         +53.1 ps            +39.1 ps
Hold slack, FF                          +10.2 ps            +21.8 ps
Clock skew / slew                       29.7 ps / 32.7 ps   21.2 ps / 21.6 ps
Static IR drop, worst rail              0.40%               1.55% (VDD 1.32%)
Power on the workload                   133.9 mW            1,081.7 mW
Lines / branches covered                100% / 99.4%        100% / 99.2%
Mutants caught, all / control           30 of 30 / 20       28 of 30 / 20
Cells synthesized / placed              32,120 / 39,396     13,446 / 28,105
Outline                                 14,575.3 um2        168,857.4 um2
Router and sign-off DRC violations      0 / 0               0 / 0
Events / grants per 1,000 cycles        7,999 / 6,004       7,999 / 6,004
======================================  ==================  ==================

The grant latency of each bank, read afterwards from this run's folder by
the latency reader of a later commit, which splits the worst figure into
its cases, is given in the following table. The run's own reader printed
the worst figures, 8, 7, 7, 7, 9, 9, 9 and 9, for RTL and netlist alike.

====  ====================  ====================
Bank  RTL                   Routed netlist
      idle, swept, busy     idle, swept, busy
====  ====================  ====================
0     7, 7, 8               7, 7, 8
1     7, 7, 7               7, 7, 7
2     7, 7, 7               7, 7, 7
3     7, 7, 7               7, 7, 7
4     9, 9, 9               9, 9, 9
5     9, 9, 9               9, 9, 9
6     9, 9, 9               9, 9, 9
7     9, 9, 9               9, 9, 9
====  ====================  ====================

5. Open Points
==============

- The bus slave completes transfers with OKAY while the block is in reset
  (Ouzel-CGS Design Review, section 3, C6, serious). The ECO in ``eco/``
  that fixes it was simulated only and is not part of this release.
- The latency bound holds under the condition of the architecture plan,
  but not for a demand behind seven events of other inputs in its lane
  (C9).
- Top mutant 20 survives, as a judgement by reading. Mutant 13 is proved
  equal to the design from reset by ``make mutant-proofs``.
- The hand-off Liberty views leave out the exceptions that name -through
  or -to points.
- The DRC deck runs on a sample of the top's windows, as the sign-off
  command chooses them, and the register files are black boxes in DRC and
  LVS, since the kit has no layout for them.
