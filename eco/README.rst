.. ===========================================================================
.. README.rst  Functional ECO for the reset finding C6
.. ===========================================================================

==========================================
Ouzel-CGS ECO: Transfers Refused in Reset
==========================================

This ECO is not signed off. It holds the RTL and testbench patches, and
they have been simulated only.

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

3. Verification
===============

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

4. Open Items
=============

The following parts of the ECO procedure of the Integration Notes, section
"ECO Procedure", are not done:

- The layout change, a script on the routed top database that connects
  spare cells to the changed fan-in cones of the slave's state, ready and
  response logic and of the ingress enable, removes the gates left without
  load and reroutes the touched nets. Only the top changes. No spare flop is
  needed.
- The ECO's own sign-off configuration, ``signoff/cgs_top-eco.toml``, with
  its ``[frozen]`` table and the spare cells used, and goals for the
  ``reset`` run and the cells that may move.
- Its sign-off. Gate-level simulation, coverage, mutants, equivalence and
  every layout check are unrun for the ECO.
- The Specification, section "Resets", the Interface Description, section
  "Reset", and Ouzel-CGS Design Review, section 3, C6, still describe the
  frozen behaviour.

The following points are weak:

- Timing. ``ahb_hreadyout`` leaves the block through one more decode of the
  state, against the 0.52 ns port budget, and the AHB inputs pass one more
  select on their way to the state and ``ahb_hresp``. ``bank_rst_n``
  already runs to all eight banks and now also drives the ingress enable
  through one added gate, so the new path is long in wire though short in
  logic. None of this has been timed on the routed database, where the top
  closed at +39.1 ps setup.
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
