.. ===========================================================================
.. bank_final_macro_clock.rst  Register-file clock pins on their own buffers
.. ===========================================================================

========================================
Register-File Clock Pins and the Tree
========================================

1. Failure
==========

The first routed bank met timing at global route (+23.7 ps setup, +10.3 ps
hold) and missed both on extracted parasitics. The worst setup path ends at
a register file's read address, and its launch clock passes a leaf with a
slow edge::

    17  190.8  230.7   86.2  191.0 ^ clkbuf_leaf_13_clk/Y (BUFx12_ASAP7_75t_L)
    16    9.7   43.5  155.3  346.3 ^ ..g_group[6].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_L)
                             -29.6   slack (VIOLATED)

2. Diagnosis
============

The tree hook had hung each register file's two clock pins on the leaf net
whose driver stood nearest. Those leaves mostly drive clock gates spread
over 40 um, and each register-file clock pin loads 25 fF, as much as a dozen
flops. Leaf 13 carried six such pins and 190 fF at SS, so the gates behind
it, and the registers behind the gates, were clocked late with 230 ps edges.
The early and late registers on either side of these gates gave the hold
misses at the scan inputs.

3. Fix
======

Each register file now gets a buffer of its own beside its clock pins. The
buffer is a twin of the nearest driver of a flop leaf and hangs on that
driver's input, so the macro is clocked at the depth of the registers around
it. Leaves that drive only clock gates are no longer taken.

The following table gives the final stage (extracted, both corners) before
and after.

==============================  ==============  ==============
Figure                          Shared leaves   Own buffers
==============================  ==============  ==============
Setup WNS, SS (ps)              -29.6           +41.9
Setup TNS (ps)                  -53.8           0
Hold WNS, FF (ps)               -52.5           +7.2
Hold TNS (ps)                   -1,796.3        0
Clock skew, setup (ps)          248.2           141.5
Router markers                  0               0
Cells                           -               38,941
Cell area (um2)                 -               5,076.9
==============================  ==============  ==============

The skew figure includes the clock gates, which sit ahead of their
registers by design. The sign-off timing run on the new layout gave +51.3 ps
setup and +6.7 ps hold.
