.. ===========================================================================
.. integration.rst  Chip integration notes for Ouzel-CGS
.. ===========================================================================

=============================
Ouzel-CGS Integration Notes
=============================

1. Design
=========

Ouzel-CGS is delivered to the chip as one hard block, ``cgs_top``. It holds
the spine, the registers and the timer, and eight placed copies of the
hardened bank ``cgs_bank``, with 128 ``fakeregfile_128x64`` SRAM macros in
all. The block is built in ASAP7 for one clock, ``clk``, at 1.05 GHz
(0.952 ns). It has one reset, ``rst_n``, and one power domain with the nets
``VDD`` and ``VSS``. Its ports and registers are described in Ouzel-CGS
Interface Description. Section titles in quotes refer to the specification,
Ouzel-CGS Credit Grant Scheduler.

The measured figures in these notes come from the routed block and from
the whole sign-off runs of both levels that the README names.

2. Hand-off Views
=================

``make handoff`` builds the views from the routed block into
``build/handoff/``. The views are listed in the following table.

==============  ===============================  ====================  ==========================================
View            File                             Corner                Contents
==============  ===============================  ====================  ==========================================
GDS             ``cgs_top.gds``                                        Top and the eight banks, merged
LEF             ``cgs_top.lef``                                        Outline, pins and obstructions on M1 to M9
Liberty         ``cgs_top_SS.lib``               SS, 0.63 V, 100 C     Setup and hold at the ports
Liberty         ``cgs_top_TT.lib``               TT, 0.70 V, 25 C      For information, not signed off
Liberty         ``cgs_top_FF.lib``               FF, 0.77 V, 0 C       Hold at the ports
Netlist         ``cgs_top.v``                                          Routed netlist of the top and of
                                                                       ``cgs_bank``, which the top instantiates
                                                                       eight times (``u_bank0`` to ``u_bank7``)
Flat netlist    ``cgs_top_flat.v``                                     The same cells in the one module
                                                                       ``cgs_top``, named by instance path
                                                                       (``u_bank3/...``)
SPEF            ``cgs_top.spef``,                One RC set            Parasitics of the top, and of the bank
                ``cgs_bank.spef``                                      for each of its instances
SDC             ``cgs_top.func.sdc``,            ``func``, ``shift``   Clocks, modes and port budgets, resolved
                ``cgs_top.shift.sdc``                                  by the timer, without driving cells
Bank abstract   ``cgs_bank.lef``,                SS, TT, FF            The bank's outline, pins and timing, for
                ``cgs_bank_{SS,TT,FF}.lib``                            timing the top with the banks as macros
Bank SDC        ``cgs_bank.func.sdc``,           ``func``, ``shift``   The bank's clocks, modes and port budgets,
                ``cgs_bank.shift.sdc``                                 resolved by the timer on the bank's
                                                                       layout, without driving cells
==============  ===============================  ====================  ==========================================

The bank was signed off against the port budgets that the specification
gives for ``func`` in section "Timing Budgets", with the top side of each
group. They count from the mean clock arrival at the bank's registers, and a
top path to or from a bank pin must fit in the budget of its group. In
``shift`` every bank port gets 5,000 ps, and the minimum delays are 0.

Each Liberty view is written in a run with its corner alone loaded, and from
constraints without driving cells, so that no arc counts the clock driver. The
SRAM has a typical view only, and its instances are derated by 10% at each
corner, so the figures of paths through an SRAM are estimates. The kit has one
set of extraction rules, so one SPEF serves all corners. The kit has no layout
for ``fakeregfile_128x64``, so the 128 SRAM instances are empty cells of the
LEF's size in the GDS, and DRC and LVS of the chip see them as black boxes.
The Liberty views leave out the block's timing exceptions that name -through
or -to points, so they may be slightly tighter than the block.

The Liberty views model the block's ports only. Flat timing of the chip reads
the hierarchical netlist ``cgs_top.v`` with ``cgs_top.spef``, and reads
``cgs_bank.spef`` once for each bank instance (``read_spef -path u_bank0`` to
``u_bank7``). No flat SPEF is delivered. The bank's SPEF names the nets and
pins inside the bank, and the flat netlist has no bank instance for ``-path``
to name, so the SPEF files are read with ``cgs_top.v`` only.

