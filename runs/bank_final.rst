.. ===========================================================================
.. bank_final.rst  Final bank stage with macro clock buffers
.. ===========================================================================

==============================
Final Bank Stage
==============================

1. Run
======

The final stage ran on the layout with a clock buffer for each register
file (run record "Register-File Clock Pins and the Tree"), with the
extracted parasitics read for each corner.

2. Figures
==========

The following table gives the stage figures on extracted parasitics and
those of the sign-off timing run on the same layout.

==============================  ==============  ==============
Figure                          Final stage     Sign-off
==============================  ==============  ==============
Setup WNS, SS (ps)              +41.9           +51.3
Hold WNS, FF (ps)               +7.2            +6.7
Clock slew, TT (ps)             -               32.9 (limit 60)
Port register skew (ps)         -               13.3 (limit 47.6)
Cells                           38,941          -
SLVT share of cells             13.3%           -
Router markers                  0               -
==============================  ==============  ==============

The flow's slack lay within 10 ps of sign-off's for setup and within 1 ps
for hold, so the hold margin of 10 ps in the flow was kept.
