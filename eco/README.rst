.. ===========================================================================
.. README.rst  Functional ECO for the reset finding C6
.. ===========================================================================

==========================================
Ouzel-CGS ECO: Transfers Refused in Reset
==========================================

This ECO makes release 1.1 of Ouzel-CGS. It is laid out as a metal-only
change of the routed top of release 1.0 and signed off with its own
configuration, ``signoff/cgs_top-eco.toml``. The bank is unchanged.

1. Change
=========

The ECO closes the serious finding of Ouzel-CGS Design Review, section 3,
C6. The requirement is that no port accepts a transfer while the logic
behind it is in reset. In the frozen RTL the AHB-Lite slave answers every
transfer of its reset view with OKAY and performs none, so a master that is
not itself in reset loses its writes without any sign. An event held valid
on ``ev<i>`` is accepted at F+5, the edge that applies the internal reset,
and is then discarded. Edges are counted as in the Interface Description,
section "Reset". F is the first edge that samples ``rst_n`` low, R the first
that samples it high again, and the slave's reset view covers F+2 to R+1.

The slave now answers a NONSEQ or SEQ transfer sampled in the view with one
wait state and then the two-cycle ERROR response, and performs nothing. The
wait state is needed because the slave learns only one cycle later whether
the view has ended. If it has, the transfer was sampled at R+1, after the
pin had risen, and it is held with wait states until the block is ready and
then performed, as before (R5). IDLE and BUSY get OKAY with
``ahb_hreadyout`` high. A transfer held from before the view still sees
``ahb_hreadyout`` forced high in the view's first cycle, so that the IDLE of
a master in reset clears it (S2).

The event inputs take their enable from ``bank_rst_n``, the reset-tree stage
ahead of ``top_rst_n``, as well as from the ready flag. Because
``ev<i>_ready`` is registered, it is then low in every cycle whose closing
edge applies or holds the internal reset. No register, reset or reset
domain is added, every reset stays synchronous, and the slave's state keeps
its three bits. The bank's RTL is unchanged.

The behaviour at the pins is compared in the following table. E is the edge
that samples a transfer's address phase.

============================  ==================================  ==========================================
Case                          Frozen RTL                          With the ECO
============================  ==================================  ==========================================
NONSEQ or SEQ, F+2 to R       Ends at E+1 with OKAY and no        One wait state, then ERROR in the cycles
                              effect                              that end at E+2 and E+3, no effect
NONSEQ or SEQ, R+1 or later   Held until ready, then performed    Unchanged
IDLE or BUSY in the view      OKAY at E+1, ready high             Unchanged
Word transfer open at F+1     Ends at F+2 with OKAY and no        Unchanged
                              effect
Non-word ERROR open at F+1    Cut to one cycle with ready high    Both ERROR cycles are given
                              at F+2
``ev<i>_ready``               High at F+5 if the block was        Low from the cycle that ends at F+5 until
                              ready, and the event taken there    the block is ready, so the last acceptance
                              is lost                             is at F+4
============================  ==================================  ==========================================

2. Patches
==========

``make eco-tree`` applies the patches in name order. Their content is given
in the following table.

====================================  ==================================================================
Patch                                 Content
====================================  ==================================================================
0001-reset-refuses-transfers.patch    ``rtl/cgs_ahb_slave.sv``: state ``STATE_REFUSE`` for a transfer
                                      sampled in the view, which leads to ``STATE_ERROR`` while the view
                                      lasts and to ``STATE_HOLD`` once it has ended. ``ahb_hreadyout``
                                      is forced high in the view only in ``STATE_HOLD``.
                                      ``rtl/cgs_top.sv``: the ingress enable is ``ready & bank_rst_n``.
0002-reset-test-refusal.patch         ``tb/cgs_tb_bench.sv`` and ``tb/cgs_tb_pkg.sv``, described below.
====================================  ==================================================================

The testbench changes are these:

- The bench's AHB master follows the bus through a reset, where it used to
  start sampling at F+7. A master that is not reset sees its address phase
  taken in the view, so the old bench kept driving a transfer that the
  slave had already refused.
- Every NONSEQ or SEQ transfer whose address phase is sampled from F+2 to R
  must end with the two-cycle ERROR response, in every test.
- In the view, ``ahb_hreadyout`` high and ``ahb_hresp`` low are required
  in every cycle without a transfer in its data phase. The old check
  required them in every cycle of the view.
- ``ev<i>_ready`` must be low at F+5 and F+6. The existing check holds it
  low from F+7 until the block is ready.
- In the ``reset`` test, the write during the reset must now be refused
  with ERROR. A new step keeps ``rst_n`` low for 24 edges with a master that
  is not reset. It checks that a NONSEQ write, a NONSEQ read and a SEQ read
  get the ERROR response, that BUSY and IDLE get OKAY at once, that an event
  first offered at F+5 is not taken, that a write sampled at R is refused
  and that the write behind it is held and performed. The registers are
  read back after initialisation.

Every other check of the bench is kept as it was.

3. Layout
=========

``make eco-tree`` makes the patched copy in ``build/eco/tree``, and
``make eco-synth`` synthesizes its top RTL to
``build/cgs_top_eco/synth/cgs_top.v``, the reference netlist of the
equivalence check. ``make eco-layout`` runs ``flow/cgs_top/eco_reset.tcl``
on the routed top database of release 1.0,
``build/cgs_top/final/cgs_top.odb``, which make rebuilds from the frozen
RTL, and ``make eco-final`` extracts the result and writes its netlist, DEF,
SPEF and merged GDS to ``build/cgs_top_eco/final/``.

The mapping was made by hand. Every existing gate keeps its function, and
the changed functions are written as corrections of the existing next-state
terms in the two states that the patch adds or changes, refuse (101) and
error (011). While the bus reset view lasts, the next state of bit 0 equals
the sampled transfer, the AND4 of the bus inputs beside the west edge, so
the gates on that late path sit in the spare group midway between the bus
inputs and the slave. The script finds its anchor points by query: the state,
response, bus reset synchronizer and ingress ready registers, the AND-OR
gates of the old next state, the OR3 behind the ``ahb_hreadyout`` buffers
and the inverter of the capture term on its output, and the net that carries
``ready & top_rst_n`` to all eight ingress ready registers. Each mapped gate
takes the free spare of its kind nearest its place, and the stage fails when
none is left. ``make eco-spares-fault`` runs it on a copy of the routed top
whose AOI21 spares are all taken, where it has to stop with that message.

The OR3 that drove ``ahb_hreadyout`` keeps ``~s0`` and takes ``s1 & s2`` and
``~bus_rst_n & ~s1 & ~s2`` on its other two inputs. That adds a gate level
to a path that had 146.5 ps to spare in release 1.0 (its port group
report), so the decode takes the
state registers' QN outputs directly and every other long wire from them
leaves from a copy. The scan hold buffers on the QN outputs give copies of
``~state`` and ``~bus_rst_n``, and three gates that the change frees beside
the registers are reused: the AND2 of the old error end gives ``s1 & s2``,
and the hold buffer of bit 0 and one of two NOR2 gates that synthesis and
repair had built for the same function drive ``s1`` and ``s2`` to the
spares. The capture inverter takes ``~s0 | ~bus_rst_n | s1 & s2``, the
patched capture term.

No cell is added, removed, moved or resized, fill and decap included, so
only the metal and via layers up to M7 change. A gate that the change
leaves without load would stay placed, its inputs tied to the nearest spare
tie net, and become a spare. In this change every freed gate is reused. No
buffer insertion or sizing repair runs after the change. The router moves
wires and vias of some neighbouring nets to make way, without changing
their connections, and the stage reports them as rerouted.

The stage's report of the release 1.1 run gives the figures in the
following table.