The flat netlist serves tools that need one module. Each cell and each net
inside a bank carries the path name that the hierarchical netlist gives it
(``u_bank3/_33321_``), and a net across a bank pin takes the name of the
top's net. ``make handoff-flat-equiv`` proves the flat netlist equal to the
routed netlists of both levels with the registers paired one to one (47,949
registers, 578 outputs and the pins of the 128 SRAM instances, with no input
held), and shows that the proof fails on a copy in which the data pins of two
flops of ``u_bank3`` are swapped.

Gate-level simulation of either netlist needs the kit's cell models and the
project's own model of the SRAM, because the kit's model of
``fakeregfile_128x64`` has other ports.

2.1 Abstract and Flat Timing
----------------------------

The top was timed in ``func`` on the bank abstracts, with the bank as a macro
of ``cgs_top.v``, and flat, with the bank's netlist and its SPEF read for
every instance. Both read the layout's own SPEF files, and the figures
differ from those of section 8, which come from the sign-off's extraction.
The following table gives the worst slack in ps of each port group and of
the paths across the bank pins, for setup at SS and hold at FF. It was made
by ``make top-correlation`` among the layout checks of the sign-off run that
the README names.

============================  ==============  ==========  ==============  ==========
Paths                         Setup abstract  Setup flat  Hold abstract   Hold flat
============================  ==============  ==========  ==============  ==========
``ev*`` inputs                24.0            45.4        32.1            17.9
``ev*_ready``                 150.6           104.8       56.0            61.0
``gnt*_ready``                32.3            53.6        38.3            24.2
``gnt*`` outputs              70.4            34.3        46.7            45.8
``ahb_*`` inputs              27.9            49.3        28.1            14.0
``ahb_*`` outputs             97.0            60.8        62.9            68.0
Top registers to bank pins    44.6            43.5        71.4            71.9
Bank pins to top registers    59.3            60.9        66.7            65.7
============================  ==============  ==========  ==============  ==========

The paths across the bank pins agree within 1.6 ps. The port groups move by
21.4 ps at SS and by 14.1 ps at FF on the inputs, and by up to 45.9 ps at SS
on the outputs. A port budget counts from the register nearest the mean
clock arrival, and flat timing takes the banks' registers into that mean,
which moves it from 549.7 ps to 528.3 ps at SS and from 341.3 ps to
327.3 ps at FF. The inputs move within 0.1 ps of the mean's change, so their
change comes from the budgets rather than from the abstracts. The outputs
lose up to 24.4 ps more at SS than the mean moves, which was not traced
further. The
Liberty views of the block and its sign-off count the budgets as the
abstract column does. The ``shift`` mode was not compared.

3. Clocks
=========

``clk`` is the only clock pin. It runs the functional mode at 0.952 ns and the
scan shift mode at 10 ns, as given in the specification, section "Clocks,
Modes and Test". The block is timed with the following margins, and the
jitter of the chip's clock must fit in the uncertainty.

==================================  ==========================
Margin                              Value
==================================  ==========================
Setup uncertainty                   30 ps
Hold uncertainty                    8 ps
On-chip variation, cells and wires  5% early and late
SRAM instances                      10% early and late
Setup corner                        SS, 0.63 V, 100 C
Hold corners                        SS and FF
==================================  ==========================

The clock tree is inside the block. The top builds a trunk up the spine with a
tap at each bank row, and each bank builds its own tree. The top's registers
at each row are delayed by the bank's insertion delay, so that paths across
the bank boundary see matched clock arrivals. In the top's sign-off run that
the README names, the insertion delay from the ``clk`` pin to the top's
port registers averages 557 ps at SS (425 ps at TT, 349 ps at FF), and the
Liberty views carry it in every port arc.

4. Reset
========

``rst_n`` is asynchronous and active low. It needs no timing relation to
``clk``, because it passes a three-stage synchronizer inside the block. It
must stay low for at least 8 rising edges of ``clk``, and ``clk`` must run
during the reset, because every reset inside the block is synchronous. A
shorter pulse is not supported.

After ``rst_n`` rises, the internal reset ends five cycles later and the banks
initialise their SRAMs in 128 cycles, so the block is ready 135 cycles
(128.5 ns) after the first edge at which ``rst_n`` is high: every event input
is ready in the cycle that ends at that edge. The event
inputs accept no event from the sixth edge at which ``rst_n`` is sampled low
until the block is ready.

