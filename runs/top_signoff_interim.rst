.. ===========================================================================
.. top_signoff_interim.rst  Sign-off checks on interim bank views
.. ===========================================================================

===================================
Sign-off Checks on Interim Bank Views
===================================

1. Runs
=======

The trunk layout was checked in three partial runs of the sign-off command,
against bank views written from the bank's clock-tree database. The following
table gives the outcome of each group of checks.

==================================================  =======  ===============
Checks                                              Verdict  Time (s)
==================================================  =======  ===============
slack, electrical                                   PASS     121
clocks                                              PASS     532
placement, grid, macros, routing                    PASS     54 to 788
sdc, constrained, exceptions                        PASS     about 1,420
structure                                           FAIL     34
size, crossings                                     PASS     32 to 61
equiv, rtl                                          FAIL     82 to 107
==================================================  =======  ===============

The timing figures were setup +23.5 ps (func, SS), hold +13.4 ps (FF), port
register skew 10.0 ps against 47.6 ps, clock slew 20.5 ps at TT against
60 ps, and a mean register arrival of 637 ps at SS.

2. Structure
============

.. code-block:: text

   fail constant_output: 24 constant outputs not listed: gnt0_data[3], ...
   fail unread_input: 34 unread inputs not listed: ahb_haddr[0], ...

Both findings follow the specification. Bits 5:3 of each grant's port field
carry the number of the bank behind its output, and the slave decodes
``ahb_haddr[7:2]`` and ignores ``ahb_htrans[0]``, ``ahb_hburst`` and
``ahb_hprot``. They are listed under ``[[allow]]`` with these reasons, and
the check then passed.

3. Equivalence
==============

.. code-block:: text

   fail macros: 16 of 2784 macro inputs differ from the synthesised netlist:
        u_bank7/scan_in[0], u_bank7/scan_in[2], ...
   error registers: 16 of 4823 registers' next states are undecided, with
        differences elsewhere: u_clipped.sum_captured[1], ...

The top's share of each scan chain sits between ``scan_in[i]`` and the bank
chain, so in the final netlist a bank's scan inputs follow the last top flop
of the chain, where the synthesized netlist and the RTL tie them to the port.
With ``scan_en`` low the banks never read them. Holding ``u_bank*/scan_in`` at
0 beside ``scan_en`` in the ``[[inserted]]`` entry made both checks pass in a
scratch copy of the configuration (equiv 47 s, rtl 57 s). The undecided
counter sums then rest on the random runs as intended. The entry itself is
not changed here.
