.. ===========================================================================
.. bank_cts_margin.rst  Hold margin of the bank's clock-tree repair
.. ===========================================================================

==================================
Hold Margin of the Bank Clock Tree
==================================

1. Run
======

The tree was built on the placed bank with BUFx12 cells and the M5 clock
wire values, the register files off the tree, and the constraints read again
before repair. The first run repaired hold to a margin of 15 ps and inserted
5,903 hold buffers in its first pass for 2,480 failing endpoints, most of
them scan inputs::

    [INFO RSZ-0046] Found 2480 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5903 hold buffers.

2. Diagnosis
============

Before repair, at FF on placement parasitics, 883 scan inputs had 10 to
15 ps of hold slack and 1,247 had 15 to 20 ps. Each chain link is a direct
wire from QN to SI, so the margin alone decided about 900 endpoints. The
flow's hold slack on extracted parasitics, read for each corner, is expected
within a few ps of sign-off, so the margin was set to 10 ps.

3. Figures
==========

The following table gives the tree stage at both margins (placement
parasitics, flow view with scan_en free).

==============================  ==========  ==========
Figure                          15 ps       10 ps
==============================  ==========  ==========
Setup WNS, SS (ps)              +5.4        +5.2
Hold WNS, FF (ps)               +13.2       +10.0
Hold buffers, first pass        5,903       4,432
Cells                           41,892      40,788
Cell area (um2)                 5,323.5     5,237.6
==============================  ==========  ==========

Sign-off later found +6.7 ps of hold at FF on the final layout with the
10 ps margin.