The AHB-Lite slave refuses a NONSEQ or SEQ transfer whose address phase is
sampled from the third edge at which ``rst_n`` is sampled low up to the first
edge at which it is sampled high again. It answers with one wait state and the
two-cycle ERROR response and performs nothing, so a master that is not reset
with the block learns that the transfer was lost. A transfer sampled after
that edge, up to the end of the initialisation, is held with wait states until
the block is ready and then performed. A bus timeout in the chip must allow at
least 133 wait states (127 ns) for the first transfer after a reset. Outside a
reset, every transfer has one wait state. The cycle-by-cycle behaviour is
given in Ouzel-CGS Interface Description, section "Reset".

5. Scan
=======

The block has 16 scan chains, shifted with ``scan_en`` high on the ``clk``
pin at 10 ns. ``scan_en`` also forces every clock gate on. Chain *i* runs from
``scan_in[i]`` through a share of the top's own flops and then through two
chains of bank *i*/2 to ``scan_out[i]``, as the following table shows.

=======  ==============  ==============
Bank     Top chain       Bank chains
=======  ==============  ==============
*b*      2b              0, then 1
*b*      2b+1            2, then 3
=======  ==============  ==============

Every chain holds 3,302 or 3,303 flops: 236 or 237 of the top's and two
bank chains of 1,533. Each scan flop of the kit has only an inverted output,
so a chain's polarity follows its length: chains 3, 7, 11 and 15 (3,303
flops) invert ``scan_in``, and the others keep its polarity. ``make top-scan`` shifts a pattern through every
chain of the routed netlist.
The SRAMs are not on the chains. The block needs a reset after a scan test
before functional use.

6. Floorplan and Pins
=====================

The floorplan of the routed block is given in the following table.

================================  =====================================================
Item                              Value
================================  =====================================================
Die                               375.84 x 449.28 um
Bank outline                      153.36 x 95.04 um
Spine                             64.8 um wide, on the north-south centerline
Bank rows                         Row r (0 at the south) holds bank 2r on the west,
                                  placed R0, and bank 2r+1 on the east, placed MY
South band                        36.18 um high, input and output registers and merge
Channel between banks             10.26 um, no cells
Routing layers                    Signals M2 to M6 in the banks and M2 to M7 at the
                                  top, rails on M1 and M2, power M8 and M9
PVT keep-out                      60 x 30 um on the south edge, from 70 um to 10 um
                                  west of the centerline, 0 to 30 um high
================================  =====================================================

The top routes signals on M2 to M7 over rails on M1 and M2, and power on M8
and M9 over the whole die, so no layer is left for chip wires across the
block. The keep-out is left for the switch's PVT monitor. No cell and no
signal wire of the block enters it on M1 to M7, while the block's M8 and M9
power straps cross it.

The pins are placed in the windows given in the following table. The LEF
gives each pin's position.

=========================================  =====  ========================================  ========
Pins                                       Edge   Window and order                          Layers
=========================================  =====  ========================================  ========
``ev<i>_valid``, ``_ready``, ``_data``     South  From the east side of the keep-out,       M5, M7
                                                  nearest the spine, in input order
``gnt<i>_valid``, ``_ready``, ``_data``    South  East of the event pins, in output order   M5, M7
``clk``, ``rst_n``                         South  East of the grant pins                    M5, M7
``ahb_*``                                  West   Near the south end, in the south band     M4, M6
``scan_en``, ``scan_in``, ``scan_out``     West   Above the AHB-Lite pins                   M4, M6
=========================================  =====  ========================================  ========

The stream pins (784 for the events, 528 for the grants) and the two south
pins of ``clk`` and ``rst_n`` make 1,314 pins in the about 200 um between the
keep-out and the south-east corner. Spread over two layers, that is a pin about
every 0.3 um on each layer, or every sixth M5 track and every fifth M7 track. No
stream wire passes west of the keep-out.

7. Power
========

The block has one power domain. Each bank has M1 rails, M5 straps across the
SRAMs' supply pins and M6 straps as its supply pins. The top covers the whole
die with M8 and M9 straps 1.5 um wide every 5 um, the keep-out included. Over
each bank a dense M7 mesh joins the bank's M6 pins to M8. The block draws
1.10 W on the testbench's workload (136.3 mW in each bank), in the whole
sign-off runs that the README names.

