.. ===========================================================================
.. design_review.rst  Review findings on the architecture plan
.. ===========================================================================

=====================================
Ouzel-CGS Design Review
=====================================

1. Scope
========

The architecture plan was read against the requirements by readers who had no
part in it. They worked concrete cases through the plan and reported only the
faults that they could show with a failing case. A second reading of the plan
added the cases S1 to S6. The plan and the specification were then changed as
the table says. Serious findings each have a test or a run.

2. Findings
===========

The findings, their fixes and the tests that cover them are listed in the
following table. Test names are runs of the top-level testbench
(``tb/cgs_tb.sv``, selected by ``+test=``) unless another file is named.

=====  ========  =====================================================  ==========================================================  =============================
ID     Severity  Failing case                                           Fix, or reason for none                                     Covered by
=====  ========  =====================================================  ==========================================================  =============================
R1     serious   Eight demands to idle ports of bank 6 in one cycle     A demand to an idle port forms its first grant in its own   ``latency`` (lone demand at
                 give first grants at cycles 12 to 19, and a lone       update with the unit reserved at dispatch; the bank queue   every bank, acceptance swept
                 demand reaches 13 or 14 at the north pair once the     and an empty top queue are passed through; the scrub        over a scrub period)
                 top queue and a scrub claim are counted                claim yields to a waiting event
R2     serious   1,500 B demands with a 1 KB unit leak 548 B per        The reservation travels with the operation; the grant is    ``credit``
                 grant, and a credit size change in flight leaks        min(requested, reserved) and the rest is released in the
                 or creates credit                                      same update
R3     serious   Grants held by output backpressure past the timeout    Bank b's grants leave on output b; the bank age stops       ``scrub``
                 are reclaimed, and the port receives more than its     while an undelivered grant is more than one tick old
                 capacity                                               (see S1)
R4     serious   A pool counter of free credit ignores later writes     The pool counts used credit and the pick checks it          ``credit``
                 of the capacity register                               against the capacity register
R5     serious   An AHB write in the first cycle after reset is         Address-phase registers are not reset and the transfer is   ``reset``
                 dropped but answered OKAY                              held with wait states until the block is ready
R6     serious   Ready bitmaps behind clock gates never see their       The internal reset is part of every gate's enable           ``tb/cgs_xcheck_tb.sv``
                 synchronous reset, so ``gnt_valid`` is unknown                                                                     (four-state simulation)
R7     serious   A spill merge driven by all eight ``gnt_ready``        Fixed mapping of bank b to output b and a two-entry skid    Placed timing at SS on the
                 inputs misses the 380 ps budget                        buffer at each output                                       ``gnt*_ready`` paths
R8     serious   The grant bus cannot pass the keep-out inside the      Every stream pin east of the keep-out; only AHB-Lite and    Floorplan check and top
                 south band (386 tracks against about 620 wires)        configuration wires cross above it                          global-route overflow
R9     serious   Stale ready bits give up to 7,279 empty picks per      The pick skips slots whose grants are in M or X             ``workload`` (EMPTY_PICKS)
                 1,000 cycles and the event rate falls to 7,765                                                                     and ``credit`` (one grant
                                                                                                                                    operation for one unit)
R10    serious   A two-entry lane grant queue is shorter than the       Four entries, with the grants in M and X counted by the     ``backpressure``
                 grants in flight                                       pick
R11    serious   At two lanes the rates fail unless events go first     Events first in the lane, with R9 and R10                   ``workload`` at the chosen
                                                                                                                                    ``LANES``
R12    minor     The north event credit loop of five cycles runs one    Credit returns reach the counters in one cycle without a    ``workload``
                 input at 80% against four entries                      spine register
R13    minor     An echo cuts the weight but not the deficit, and       The echo sets the weight from the level without             ``echo``
                 repeated echoes compound the weight to the floor       compounding and limits the deficit; each refill steps the
                                                                        weight back
R14    minor     A lost unit is never granted again                     A grant-lost event adds its units back to requested         ``echo``
R15    minor     Lost credit on a slot that keeps receiving grants      None in the entry, which has one last-grant time; the       ``scrub`` (reported for
                 returns only a timeout after the flow ends             specification states the limit                              information)
R16    minor     Forwarding by slot alone, a port-wide return clamp     Forwarding compares port and slot, the clamp is the         ``credit``, ``workload``
                 and the three-lane split                               slot's outstanding credit, three lanes take 3, 3 and 2
                                                                        ports
S1     serious   A grant held until tick 120 with a timeout of 100 is   The bank age, used for stamps and aging, stops while the    ``scrub`` (held grant)
                 reclaimed at tick 121, one tick after its delivery     oldest undelivered grant is more than one tick old
S2     serious   An AHB write cut by reset is performed after           While the AHB reset view sees ``rst_n`` low, hreadyout is   ``reset``
                 initialisation with the master's IDLE data of zero     high and every address phase is sampled, so IDLE clears
                                                                        the old transfer
S3     serious   A stream of short demands and returns to one port      A waiting pick is forced once in eight lane cycles, and a   ``starve``
                 starves a slot that waits for the pick                 demand forms its own grant only when its port has no ready
                                                                        slot
S4     serious   In a bank whose other ports fill the lane queues, a    First grants have their own two-entry queue per lane,       ``latency`` (busy bank)
                 first grant waits behind twelve others (21 cycles)     served first by the merge
S5     serious   A slot granted past its 10-bit outstanding field       Requested plus outstanding never exceed 1,023 units, and    ``ahb`` (CLIPPED) and
                 wraps to zero and loses pool credit                    a demand is cut to the room left                            ``credit``
S6     serious   Rounding byte counts to 64-byte units leaks or         Every count in events and grants is in 64-byte units, and   ``credit``
                 double-releases credit                                 the returns of a grant add up to exactly its units
=====  ========  =====================================================  ==========================================================  =============================
