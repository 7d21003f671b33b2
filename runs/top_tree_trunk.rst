.. ===========================================================================
.. top_tree_trunk.rst  Stock clock tree against the spine trunk
.. ===========================================================================

================================
Stock Clock Tree and Spine Trunk
================================

1. Trees
========

Both trees were built on the same placement, with bank views written from
the bank's clock-tree database (insertion delay 306 to 316 ps at SS), and
taken through routing to the final stage.

The stock tree is one call of the tree builder on the clock port. It gives
the banks a tree of their own and delays the registers by the banks'
insertion delay, but its bank clock pins spread over 28 ps.

The trunk is built by ``cts_prepare.tcl``. Seven BUFx12 cells run from the
port along the south band, up the spine to the middle between rows 1 and 2,
and split into a lower and an upper branch, each with two row taps. Every
sink moves to the tap nearest in height (the south band to row 0), and the
tree builder then builds one tree for each tap net. The first try built the
trees behind the 32 clock gates in the same call, and their registers came
up to 150 ps after the rest. The gated trees are now built first, in the
hook, so that the taps' trees see the delay behind each gate.

2. Arrivals
===========

The following table gives the late clock arrivals at SS on placement
parasitics.

==================================  ============  =============  ============
Sinks                               Stock         Trunk, joint   Trunk
==================================  ============  =============  ============
Bank clock pins (ps)                326 to 354    393 to 395     393 to 395
Top registers (ps)                  637 to 665    707 to 863     702 to 723
Clock gates (ps)                    552 to 600    708 to 712     618 to 651
==================================  ============  =============  ============

3. Slack
========

The following table gives the figures of the final stage, on extracted
parasitics, and of the sign-off timing run on the trunk.

=============================  ==========  ==========  =====================
Figure                         Stock       Trunk       Trunk, sign-off
=============================  ==========  ==========  =====================
Setup WNS, SS (ps)             +11.5       +19.3       +23.5
Hold WNS, FF (ps)              +8.2        +12.0       +13.4
Port register skew (ps)        -           -           10.0 (limit 47.6)
Clock slew, TT (ps)            -           -           20.5 (limit 60)
Cell area (um2)                3,673       3,591       -
=============================  ==========  ==========  =====================

The trunk is kept. Its bank pins arrive within 2 ps of each other, its
registers within 21 ps, and it left more slack. Both runs used interim bank
views, and the slack inside the banks is not part of these figures.
