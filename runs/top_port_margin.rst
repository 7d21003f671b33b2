.. ===========================================================================
.. top_port_margin.rst  Setup margin of the top's event inputs
.. ===========================================================================

==================================
Setup Margin of the Event Inputs
==================================

1. Finding
==========

The whole sign-off run of the top on the layout of commit bffba6b passed
with a worst setup slack of +8.0 ps at SS, from ``ev5_data[67]`` into
the ingress skid register of input 5. The grid change of that commit had
taken the same group from +26.4 ps. ``make top-ports``
(``scripts/port_groups.tcl`` on the sign-off's database and parasitics)
gave the worst path of every port group, in the following table.

==========  ======  ==========  ==================================================
Group       Corner  Slack       Path
==========  ======  ==========  ==================================================
ev* in      SS      +8.0 ps     ``ev5_data[67]`` to ``u_skid.out_data[36]``
ev* out     SS      +230.9 ps   ``u_skid.in_ready`` to ``ev1_ready``
gnt* in     SS      +69.8 ps    ``gnt1_ready`` to ``u_skid.out_data[28]``
gnt* out    SS      +207.0 ps   ``u_skid.out_data[5]`` to ``gnt7_data[8]``
ahb_* in    SS      +73.3 ps    ``ahb_hsel`` to ``u_ahb_slave.state[0]``
ahb_* out   SS      +155.4 ps   ``u_ahb_slave.state[2]`` to ``ahb_hreadyout``
ev* in      FF      +21.7 ps    ``ev6_data[21]`` to ``u_skid.spare_data[18]``
ev* out     FF      +63.7 ps    ``u_skid.in_ready`` to ``ev3_ready``
gnt* in     FF      +30.6 ps    ``gnt3_ready`` to ``u_egress.delivered``
gnt* out    FF      +56.7 ps    ``u_skid.out_data[36]`` to ``gnt0_data[39]``
ahb_* in    FF      +17.8 ps    ``ahb_hwdata[12]`` to ``u_ahb_slave.weights[12]``
ahb_* out   FF      +61.6 ps    ``u_ahb_slave.ahb_hrdata[18]`` to ``ahb_hrdata[18]``
==========  ======  ==========  ==================================================

2. Path
=======

The cells of the path lie within 5 um of their pin, and the wire from the
pin adds under 2 ps, so neither placement, pin order nor the grid over the
south band is the cause. The path is the reserved-bit check of the
specification (an OR of the 60 bits 95:36, four gate levels) ahead of the
skid register's select. The lines below are from the sign-off's setup report.

.. code-block:: text

   0.4750    1.0638 v input external delay
   0.0013    1.0651 v ev5_data[67] (in)
   0.0296    1.0947 v input618/Y (BUFx2_ASAP7_75t_R)
   0.0284    1.1230 v hold15385/Y (BUFx2_ASAP7_75t_R)
   0.0590    1.1821 v _16952_/Y (OR4x1_ASAP7_75t_R)
   0.0649    1.2470 v _16953_/Y (OR5x1_ASAP7_75t_R)
   0.0349    1.2819 v _16958_/Y (OR4x1_ASAP7_75t_SL)
   0.0354    1.3173 v _16966_/Y (OR4x1_ASAP7_75t_SL)
   0.0430    1.3602 v hold8061/Y (BUFx4_ASAP7_75t_R)
   0.0650    1.4253 v _16968_/Y (AO33x2_ASAP7_75t_R)
                     ...
   0.0080   slack (MET)

Of the 447 ps that the 475 ps budget leaves inside the block, the path
takes 361 ps. Two hold buffers make 71 ps of it, and the first two OR
levels are still RVT. The capture clock comes 64 ps before the reference
register's, most of it the 5% early and late derates on 550 ps of clock
latency.
The budget counts from a reference register, so no reconvergence credit
comes back for the common part of the tree.

The hold buffers come from the tree stage's repair. An event input's
minimum delay is 0, the ingress registers are clocked 27 ps after the
mean at FF, and hold is repaired with a 30 ps margin there for flat
timing (``flow/cgs_top/config.mk``). Hold repair pads at the register's D
pin, so the padding of the short data paths also delays the long valid and
reserved-bit paths of the same register, and the repair may take their
setup slack down to the setup margin, which was 5 ps. On a layout with the
spare cells and the 5 ps margin, ``ev4_valid`` into its skid register
carried eight hold buffers (185 ps) and ended at +19.6 ps.

3. Fix
======

The setup margin of the top's tree stage (``SETUP_SLACK_MARGIN``) went from
5 to 30 ps, so that hold repair leaves the port paths 30 ps, which routing
and extraction then move by up to 20 ps. The hold margin and the RTL stay
as they were. On the same placement the worst event-input setup at the
final stage went from +19.6 to +39.2 ps, with event-input hold at +26.6 ps
and flat FF hold at +7.5 ps.

4. Result
=========

The whole sign-off run of the clean rebuild (runs/closure_rebuild.rst)
passed with +39.1 ps of setup at SS, and ``make top-ports`` on its database
and parasitics gave the figures in the following table.

==========  ==========  ==========  ==================================================
Group       bffba6b     This run    Worst path of this run
==========  ==========  ==========  ==================================================
ev* in      +8.0 ps     +39.1 ps    ``ev6_data[67]`` to ``u_skid.spare_data[36]``
ev* out     +230.9 ps   +195.2 ps   ``u_skid.in_ready`` to ``ev7_ready``
gnt* in     +69.8 ps    +93.0 ps    ``gnt3_ready`` to ``u_skid.out_data[48]``
gnt* out    +207.0 ps   +249.6 ps   ``u_skid.out_data[9]`` to ``gnt7_data[12]``
ahb_* in    +73.3 ps    +74.1 ps    ``ahb_haddr[3]`` to ``u_ahb_slave.address[1]``
ahb_* out   +155.4 ps   +146.5 ps   ``u_ahb_slave.state[2]`` to ``ahb_hreadyout``
ev* in      +21.7 ps    +25.2 ps    hold, FF: ``ev6_data[3]`` to ``u_skid.spare_data[3]``
ev* out     +63.7 ps    +64.1 ps    hold, FF: ``u_skid.in_ready`` to ``ev5_ready``
gnt* in     +30.6 ps    +25.5 ps    hold, FF: ``gnt5_ready`` to ``u_skid.out_valid``
gnt* out    +56.7 ps    +53.0 ps    hold, FF: ``u_skid.out_data[39]`` to ``gnt3_data[42]``
ahb_* in    +17.8 ps    +21.8 ps    hold, FF: ``ahb_hwdata[3]`` to ``u_ahb_slave.weights[3]``
ahb_* out   +61.6 ps    +68.6 ps    hold, FF: ``u_ahb_slave.ahb_hrdata[8]`` to ``ahb_hrdata[8]``
==========  ==========  ==========  ==================================================

The event inputs now keep 39 ps, and no group is below +21.8 ps. The
reserved-bit OR still sits ahead of the skid register, as the RTL has it,
and still takes most of the path. Moving it behind the register would
change the frozen RTL and was not done.