The chip feeds each rail from bumps on a 50 um grid, with the ``VDD`` and
``VSS`` grids offset by 25 um. The grid is planned for ``VDD`` bumps at
25 + 50n um in x and y from the die's lower-left corner, and ``VSS`` bumps
25 um further on in both directions. The IR-drop analysis takes as sources the M9
points under each 16 um bump, and it counts each SRAM at 2 mW, which makes
32 mW for the SRAMs of one bank and 256 mW for all 128. The limit of 3% static
IR drop per rail is shared between the two levels, because their drops add,
as the following table shows with the drops of those sign-off runs.

=============  ========  ===================================================  =============
Level          Share     Covers                                               Measured
=============  ========  ===================================================  =============
``cgs_bank``   0.75%     The bank's grid, cells and 16 SRAMs, from its M6     0.39% (VDD),
                         pins                                                 0.50% (VSS)
``cgs_top``    2.25%     The M8 and M9 grid from the bumps to the banks' M6   1.35% (VDD),
                         pins, and the top's cells                            1.57% (VSS)
Total          3%        Each rail, ``VDD`` and ``VSS``                       1.74%, 2.08%
=============  ========  ===================================================  =============

8. Port Timing Budgets
======================

The budgets of the specification, section "Timing Budgets", are the external
delays that the chip may use on each side of the block's pins. They count from
the mean clock arrival at the block's port registers, not from the ``clk``
pin. The minimum external delay is 0 in both directions. Each input is timed
as driven by a ``BUFx4_ASAP7_75t_R`` and each output with a 5 fF load. The
time left inside the block is derived in the following table as the period
less the external delay and the 30 ps setup uncertainty, before on-chip
variation.

=====================  ==========  ==============  ===============
Ports                  Mode        Chip side       Block side
=====================  ==========  ==============  ===============
``ev*``                ``func``    475 ps          447 ps
``gnt*``               ``func``    380 ps          542 ps
``ahb_*``              ``func``    520 ps          402 ps
Every port             ``shift``   5,000 ps        4,970 ps
=====================  ==========  ==============  ===============

``gnt<i>_ready`` drives only the skid multiplexer of its output (specification,
section "Grant Path"). In the top's sign-off run that the README names, the
worst port path at SS has +27.1 ps of setup slack (``ev4_data[75]`` into
its input register), the worst AHB-Lite input +35.2 ps (``ahb_hwdata[14]``
into a register), and the worst port hold at FF is +27.5 ps
(``ahb_hwdata[21]``). ``make top-ports`` gives the worst path of
each port group.

9. Grant Latency and Rates
==========================

The grant latency is counted from the cycle in which a demand is accepted at
``ev<i>`` to the cycle in which its first grant is valid at ``gnt<b>``, for an
idle port with free credit, as the specification defines it in section
"Pipeline and Grant Latency". The bound is 14 cycles (13.3 ns at 1.05 GHz) at
every bank. A lone demand takes 7 cycles (6.7 ns) at every bank, since the
event and grant spines have no register stage, and a demand to an idle port
goes ahead of everything that is not a first grant on its way to the pin.
The Interface Description, section "Grant Latency", gives the cycle of the
first grant for each case that the bound covers, and the cases outside it.

The measured latency of each bank is given in the following table. The
figures are the worst of the testbench's ``latency`` run, with a lone demand
while the chip is idle, with the acceptance swept over a scrub claim period
and with the bank's other ports busy with picked grants, and the worst of the
run overall, which is the eighth first grant of an incast that follows a
waiting lane head (a lane with its four first-grant entries taken gives 10),
on the RTL and on the routed netlist from four start states, in the
whole sign-off runs that the README names. ``scripts/netlist_latency.py``
prints these figures and those of the next table from a sign-off run's
folder.

====  ====================  ====================  =====
Bank  RTL                   Routed netlist        Bound
      idle, swept, busy,    idle, swept, busy,
      worst                 worst
