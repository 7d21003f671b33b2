.. ===========================================================================
.. top_signoff_full.rst  Whole sign-off run of the top level
.. ===========================================================================

=============================
Whole Sign-off Run of the Top
=============================

1. Run
======

One whole run of ``signoff/cgs_top.toml`` was made with 4 jobs on the layout
built from the bank's 09:01 views (setup +15.2 ps and hold +12.3 ps at the
final stage). It took 123 minutes. During the run the bank's views and GDS
were written again (10:28), and the testbench of the top did not build, so
every check that runs it stopped with an error.

2. Verdict
==========

The run ended ``SIGNOFF FAIL`` with 18 checks passed. The following table
gives every check that did not pass.

===========  =======  =========================================================
Check        Verdict  Finding
===========  =======  =========================================================
bench        ERROR    the bench does not build (``cgs_tb_bench_pkg`` missing)
coverage     ERROR    the same
mutants      ERROR    the same
gatesim      ERROR    the same
power        ERROR    the same, so no power figure
ir           ERROR    the same, so no drop figure
goals        ERROR    no latency or rate figure without the bench
equiv        FAIL     16 of 2784 bank inputs differ (``u_bank*/scan_in[0,2]``)
rtl          FAIL     the same 16 inputs, and 16 counter sums left undecided
macros       FAIL     the bank LEF's VSS pin differs from the one the layout read
levels       FAIL     no run of the bank's own has judged this GDS
record       ERROR    ``runs/signoff.csv`` has no row for cgs_top
===========  =======  =========================================================

The passing checks include slack (setup +18.1 ps, hold +13.1 ps), clocks,
electrical, sdc, constrained, exceptions, crossings, structure, placement,
grid, routing, parasitics, corners, drc and lvs.

3. Notes
========

The macros finding comes from the bank's new M5 strap pitch. Its LEF was
written again after the top had been laid out, and the top built since on
those views no longer differs. The equiv and rtl findings are the scan
inputs of the banks, which the top's chain shares drive. Holding
``u_bank*/scan_in`` at 0 under ``[[inserted]]`` passed both checks in a
scratch copy of the configuration.
