.. ===========================================================================
.. top_ir_grid.rst  Top grid against the banks' current
.. ===========================================================================

==================================
Top Power Grid and the Banks' Load
==================================

1. Result
=========

The top's whole sign-off run of 16:50, the first with a bank power figure
from the bank's own run (133.75 mW a copy, 1.08 W in all), failed ir on
both rails. Before it, the top's drop had been judged with the top's own
cells alone (10 mW).

.. code-block:: text

   fail drop/VDD: 7.211 % (at most 2.25), 50.5 mV at u_bank5 (256.97, 294.253)
   fail drop/VSS: 8.2023 % (at most 2.25), 57.4 mV at u_bank7 (259.179, 397.31)

2. Cause
========

The analysis draws each bank's current at three places on every M6 supply
pin: its middle and its two ends. The wire currents that it wrote show
up to 12 mA in a single M6 piece from those points to the nearest top M7
strap, which lay up to 15 um away at the 21.6 um pitch. M6 has 1.32 ohm
per um at the pins' 0.288 um width, so most of the drop sat in the banks'
pins and in the one M7 strap that collected each column. The rest was the
lateral flow in M8 and M9 at 1.6 um every 10 um, with one M9 strap of each
net under each 16 um bump.

3. Fix
======

The grid was changed in three steps, each judged with the open analysis
of the final layout's grid, rebuilt by the flow's grid generator, with the
bank's power figure on each copy and the bump feed points as sources. The
rebuilt original grid gave the same figures as the sign-off run.

=======================================================  ==========  ==========
Grid                                                     VDD         VSS
=======================================================  ==========  ==========
Original (M7 21.6 um, M8 and M9 1.6 um every 10 um)      7.19%       8.20%
M7 over the banks every 2.688 um                         2.79%       4.36%
and M8 1.5 um every 5 um, M9 2.0 um every 10 um          1.81%       2.78%
and an M7 pair at each end and the middle of the banks   1.76%       2.08%
and M9 1.5 um every 5 um (four straps under each bump)   1.32%       1.52%
=======================================================  ==========  ==========

The last grid went into ``flow/cgs_top/pdn.tcl``, and the top was rebuilt
from the floorplan. M7 over the banks carried only 290 um of the top's
signal wire before the change, so the dense straps there cost no routing.
The feed points were written again from the new DEF (1,350 for VDD and 882
for VSS, against 405 and 294).

4. After
========

The whole sign-off run on the rebuilt top (runs/top_signoff_pass.rst)
passed ir. The following table compares the two layouts.

============================  ==============  ==============
Figure                        Before          After
============================  ==============  ==============
Static drop VDD (sign-off)    7.21%           1.32%
Static drop VSS (sign-off)    8.20%           1.54%
Setup WNS, SS, sign-off       +26.4 ps        +8.0 ps
Hold WNS, FF, sign-off        +14.9 ps        +17.8 ps
Flat setup / FF hold          +25.7 / +5.7    +24.2 / +8.1 ps
Router markers                0               0
============================  ==============  ==============

Setup lost 18 ps on the event inputs into the ingress registers, whose
cells moved with the new grid. It stays positive at every stage.
