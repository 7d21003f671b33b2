.. ===========================================================================
.. bank_signoff_full.rst  Whole sign-off run of the bank
.. ===========================================================================

==========================
Whole Sign-off of the Bank
==========================

1. Run
======

``signoff run signoff/cgs_bank.toml -j 4`` on the routed bank, after the AHB
fix of the top (the bank RTL is unchanged by it). 26 checks passed, among
them bench, gatesim, coverage, equiv, rtl, structure, crossings, placement,
macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack,
clocks, electrical, sdc, constrained and exceptions. The verdict line was::

    SIGNOFF FAIL cgs_bank (not signed off): 26 passed; failed: mutants, record

2. Misses
=========

The following table gives the two failing checks.

=========  ======================================  ==========================================
Check      Figure                                  Cause and next step
=========  ======================================  ==========================================
mutants    25 of 30 caught (26 needed); control    Survivors in the slot search (find_next),
           passed                                  the event queue pin stage and the dispatch
                                                   pointer; directed bench tests are due
record     22 bench figures missing                A whole run with --record is due
=========  ======================================  ==========================================

3. Figures
==========

Setup slack at SS +34.6 ps, hold slack +9.3 ps, static IR drop 0.40% on VDD
and 0.42% on VSS against 0.75%, power 133.75 mW at the workload (an estimate,
since the register file has a typical view only), DRC 0 markers beyond the
stock blocks' classes, LVS clean.