==================================  =============================================
Figure                              Value
==================================  =============================================
Nets touched                        54
Nets rerouted                       183, of them 129 not touched by the change
Spare gates used                    25 of 253, in groups 8, 21, 2 and 10
Spare gates left                    228, and all 23 spare flops
Freed gates reused                  3
Wire of the touched nets            198.2 um before, 1,318.3 um after
Router DRC markers                  0 after one call
==================================  =============================================

The ECO's new nets over the south band of the top, from the bus inputs on
the west edge (left) past groups 2, 21 and 8 to the slave, and the ingress
enable in group 10 (top right), are shown below. The picture is made by
``make doc-pictures``.

.. image:: ../doc/images/cgs_top_eco.png
   :width: 640
   :alt: New nets of the ECO over the south band of the top

The spares used by kind are five ``INVx2``, two ``BUFx2``, five
``NAND2x1``, four ``NOR2x1``, two each of ``AOI21x1``, ``AOI22x1`` and
``OAI22x1`` and three ``OAI21x1``. Group 8 lies 20 um from the state
registers and holds the decode of hreadyout, capture, refuse and error.
Group 21 lies midway between the bus inputs and the slave and holds the
gates on the sampled transfer's path and the next state of bit 1. Group 2
holds the error term of the response, and group 10 the ingress enable.

4. Sign-off
===========

``signoff/cgs_top-eco.toml`` includes the top's locked limits and power
sources. It names the patched RTL and testbench from ``build/eco/tree``
through ``build/cgs_top_eco/cgs_top.json``, which ``make eco-design``
writes from ``designs/cgs_top.json``, and the ECO's netlist, DEF and GDS.
Its ``[frozen]`` table starts from the routed top of release 1.0 and keeps
the base layers, the placement, the pins and their order, the outline and
the clock tree. It holds V7 to V9, which carry the grid alone, and M1 to M7
with the vias between them change. The goals hold ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at most at the stage's count. A ``[[fault]]`` puts the
frozen RTL back into the patched copy, and the ``reset`` test has to fail
on it.

``make signoff`` builds the layouts of release 1.0, applies the ECO and
runs the whole sign-off of the bank (``signoff/cgs_bank.toml``) and of the
changed top after it, since the top's power, drop and levels checks read
the bank's finished run, with the project's own checks.
``make signoff-1.0`` still runs the top's configuration of release 1.0
(``signoff/cgs_top.toml``).

The release 1.1 run of ``make signoff`` (``runs/release_1_1.rst``) ended
``SIGNOFF PASS`` at the release bars for the bank, with 29 checks, and for
the changed top, with 32, in 133 minutes. The changed top closed at +31.2 ps
setup and +22.1 ps hold, against +39.1 ps and +21.8 ps for release 1.0. Its
``frozen`` check found no cell added, removed, resized or moved and 181 nets
rerouted, its ``equiv`` and ``rtl`` checks proved the ECO netlist, and its
fault, the frozen RTL in the patched copy, failed the ``reset`` test.

5. Runs Before Layout
=====================

Before the layout, the patches were simulated and the top was synthesized.
The runs are listed in the following table. The patched copy was made with
``make eco-tree ECO_TREE=build/eco10/tree``, and the frozen copy is the
checkout with 0002 alone applied by ``patch -p1``. Each sign-off run was
``signoff run -j 2 signoff/LEVEL.toml --only design,bench`` with an output
folder of its own under ``build/eco10``, and ends ``SIGNOFF PARTIAL``, which
is no sign-off. No run used more than two threads.

==============================  ===================================================
Run                             Result
==============================  ===================================================
Frozen, ``reset`` test          BENCH FAIL in the simulator, 18 errors
Frozen, top design and bench    design 14 of 14. bench 13 of 15, with ``reset``
                                (17 errors) and ``scrub`` (1 error) failing
``make eco-tree``               Both patches apply
Patched, ``reset`` test         BENCH PASS in the simulator, 3,160 cycles (3,048
                                for the frozen RTL with the frozen bench)