====  ====================  ====================  =====
0     7, 7, 7, 14           7, 7, 7, 14           14
1     7, 7, 7, 14           7, 7, 7, 14           14
2     7, 7, 7, 14           7, 7, 7, 14           14
3     7, 7, 7, 14           7, 7, 7, 14           14
4     7, 7, 7, 14           7, 7, 7, 14           14
5     7, 7, 7, 14           7, 7, 7, 14           14
6     7, 7, 7, 14           7, 7, 7, 14           14
7     7, 7, 7, 14           7, 7, 7, 14           14
====  ====================  ====================  =====

The under-load, burst and incast figures are the worst over all banks, as
the testbench reports them, and are given in the following table.

===================================  ====  ==============  =====
Figure                               RTL   Routed netlist  Bound
===================================  ====  ==============  =====
``idle_port_latency_under_load``     10    10              14
``idle_port_latency_burst``          14    14              14
``idle_port_latency_incast``         14    14              14
===================================  ====  ==============  =====

The burst and incast figures of 14 are the eighth of eight first grants on
one output, the case that sets the bound. Burst (b) runs at every bank, and
the incast (eight demands in one cycle to one idle port, one on each input)
runs at every bank in five sizes from 1 to 1,023 units and five lane states,
with a forced scrub and a forced pick waiting among them; each gives 7 to 14
cycles, one grant in each cycle.

The under-load figure is the worst over every demand to an idle port in the
workload run, which applies the uniform load of the specification, section
"Throughput", for 8,000 cycles after 300 cycles of warm-up (about 7,800
demands to idle ports). ``make load-latency`` runs the same load on the RTL
from 144 seeds of 10,000 cycles, about 9,600 demands to idle ports in each. In
its runs on the RTL of commits eb9a0b7 and c87dbcd every demand got its
first grant within 14 cycles except one, in seed 74, which got it after 15 cycles with seven
first grants and one picked grant of its bank ahead of it and its output busy
in every cycle after its lone latency (``runs/load_latency.rst``). The
specification, section "Pipeline and Grant Latency", lists what delays a
demand under load and the cases outside the bound, which include this one.

Under the uniform load of the specification, section "Throughput", the
block must take at least 7,900 events and give at least 5,900 grants per
1,000 cycles, that is 8.3 and 6.2 per nanosecond at 1.05 GHz. The workload
run measured 7,994 events and 5,996 grants per 1,000 cycles. An input
accepts an event only when each bank has a free entry of its queue for it,
which under this load costs about 6 of the 8,000 transfers offered in 1,000
cycles.

10. ECO Procedure
=================

A change after sign-off is made as a metal-only ECO on the signed-off
databases, so that the RTL, constraints and layout scripts of the signed-off
design stay as they are and ``make`` still rebuilds the databases that the
ECO starts from. Release 1.1 was made this way, and its files stay in its
commit (bd3ebdb), from which they are taken for the next ECO:

* ``eco/``: the functional change as patches against the RTL and the
  testbench, one file for each change, applied in name order by
  ``make eco-tree`` to a copy of the checkout in ``build/eco/tree``;
* ``flow/cgs_top/eco.mk``: the targets ``eco-synth`` (the patched RTL
  synthesized as the reference of the equivalence check), ``eco-layout``,
  ``eco-final``, ``eco-equiv``, ``eco-xcheck`` and ``eco-spares-fault``;
* ``flow/cgs_top/eco_reset.tcl``: the layout stage, which finds its anchors by
  query, maps the changed logic onto the nearest unused spare gates of each
  kind (specification, section "ECO Provisions"), reconnects the loads and
  reroutes the touched nets. It adds, removes, moves and resizes no cell, so
  only M1 to M7 and the vias between them change, and it fails when a kind
  of spare runs out or the router leaves a violation;
* ``signoff/cgs_top-eco.toml``: the ECO's own sign-off configuration, with
  the same locked limits, the patched RTL and testbench, and a ``[frozen]``
  table that starts from the signed-off routed database and keeps the base
  layers, placement, pins, outline and clock tree, with the goals
  ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
  at 0 and ``nets_rerouted`` at most at the stage's count.

A gate that the change leaves without load stays placed and becomes a
spare. No buffer insertion or sizing repair runs after the change. The
router may move wires and vias of neighbouring nets without changing their
connections; in release 1.1 it moved those of 129 such nets.

Release 1.2 has no ECO: the change of release 1.1 is in its RTL, and both
levels are built from it through the whole flow. The spare gates of the
specification, section "ECO Provisions", are placed in the release 1.2
layouts as before.
