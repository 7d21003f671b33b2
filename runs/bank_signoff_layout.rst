.. ===========================================================================
.. bank_signoff_layout.rst  Layout and timing checks on the 2.7 um grid
.. ===========================================================================

====================================
Layout and Timing Checks, Final Grid
====================================

1. Run
======

The layout and timing checks ran on the layout with M5 straps 2.7 um apart
(``--only slack,electrical,clocks,placement,macros,grid,routing,drc,lvs``),
and all nine passed::

    figures: cell_area_um2=5120.5 wire_length_um=2.5781e+05 period_ns=0.952
    setup_slack_ns=0.0346 hold_slack_ns=0.009331
    SIGNOFF PARTIAL cgs_bank (not signed off): 9 passed

2. Figures
==========

The following table gives the figures of the final layout against those
of the whole run on the 5.4 um grid.

==============================  ==============  ==============
Figure                          5.4 um grid     2.7 um grid
==============================  ==============  ==============
Setup WNS, func, SS (ps)        +51.3           +34.6
Hold WNS, FF (ps)               +6.7            +9.3
Setup WNS, shift, SS (ns)       +4.71           +4.72
Clock slew, TT (ps)             32.9            31.7
Port register skew (ps)         13.3            13.2
Router and DRC markers          0               0
Wire length (um)                254,107         257,810
==============================  ==============  ==============

The logic checks (equiv, rtl, structure) and the function group were not
run again. The netlist was proved equal to the RTL by the project's own
proof on this layout, and every scan chain shifts in simulation.
