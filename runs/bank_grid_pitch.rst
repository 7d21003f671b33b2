.. ===========================================================================
.. bank_grid_pitch.rst  M5 strap pitch against the static drop
.. ===========================================================================

==============================
Bank Supply Strap Pitch
==============================

1. Estimate
===========

The IR check of the whole sign-off could not run, so the static drop was
estimated with the flow's grid analysis on the final layout: TT libraries at
0.7 V, an activity of 0.1 on every input, 2 mW on each register file, and
the supply fed along the M6 straps, which are the bank's supply pins. The
bank drew 75 mW, 32 mW of it in the register files.

2. Diagnosis
============

With M5 straps 5.4 um apart the worst drop was 8.9 mV (1.26%), above the
specification's 0.75%. The 320 pins over the limit sat in short rows beside
the macros' halos (x = 110 um at lane 0, and at x = 75 and 130 um), where
the nearest strap lies in the halo and the M2 rail is fed from one end
only. The register files themselves saw 2.4 mV.

3. Fix
======

The M5 straps are now 2.7 um apart. The macro placement keeps them off the
ends of the macros' supply bars as before, and the layout was rebuilt from
the floorplan. The following table gives both grids.

==============================  ==============  ==============
Figure                          5.4 um          2.7 um
==============================  ==============  ==============
Worst static drop, VDD (mV)     8.85            4.14
Worst static drop (%)           1.26            0.59
Average drop, VDD (mV)          1.15            0.50
Pins over 0.75%                 320             0
Setup WNS, SS, final (ps)       +41.9           +25.7
Hold WNS, FF, final (ps)        +7.2            +9.2
Router markers                  0               0
Cell area (um2)                 5,076.9         5,120.5
==============================  ==============  ==============

The estimate takes a uniform activity in place of the bench's workload. A
later whole sign-off run on the 2.7 um grid, with the bench building again,
gave 2.9 mV (0.42%) at 134 mW on the workload, and passed ir.