Patched, top design and bench   design 14 of 14 (11 s), bench 15 of 15 (138 s)
Patched, bank design and bench  design 14 of 14 (10 s), bench 15 of 15 (153 s)
Patched, ``make xcheck-fault``  Four-state reset run BENCH PASS. The copy without
                                valid resets still fails.
==============================  ===================================================

The frozen RTL fails the new checks with messages such as these::

    ERROR: cycle 200: ev_ready is 11111111 (ev_valid 00000000) at edge F+5, with the internal reset applied
    ERROR: cycle 543: AHB write of 0x00000008 sampled in the reset view at edge F+6 completed without the two-cycle ERROR response
    ERROR: cycle 696: SEQ read in the reset view: response error 0 two-cycle 0, expected the ERROR response
    ERROR: cycle 843: write sampled at R: response error 0 two-cycle 0, expected the ERROR response

The ``scrub`` test fails there too, because it resets the block in its
course and meets the new check on ``ev<i>_ready`` at F+5.

Every bench figure of the patched top equals the recorded sign-off figure.
The main ones are given in the following table.

================================  ========================
Figure                            Value
================================  ========================
Events per 1,000 cycles           7,999
Grants per 1,000 cycles           6,004
Grant latency, banks 0 to 7       8, 7, 7, 7, 9, 9, 9, 9
Idle-port latency under load      19
Held-grant reclaim cycles         262
Workload cycles                   2,283
================================  ========================

The top was also synthesized with the project's synthesis script and the
signed-off bank abstract, outside the make flow, once from the frozen RTL
and once from the patched RTL. Both runs give 4,822 registers, and the cell
counts are 13,344 and 13,345. The slacks of the changed paths at the slow
corner, with an ideal clock and no wires, are given in the following table.
They show logic depth only, since synthesis moves them by some ps from run
to run.

========================================  ==========  ==========
Path                                      Frozen      Patched
========================================  ==========  ==========
AHB inputs to ``ahb_hresp`` register      249.1 ps    233.8 ps
AHB inputs to the state register          279.1 ps    283.9 ps
State register to ``ahb_hreadyout``       253.6 ps    257.2 ps
Reset tree to ``ev<i>_ready`` registers   681.7 ps    597.4 ps
========================================  ==========  ==========

6. Open Items
=============

The ECO leaves the following weak points:

- Rerouting. The router moved wires and vias of 129 nets that the change
  does not touch, next to its new connections, without changing their
  connections. Holding those wires while the new nets are routed was not
  tried.
- Margins. The paths that the change lengthens close with less slack than
  in release 1.0: the bus inputs to the state registers at +31.2 ps against
  +74.1 ps, and ``ahb_hreadyout`` at +78.3 ps against +146.5 ps in the top
  port group report, and at +13.1 ps in the flat timing of both levels.

- AHB-Lite. The refusal has a wait state before its two ERROR cycles, which
  AHB-Lite allows and which the non-word ERROR already has. A word transfer
  whose data phase is open at F+1 still ends at F+2 with OKAY and no
  effect, because forcing ``ahb_hreadyout`` high there is what lets a master
  in reset clear it. During a refusal ``ahb_hreadyout`` is low inside the
  view, which only a master that is not in reset can cause. A non-word
  ERROR under way at F+1 now holds ``ahb_hreadyout`` low for one cycle of
  the view as well.
- Four-state netlist simulation. In the view the next state of the slave
  now depends on its state, so a four-state run of a netlist from power-up
  keeps the state unknown, and with it ``ahb_hreadyout``, ``ahb_hresp``
  and ``ahb_hrdata``. Synthesis of the patched top warns of unknown values
  at ``ahb_hrdata`` and 25 other points, and the frozen top gives no such
  warning. Silicon and two-state runs from any start settle within three
  cycles of the view, and the four-state RTL run settles at once. Two extra
  flops, loaded from the view and the transfer alone, would remove the
  dependence at the cost of two spare flops.
