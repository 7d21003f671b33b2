.. ===========================================================================
.. top_signoff_pass.rst  Passing whole sign-off run of the top
.. ===========================================================================

===============================
Whole Sign-off Run of the Top
===============================

1. Run
======

``signoff run -j 8 signoff/cgs_top.toml --record`` was run whole on the top
rebuilt with the grid of runs/top_ir_grid.rst, after the bank's own whole
run had passed on the same GDS and RTL (runs/bank_signoff_pass.rst). It
took 89 minutes, 68 of them in the DRC deck over 342 windows of the merged
GDS. Both modes, ``func`` and ``shift``, are timed in the run.

2. Verdict
==========

.. code-block:: text

   SIGNOFF PASS cgs_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

``record`` is not applicable in a recording run: it wrote the top's 34
figures into ``runs/signoff.csv``, against which later runs are compared.
The main figures are given in the following table.

==========================================  ===========================================
Figure                                      Value
==========================================  ===========================================
Setup slack, SS, func                       +8.0 ps (``ev5_data[67]`` to its ingress register)
Hold slack, FF, func                        +17.8 ps (``ahb_hwdata[12]`` to WEIGHTS)
Port register skew, SS                      12.1 ps (at most 47.6 ps), mean arrival 554 ps
Clock slew, TT                              27.5 ps (at most 60 ps)
Power on the workload                       1,080.1 mW, 133.8 mW in each bank
Static drop, VDD / VSS                      1.32% / 1.54% (at most 2.25%)
Mutants caught, all / control               27 of 30 / 20 of 20
Coverage, lines / branches                  100% / 99.2%
Grant latency, banks 0-3 / 4-7              8, 7, 7, 7 / 9, 9, 9, 9 cycles
Events and grants per 1,000 cycles          7,999 and 6,004
==========================================  ===========================================

3. Notes
========

The top is timed with the banks' Liberty views, as the command does for a
hardened block. Flat timing of both levels with every bank's SPEF, the
project's own script (``make top-flat``), gave +24.2 ps of setup at SS and
+25.8 ps and +8.1 ps of hold at SS and FF in ``func``, and met ``shift``.
The three surviving mutants change nothing at the ports: a reset value of
the scrubber's wait count that is cleared before use, a reset of one
egress flag that acts while the bank is still in reset, and the first
cycle of one bank's initialisation, which moves only the phase of the
scrub walk. ``scripts/netlist_latency.py`` read the same grant latency
from the four gate-level starts of the routed netlist as from the RTL.
