.. ===========================================================================
.. eco_reset_layout.rst  Layout of the reset refusal ECO on the 1.0 top
.. ===========================================================================

=========================================
ECO of Release 1.1: Spares and Timing
=========================================

1. Runs
=======

The ECO stage (``flow/cgs_top/eco_reset.tcl``) was run on the routed top of
release 1.0, rebuilt byte-equal from the frozen RTL, about fifteen times
while its mapping was worked out. Each run took 25 s to 2 minutes at four
threads, and its extraction and final timing another minute. Timing was
read from the flow's final report, from a single-corner STA session at SS on
the extracted parasitics, from the project's flat timing of both levels
(``make top-flat``) and, for the versions that looked closed, from the
sign-off command's ``frozen``, ``equiv``, ``rtl``, ``electrical`` and
``slack`` checks with ``--only``. The decisive versions are given in the following table, with the worst
setup slack of the flow's final report, the flat timing of ``ahb_hreadyout``
and the sign-off command's ``slack`` check where it was run. Slacks are at
SS in the ``func`` mode.

==========================================  ==============  ===========  ====================  ===========
Version                                     Flow report     Flat,        Sign-off slack        Rerouted,
                                                            hreadyout                          not touched
==========================================  ==============  ===========  ====================  ===========
1. Whole new functions, greedy spares       -286.1 ps       not run      not run               134
2. Corrections of the old terms, places     -0.6 ps         -29.7 ps     +36.1 ps, hreadyout   107
                                                                         +42.8 ps
3. OR3 takes the decode, error beside it    -2.1 ps         -34.0 ps     not run               118
4. QN copies, freed gates reused            +15.5 ps        +13.1 ps     +31.2 ps, hreadyout   129
                                                                         +78.3 ps
==========================================  ==============  ===========  ====================  ===========

Release 1.0 closed at +39.1 ps setup in its sign-off, with ``ahb_hreadyout``
at +146.5 ps in its port group report. The sign-off command's ``equiv`` and
``rtl`` checks proved versions 2 and 4 equal to the synthesized patched RTL
and to the patched RTL, and its ``frozen`` check found no cell added,
removed, moved or resized and V7 to V9 unchanged in both.

2. Diagnosis and Fixes
======================

Version 1 computed the new next state, response and ``ahb_hreadyout`` from
the state bits as whole functions, about twenty gates, and gave each the
free spare of its kind nearest the mean of its pins. Only one spare group
(8) lies within 20 um of the slave, so half the gates went to groups 21 and
2, 50 and 85 um west, and x1 gates drove those wires back and forth::

   u_ahb_slave.state[2]$_DFF_P_/QN   14.8 fF  167.4 ps
   spare_21_6/Y (NOR2x1)             19.4 fF  213.3 ps
   spare_2_7/Y (AOI21x1)                        66.4 ps
   spare_2_4/Y (NAND2x1)              9.4 fF   92.6 ps
   ...                                        -292.7   slack (VIOLATED)

The router also left 55 violations after its first call. Calling it again
until it is clean, with the touched nets routed first, closed every later
version in one to four calls, and taking ``bank_rst_n`` after the first
buffer of its tree, away from the crowded reset registers, stopped it from
rerouting 665 neighbouring nets. M2 was later held to the pins in global
routing (an adjustment of 0.9), since long new nets on M2 along the spare
rows had left shorts there.

Version 2 wrote each changed function as the old term corrected in the two
states that the patch adds or changes. The state-only corrections arrive
early, so the gates on the sampled transfer's path (two levels after the
AND4 of the bus inputs) went to group 21, midway between the bus inputs and
the slave, and the decode of ``ahb_hreadyout`` and the capture term to group
8. The hold buffer of bit 0 was dropped from its path. That met the
sign-off command's port budget but missed the project's flat timing by
29.7 ps, whose reference for the port is the mean clock arrival over the
banks' registers as well.

Version 3 moved the decode into the OR3 that drove ``ahb_hreadyout``, one
gate level in all, and made the error decode local. The QN outputs of the
state registers then carried the 20 um wire to group 8 and became the slow
part (142 ps from the clock pin with 9 fF)::

   u_ahb_slave.state[1]$_DFF_P_/QN    9.0 fF  142.0 ps
   spare_8_4/Y (NAND2x1)                        53.2 ps
   spare_8_5/Y (NOR2x1)                         36.2 ps
   _14058_/Y (OR3x1)                            52.8 ps

Version 4 keeps the QN outputs for the decode of ``ahb_hreadyout`` alone.
Their other loads move to the copies that the scan hold buffers on the QN
outputs already make, and three gates that the change frees beside the
registers are reused: the AND2 of the old error end gives ``s1 & s2`` to
the OR3, and the hold buffer of bit 0 and one of two NOR2 gates that had
the same function drive ``s1`` and ``s2`` to the spares. The worst flat
path is then::

   u_ahb_slave.state[1]$_DFF_P_/QN            114.5 ps
   spare_8_4/Y (NAND2x1)                        41.0 ps
   spare_8_6/Y (NOR2x1)                         32.9 ps
   _14058_/Y (OR3x1)                            50.4 ps
   output904/Y, load_slew13845/Y               93.2 ps
   ahb_hreadyout                               +13.1   slack (MET)

The router's choices move the sampled transfer's paths by up to 45 ps from
run to run of slightly different scripts (from +30.1 to -15.8 ps in the
flow's report). Swapping the NAND2 and the OAI22 of bit 2, so that the
NAND2 drives the long wire to the register, gave the version above.

3. Open
=======

The router moves wires and vias of 129 nets that the change does not touch,
next to the new connections. Their connections are unchanged and the
sign-off command counts them in ``nets_rerouted`` (181 against the stage's
183). Holding those wires, for example by making them special nets for the
ECO's route and splicing the new wiring back, was not tried.
