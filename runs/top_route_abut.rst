.. ===========================================================================
.. top_route_abut.rst  Spine rails against the bank abstract
.. ===========================================================================

==============================
Spine Rails Against the Banks
==============================

1. Result
=========

The first detailed route of the top converged to no violation on the signal
nets, and the router's final check then found 12,000 markers, all on M1 and
M2 at x = 155.52 um and x = 220.32 um, the two edges of the spine beside the
bank columns.

.. code-block:: text

   Violations left: 2826 Lef58SpacingEndOfLine on M2, 2818 Short on M1,
   2818 Short on M2, 2118 Lef58EolKeepOut on M2, 708 Corner Spacing on M2

2. Cause
========

The bank abstract obstructs M1 to M6 over its whole outline, 23 nm past its
edges. The rows of the spine were cut exactly at the bank edge, so every
followpin rail of M1 and M2 ended on the obstruction.

3. Fix
======

The placement blockage of each bank column now reaches ``TOP_BANK_GAP``
(0.432 um, 8 sites) into the spine, so the rows and their tap cells stop
short of the bank. The bank's macro grid gets the same halo on its east and
west sides, so the power grid also trims the rails there. The south side keeps
no halo, because pdngen refuses one that overlaps the top row of the south
band, and the rail along the bank's south edge broke no rule.

The following table compares the two routes (stock clock tree, interim bank
views).

=====================  ============  ============
Figure                 Rails abut    Rails cut
=====================  ============  ============
Router markers         12,000        0
Setup WNS, SS (ps)     +11.4 (grt)   +11.5
Hold WNS, FF (ps)      +15.0 (grt)   +8.2
=====================  ============  ============

The interim bank views were written from the bank's clock-tree database with
estimated parasitics, so the slack figures hold only until the routed views
arrive.
