.. ===========================================================================
.. bank_signoff_pass.rst  Passing whole sign-off run of the bank
.. ===========================================================================

================================
Whole Sign-off Run of the Bank
================================

1. Run
======

``signoff run -j 8 signoff/cgs_bank.toml`` was run whole on the layout of
the 2.7 um M5 grid (runs/bank_grid_pitch.rst), the RTL frozen at c90232d and
the testbench with its rotation and paths runs (12 runs). It took 23
minutes. A run just before it, with ``--record``, wrote the bench figures
into ``runs/signoff.csv`` and failed only because the record row was still
on the pending list.

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS cgs_bank: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults

The checks that are not applicable freeze nothing, list no rebuilt view,
and the kit has no antenna rules. The main figures are given in the
following table.

=====================================  ===============================
Figure                                 Value
=====================================  ===============================
Setup slack, SS                        +34.6 ps
Hold slack, SS and FF                  +9.3 ps
Power on the workload                  133.75 mW
Static drop                            0.42% (from the M6 pins)
Mutants caught, all / control          29 of 30 / 20 of 20
Bench runs, RTL and gate level         15 of 15, 24 of 24 items
Grant latency, banks 0-3 / 4-7         8, 7, 7, 7 / 9, 9, 9, 9 cycles
Events and grants per 1,000 cycles     7,999 and 6,004
=====================================  ===============================

The one mutant that survives (the scrubber's slot register, bit 6
inverted) changes the order of the scrub walk, but every slot is still
visited once a sweep, so no reclaim time moves out of its bound. The grant
latency from the routed netlist, read by ``scripts/netlist_latency.py``
from the four gate-level starts, equals the RTL's for every bank.
