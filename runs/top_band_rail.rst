.. ===========================================================================
.. top_band_rail.rst  Static drop on the rail under the banks
.. ===========================================================================

==============================
Static Drop Under the Banks
==============================

1. Result
=========

The first drop analysis of the top, on the layout built from the bank's
10:28 views, passed VDD and failed VSS.

.. code-block:: text

   fail drop/VSS: 2.9146 % (at most 2.25), 20.4 mV at
        clkbuf_3_0__f_clk_tap_0_out (126.738, 36.18)

All 52 nodes over the limit lie on one rail, y = 36.18 um, between x = 88.6
and 137.3 um, along the south edge of bank 0 and above the keep-out.

2. Cause
========

The top row of the south band ends at the banks' south edge, and the rail
on that edge is shared with nothing above it. The top's straps stop at the
bank outline, so pdngen put no via on it (PDN-0257 in the floorplan log).
Its cells were fed along the rail from its ends, and over the keep-out the
nearest straps are 60 um away.

3. Fix
======

``macros.tcl`` closes the top row of the south band under both bank
columns, so the rows there end one row lower and their top rail crosses the
straps. The spine keeps its rows. The following table compares the two
layouts (the power check reads the bank only by its Liberty view, which
carries no power).

===========================  ============  ============
Figure                       Before        After
===========================  ============  ============
PDN-0257 warnings            2             0
Static drop VDD              pass          0.60%
Static drop VSS              2.91%         0.91%
Setup WNS, final, SS (ps)    +10.6         +32.7
Hold WNS, final, FF (ps)     +16.1         +13.2
Router markers               0             0
===========================  ============  ============

Total power read 10.2 mW, the top's cells alone. The banks' share of the
drop is not in these figures until a passing bank run supplies its power.
