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
the table says. Serious findings each have a test or a run. A further
reading of the architecture changes made after these fixes follows in
section 3, and sections 4 to 6 keep the reviews of the later changes of the
first-grant path.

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

3. Later Architecture Changes
=============================

After the fixes of section 2, the specification, the RTL and the layout
departed from the architecture plan in further places. Each such change is
read here once more against the requirements, in the same way as the plan's
review, and a finding is given only with a case that fails. The reading
went through the architecture plan, the findings above, the
specification (Ouzel-CGS Credit Grant Scheduler), the Ouzel-CGS Interface
Description, the Ouzel-CGS Integration Notes, the RTL and the commit
history. The cases marked as simulated were run on a copy of the frozen RTL
with a short directed bench outside the repository, and the other cases
were worked by hand. No check or test was added by this reading.

The requirements are those of the note that starts the banked floorplan and
assembly of Ouzel-CGS. Its parts are named by their opening words (Targets,
Known risks, Deliverable, Verification and sign-off), and its untitled
paragraphs by their subject (design, floorplan and reset paragraphs).
Section titles in quotes belong to the document named before them. A change
is listed where the specification, the RTL or the layout departs from the
plan as it stood after its review, fixes that went beyond their finding
included.

The changes, the cases worked through them and the findings are listed in
the following table. Test names are runs of the top-level testbench, as in
section 2. The edges A, W, F and R are those of the Interface Description.

====  ==========================================  ========================  ======================================================  ================================  ================================
ID    Change and where it is specified            Read against              Cases worked                                            Finding                           Action or test
====  ==========================================  ========================  ======================================================  ================================  ================================
C1    Events carry 36 significant bits. Bits      Design paragraphs         An event with bit 40 set leaves the skid head without   None                              ``echo`` (an echo with reserved
      95:36 are reserved, and an event with one   (96-bit event inputs,     taking a bank credit and counts once. The reserved-bit                                    bits), top sign-off timing
      of them set is accepted, dropped at the     cell estimates), Targets  check sits before the skid register, within the 447 ps
      input and counted in ``MALFORMED``. The     (475 ps input delay)      that the input delay leaves, and holds the worst event
      skid buffer holds 37 bits an entry and the                            path of the top's sign-off (``ev6_data[67]``, +39.1
      spine 33 bits an input, and the top is                                ps). The spine carries 8 x 33 data wires and 64 valid
      planned at its synthesized 13,446 cells                               wires instead of 8 x 96.
      instead of 29,000. Specification,
      "Overview", "Event" and "Ingress and Event
      Spine".

C2    Grants carry a 6-bit ``seq`` and the        Design paragraphs         At bank 6 a grant sent at edge t is in the spine        None                              ``backpressure``, ``order``, and
      32-bit timer value at their entry to the    (64-bit valid/ready       register at t+1 and valid at ``gnt6`` in the cycle                                        the ``seq`` check of every run
      top. The top keeps a four-entry queue and   grant outputs), Targets   that ends at t+3. Taken there, its credit serves a
      a two-entry output skid buffer for each     (380 ps output delay)     send at t+6, so six credits carry one grant per cycle
      bank, and the bank sends only against six                             at the north rows, and the south loop is five. At most
      credits that ``gnt_delivered`` returns.                               six grants stand between the bank register and the
      Specification, "Grant", "Grant Merge" and                             pin, which the queue and the skid buffer hold, so a
      "Grant Path".                                                         held output loses none. A bank has at most 30
                                                                            undelivered grants, six in each lane's two queues and
                                                                            six past its merge, within the 6-bit counts of the
                                                                            bank age.

C3    The register map adds ``ID``, ``STATUS``,   Design paragraphs         A bank of four lanes counts at most 4 in a cycle,       None                              ``ahb``, ``credit`` and
      ``TIME`` and four saturating counters       (registers for weights,   which 3 bits hold, and all banks together at most 32.                                     ``workload`` read the counters
      (``MALFORMED``, ``CLIPPED``,                credit size and timeout)  At that rate a counter saturates after about 134
      ``EMPTY_PICKS`` and ``RECLAIMED``), fed by                            million cycles (0.13 s) and then holds its maximum.
      3-bit counts from each bank.                                          The requirements name no capacity register, so one
      ``POOL_CAPACITY`` is one value for every                              value for all ports breaks none of them.
      port, where the plan named a per-port
      capacity. Specification, "Registers" and
      "Bank Ports".

C4    The plan applied a capacity write from the  Deliverable (the outcome  Simulated. ``CREDIT_SIZE`` was written from 16 to 8 at  Minor. The documented cycle is    Corrected in this release: both
      next cycle. The specification               wherever requests meet    edge W. The bank's pin register holds 8 from W+2 and    one early, so a check that        documents give the cycle that
      ("Registers") and the Interface             on one resource)          the lane's reservation size from W+3, so the first      expects the new size in the       begins at W+3. No run checks the
      Description ("When a Write Takes Effect")                             reservation of 8 units is made in the cycle that        cycle that begins at W+2 fails.   exact cycle, because the testbench
      give the third cycle after the edge W that                            begins at W+3. ``TIMEOUT`` reaches the lanes at W+3 in                                    allows 64 cycles around a size or
      ends the write (the cycle that begins at                              the same way. Every bank still changes in the same                                        capacity change.
      W+2), over two register stages. The RTL                               cycle, and no credit is made or lost, because the
      has three stages, the top's broadcast                                 reservation travels with the operation.
      register, the bank's pin register, and the
      lane register or the pool's room flag.

C5    Every transfer passes the AHB-Lite slave's  Deliverable (ports and    Simulated. A write to ``TIMEOUT`` sampled at edge A     Minor. A check written from the   Corrected in this release: the
      hold state, which came with the fixes of    registers specified       has ``ahb_hreadyout`` low in the cycle that ends at     interface's table expects         Interface Description's table
      R5 and S2, so a word transfer with the      fully enough to verify    A+1 and high in the next, and the register changes at   ``ahb_hreadyout`` high in the     gives the wait state of every
      block ready has one wait state. The         from)                     A+2. A read returns its data in the cycle that ends at  first data-phase cycle and        response. No run checks it,
      Interface Description ("Transfers") gives                             A+2. By the RTL an ERROR response has one OKAY wait     fails.                            because the testbench's master
      a one-cycle data phase with the write at                              state before its two ERROR cycles. A read directly                                        takes any number of wait states.
      A+1, and a two-cycle ERROR response.                                  behind a write still returns the new value.

C6    The internal reset is applied five edges    Reset paragraph (no port  Simulated, with ``rst_n`` sampled low from edge F. An   Serious for the bus. A master     Closed in release 1.1 by a
      after the pin (three synchronizer and two   accepts a transfer while  event held valid on ``ev1`` is accepted at F+5, the     that is not itself in reset has   metal-only ECO of the top, with
      tree stages), and the minimum reset is 8    the logic behind it is    edge at which the internal reset is applied, and is     its writes answered OKAY and      the patches 0001 and 0002 in
      cycles. The AHB-Lite slave has a reset      in reset)                 discarded. An AHB-Lite write to ``PRESCALE`` whose      lost, as in R5. Minor for the     ``eco/``. A NONSEQ or SEQ
      view on its own two-stage synchronizer, in                            data phase ends at F+8, with the reset applied,         event inputs, one event at F+5,   transfer in the view gets the
      which ``ahb_hreadyout`` is high and every                             completes with no wait state and OKAY, and              which the reset discards in any   ERROR response, IDLE and BUSY
      transfer completes with OKAY and no effect                            ``PRESCALE`` reads 1050 after the reset. At the         case.                             keep OKAY, and ``ev<i>_ready``
      (S2). The plan held bus transfers with                                minimum length this holds for every data phase that                                       falls one tree stage earlier.
      wait states until the reset and the                                   ends from F+5 to R+1, at least five edges.                                                ``reset``, run on the RTL and on
      initialisation had ended. Specification,                                                                                                                        the ECO netlist, and the ECO's
      "Resets", and Interface Description,                                                                                                                            sign-off run. Release 1.0 keeps
      "Reset".                                                                                                                                                        the fault.

C7    ``requested`` and ``outstanding`` have 10   Design paragraphs (the    A 1,500 B demand is asked as 24 units and granted as    Minor. A demand beyond the        Corrected in this release: the
      bits of 64-byte units, a slot's requested   block tracks which        16 and 8, with the pool whole. A source with 100 KB to  slot's room is dropped without a  Interface Description gives
      and outstanding units together are held to  sources want to send and  send asks for 1,600 units on an idle slot.              sign to its source.               sources the rule of at most 1,023
      1,023 (65,472 B), and a demand is cut to    grants a kilobyte at a    ``requested`` becomes 1,023, ``CLIPPED`` counts one,                                      units asked and not yet returned
      the room left and counted in ``CLIPPED``    time)                     and the slot is granted 1,023 units in 64 grants. The                                     on a slot. ``ahb`` and ``credit``
      (S5, S6). The plan gave the four fields 32                            other 577 units are never granted, and nothing at the                                     check the cut and its count.
      bits between them. Specification, "Units                              grant output tells the source, while the event's units
      and Conventions", "Slot Entry", "Events"                              field allows 65,535.
      and "Slot Limit".

C8    Returns reach the pool one cycle after      Known risks (credit       Capacity 32 and credit size 16 with nothing used.       None                              ``credit``
      execute, and the room flag of each port is  check and decrement in    Picks of two slots of one port in cycles t and t+1
      formed a cycle ahead from the cycle's own   one cycle, back-to-back   both reserve, and the third is refused, so one port is
      reservation. Specification, "Pool", and     grants of one port)       granted on back-to-back cycles. A return of 16 units
      Interface Description, "Pools".                                       whose update ends at edge E lets a pick dispatch in
                                                                            the cycle that ends at E+2, one cycle later than a
                                                                            release in execute would. A credit size change from 16
                                                                            to 8 with grants in flight grants at most 16 units
                                                                            each and releases the rest.

C9    A demand forms its own first grant only     Targets (at most 14       Simulated. A lone demand to bank 6 gives 9 cycles. One  Serious, reopened after           Closed in release 1.2 by the
      when its port has no ready slot, the pool   cycles at every bank for  event on each input in one cycle gives 16 cycles, with  release 1.1: the requirements     first-grant class and spines
      has room and the lane's two-entry           an idle port with free    the demand to idle port 48 on ``ev0`` and data-landed   name no condition on other        without registers (section 4):
      first-grant queue has room, and the merge   credit), Known risks      events on ``ev1`` to ``ev7`` for port 49, which shares  traffic. The plan's own           goals ``idle_port_latency_*``:
      serves first grants ahead of the lane       (north pair)              lane 0, because the lane's round robin takes input 0    condition was the fault.          ``under_load`` 10, ``burst`` 14,
      queues (S3, S4). A pick that waited seven                             last. The same case at bank 2 gives 14. A forced pick                                     RTL and netlist; ``latency``
      cycles and a scrub claim that waited eight                            and a forced scrub in the wait can add one cycle each.                                    checks every burst demand
      go ahead of events. The bound is defined                              ``latency`` measures at most 8 and 9, its phase with
      for a demand that is the only event on its                            the other ports busy with picked grants included.
      input and is claimed also while the bank's
      other ports are busy, where the plan also
      asked that the demand be the only traffic
      in its bank. Specification, "Grants and
      the Path Pick", "Lane Pipeline", "Grant
      Merge" and "Pipeline and Grant Latency".

C10   Deficits count grants in 6 bits. A refill   Design paragraphs         With every weight at 4, a round gives four grants to    None                              ``echo``, ``paths``
      adds each weight up to 63 and then steps    (deficit-weighted round   each path. An echo of level 2 on path 3 with deficit 3
      each weight one toward its configured       robin, echoes cut the     sets weight 1 and deficit 1, and the next refills give
      value, and an echo sets max(1, W >>         path's weight)            path 3 one, two, three and then four grants a round.
      level), or 1 at level 3, and caps the                                 An echo of level 0 restores the configured weight at
      deficit at the new weight (R13 in detail).                            once, and a weight of 15 at level 1 becomes 7. No
      Specification, "Events" and "Grants and                               weight falls to 0, so a refill always leaves a path.
      the Path Pick".

C11   ``last`` holds a 9-bit bank age rather      Design paragraphs (the    A busy lane scrubs at least once in 32 cycles, so a     None                              ``scrub`` (held grant, exact
      than a timer value, and the age stops       scrubber reclaims credit  sweep of 256 positions takes at most 8,192 cycles, 128                                    reclaim cycle)
      while an undelivered grant carries an       whose data never          ticks at the minimum prescale (256 ticks for 512
      older stamp (S1). ``TIMEOUT`` has 8 bits    arrived)                  positions at two lanes). A slot seen at age 254 with
      with a floor of 2, ``PRESCALE`` a floor of                            ``TIMEOUT`` 255 is seen again at age 254 + 257 = 511
      64, and a scrub claim is forced after                                 at most, below the wrap at 512. A grant stamped 5 and
      eight cycles. The plan kept the stamps of                             held 120 ticks with ``TIMEOUT`` 100 stops the age at
      the undelivered grants. Specification,                                6, and its slot is reclaimed 99 to 100 ticks and at
      "Scrubber and Bank Age" and "Lane                                     most one sweep after delivery.
      Pipeline".

C12   Every bank port group gets 571 ps outside   Known risks (every bank   ``ev_credit`` has the longest top side, 460 um of wire  None                              Bank sign-off port checks, flat
      the bank and 381 ps inside, after its top   port its own budget,      at 0.45 ps/um, 100 ps of logic and 30 ps of setup, 337                                    timing and the correlation run
      side was derived at the worst bank, where   flat timing across both   ps against 571 ps. Inside, 351 ps after the
      the plan derived each port's budget from    levels)                   uncertainty are left for a pin register and its wire.
      its distance. Specification, "Timing                                  On the abstracts the paths across the bank pins have
      Budgets".                                                             +142.6 ps (top to bank) and +100.4 ps (bank to top),
                                                                            within 1.5 ps of flat timing.

C13   The outlines follow the synthesized bank:   Targets (62%              The bank's cells and SRAMs, 9,018.0 um2, fill 61.87%    None                              Floorplan checks of both levels
      a core of 153.36 x 95.04 um, a die of       utilization, channels at  of its 14,575.3 um2 core. 36.18 + 4 x 95.04 + 3 x
      375.84 x 449.28 um, channels of 10.26 um,   most 12 um), floorplan    10.26 + 2.16 gives 449.28 um, 1.20 times the width.
      a south band of 36.18 um and a spine of     paragraph                 The keep-out spans 70 to 10 um west of the centre, so
      64.8 um, where the plan had about 155 x                               it is centred 40 um west, and the strip from its top
      95, 378 x 450, 10 and 36 um.                                          to bank row 0 is 6.18 um, as R8 took it. The 1,314
      Specification, "Floorplan and RTL Freeze".                            stream pins in the 196 um east of it fall one every
                                                                            0.30 um on each of M5 and M7.

C14   The top has a dense M7 mesh over each       Targets (layers, static   The bank's 0.40% and the top's 1.32% (VDD) and 1.55%    None                              Sign-off grid and drop checks of
      bank, with straps at the ends and the       IR drop at most 3% per    (VSS) add to 1.72% and 1.95%, each level within its                                       both levels, top floorplan check
      middle of the banks' M6 supply pins, and    rail), floorplan          0.75% or 2.25% share. M7 over the banks had carried
      M8 and M9 straps 1.5 um wide every 5 um,    paragraph (power crosses  290 um of top signal wire before the mesh. The
      where the plan had M8 and M9 straps with    the keep-out on M8 and    keep-out has obstructions on M1 to M7 that reach 1 um
      vias down to M7 and the banks' pins.        M9)                       past it, so only M8 and M9 cross it.
      Integration Notes, "Power".

C15   Both levels carry spare groups of twelve    Targets (full scan, SLVT  8 x 32 + 23 = 279 spare flops stay off the 16 chains,   None                              Top scan check (reports the
      RVT gates, one spare flop and a tie cell,   at most 28%),             which hold 2,909 or 2,910 flops each. With D low and Q                                    spare flops), SLVT check,
      about 1% of their cells (384 and 276        Deliverable (every cell   open they hold no state of the design, and the                                            sign-off of both levels
      spares). The gates are ``dont_touch``, and  serves the function),     four-state check sees no unknown control output. SLVT
      the flop is clocked with D tied low and     Verification and          is 15.9% of 334,778 cells, and 16.1% without the 3,627
      kept off the scan chains. A repair stage    sign-off (ECO on the      spare and tie cells. The repair added 215 hold buffers
      follows detailed routing at both levels.    frozen database)          in the bank, and the top closed at +39.1 ps setup and
      Specification, "ECO Provisions", and                                  +21.8 ps hold after it.
      Integration Notes, "ECO Procedure".
====  ==========================================  ========================  ======================================================  ================================  ================================

C6 is the one serious finding that release 1.0 leaves open. Its AHB-Lite
slave completes transfers with OKAY while the registers are in reset, which
the reset paragraph of the requirements rules out, and an event input
accepts one event at F+5. The fix changes the frozen RTL, so release 1.1
makes it as a metal-only ECO of the routed top by the procedure of the
Integration Notes, section "ECO Procedure". The ECO has its own sign-off, in
which the ``reset`` test runs on the patched RTL and on the ECO netlist. No
serious finding is open in release 1.1. The frozen RTL and the layout of
release 1.0 keep the fault.

C4, C5 and C7 were faults of the documents, which now give the cycle at
which configuration takes effect, the wait state of every bus transfer and
the slot limit as a rule for sources. C9 was first met by narrowing the
bound to the plan's condition; read for any traffic, as the requirements
state it, the bound was not met, so C9 was reopened as serious and is closed
in release 1.2 by the change that section 4 reviews, with the two latency
goals of the top passing on the RTL and the routed netlist. No test of the
bench checks the rules that C4 and C5 ask for. The bench checks those of C6
in every test since release 1.1.

The clock structure, the SRAMs and their wrapper, the mirrored placement of
the banks, the four lanes, the queue depths and the scan chain plan are as
the architecture plan gives them, so they are not listed.

4. Review of the First-Grant Class (Release 1.2)
================================================

Release 1.2 reopens C9 as serious, since the requirements bound the latency
for an idle port with free credit and name no condition on the traffic of
other ports and inputs. The specification was changed first (sections
"Grant", "Grants and the Path Pick", "Bank Ports", "Event Queues and
Dispatch", "Lane Pipeline", "Grant Merge", "Ingress and Event Spine", "Grant
Path", "Timer", "Pipeline and Grant Latency" and "Timing Budgets"), and that
text was read against the requirements by one reader who had no part in it
and was given only the requirements and the changed specification. The
reader worked the cases by hand, cycle by cycle, and ran nothing. The text
read was the first version of the change, with two-entry first-grant queues,
first-grant demands ahead of forced operations and seven-cycle exceptions in
the merge and the output queues.

The reader found these cases to meet the bound: a lone demand (7 cycles),
burst (a) with the demand on any input (7), burst (b) at four lanes with no
picked grant waiting (7 to 14), burst (c) (7), all of them over the 32
cycles of a scrub claim period, the credit loops of both grant classes (one
grant per cycle with four credits, no queue overflow with the skid buffer
full), the ordering rules within a class and the order of ``seq`` and
``time`` on an output. The findings, the changes made for them and what
covers them are listed in the following table.

====  ========  ===============================================  =======================================================  ====================================
ID    Severity  Failing case                                     Change, or reason for none                               Covered by
====  ========  ===============================================  =======================================================  ====================================
F1    serious   Eight demands of 16 units from eight inputs to   Four first-grant entries in each lane, so the lane       Not covered by a test. The bench
                one idle port in one cycle: demands beyond the   takes one first-grant demand in each cycle and the       measures only the first demand of
                two first-grant entries of the lane are granted  eight first grants leave in cycles 7 to 14, when each    such a group, as the port has
                by the pick, at 11 to 19 cycles.                 demand is at most ``CREDIT_SIZE``. Open for larger       requested units for the others.
                                                                 demands: once the first grant leaves a remainder, the
                                                                 port has a ready slot and later demands go to the
                                                                 pick. Deciding eligibility when the demand enters its
                                                                 queue would close it and was not done.
F2    serious   Burst (b) at two lanes gives 15 cycles.          The four first-grant entries of F1 let a lane of four    Not run: the design is built and
                                                                 ports take its four demands in consecutive cycles.       verified at four lanes only.
F3    serious   Burst (b) while picked grants still wait in the  The exceptions of the merge and of the output queues     ``burst`` covers burst (b) with no
                bank: the merge's seven-cycle exception splits   now take eight cycles, so eight first grants in a row    picked grant waiting. The case with
                the burst and the last grant comes at 15.        are never split.                                         a backlog is not run.
F4    serious   A demand behind one earlier event of its own     None. Only queue heads are taken, which keeps the        Specification, "Pipeline and Grant
                input, in the bank's queue or the input's skid   order of one input's events; the specification now       Latency", and the Interface
                buffer, is granted after 15 to 16 cycles.        names this delay and claims the bound for the cases of   Description, "Grant Latency". The
                                                                 its table and the uniform load.                          uniform load includes such cases.
F5    serious   Two bursts (b) to one bank six cycles apart      None possible: one output carries one grant per cycle.   Specification, "Pipeline and Grant
                give at least 16 cycles in any design.           The specification states that the bound is claimed for   Latency". The traffic envelope is
                                                                 its cases and measured under the uniform load.           a question for the requirements.
F6    moderate  A pin register ahead of the bank queue would     The specification now says that the pin register is the  ``latency`` (7 cycles at every bank,
                make the lone latency 8 cycles.                  queue's newest entry and its head when the queue is      checked exactly)
                                                                 otherwise empty, as the RTL builds it.
F7    moderate  A first-grant demand that forms no grant: when   Its place is freed as it leaves X. The bound on the      ``starve``
                its entry is freed was undefined, and either     priority no longer rests on the entries: it is withheld
                reading broke a bound of the lane.               after three first-grant demands taken while other
                                                                 operations wait, until the lane takes another one.
F8    moderate  Terms that decide outcomes were undefined:       Defined in "Lane Pipeline", "Grant Merge" and "Grant     ``burst``, ``starve``
                when an entry is free, what "could have been     Path": an entry is free when the queue's entries and
                sent" means, whether a grant passed through an   the first-grant demands in M and X are fewer than four;
                empty queue returns a credit, when a port is     a picked grant could be sent when one waits and a
                judged idle.                                     credit is held; a passed-through grant returns its
                                                                 credit; idle is judged in the dispatch cycle.
F9    minor     The grants of one slot can leave out of the      Stated in the Interface Description, "Requests that      ``order``
                order of their updates across the two classes.   Meet".
====  ========  ===============================================  =======================================================  ====================================

The design read by the reviewer was changed after the reading in the ways
the table gives, and in one more: first-grant demands go ahead of forced
scrubs and forced picks, which keeps the latency of every case of the table
at its figure, and the bounds of the lane follow from the withheld priority
(a claimed scrub within 11 cycles, a possible pick within 11 and a queue
head within 72).

A second reader, again given only the requirements and the specification,
read that version in the same way. Every case of the specification's latency
table held at four lanes, over every phase of the scrub claim period, also
with a forced scrub and a forced pick waiting; the two credit classes carry
one grant per cycle and cannot overflow the top's queues. The findings and
what was done for them are listed in the following table.

====  ========  ===============================================  =======================================================
ID    Severity  Failing case                                     Change, or reason for none
====  ========  ===============================================  =======================================================
G1    serious   Eight demands of twice ``CREDIT_SIZE`` to one    None; this is F1's open case, now stated as outside the
                idle port in one cycle: the later ones go to     bound in the specification and the Interface
                the pick, at up to 22 cycles.                    Description.
G2    moderate  Eight demands of ``CREDIT_SIZE`` to one idle     Stated: the claim of 7 to 14 cycles for this case now
                port with a forced scrub waiting: the priority   requires no forced operation waiting, and the withheld
                is withheld after three and the last comes at    cycle is named.
                15.
G3    moderate  The merge's eight-cycle count runs over first    Stated in "Grant Merge": such a burst can be split once;
                grants sent before a burst and can split it.     one that starts after a cycle with no first grant is not.
G4    moderate  A forced scrub gave the priority back, so a      Changed in the RTL and the specification: a forced scrub
                queue head could wait 87 cycles, not 72.         leaves the priority withheld, which the reader showed
                                                                 makes 72 hold.
G5    minor     The same made the pick bound 14, not 11.         The change of G4.
G6    moderate  "One cycle for each earlier event of its own     Reworded: such events add the time that they wait, up to
                input" understates a wait behind an event for    the bound for a queue head each.
                a busy lane.
G7    moderate  Rule 4 said a demand taken there only marks its  Reworded: a demand taken by rule 4 forms a first grant
                slot ready, against the paragraph after it.      when its port is idle and an entry is free.
G8    moderate  An event in the pin register with the other      Stated: the top sends only against a free entry, so the
                three entries full had no defined place.         event waits in the pin register.
G9    minor     Section 9 still spoke of two first-grant         Corrected to four.
                entries.
====  ========  ===============================================  =======================================================

A third reader, given only the requirements, the specification and the
Interface Description's sections "Grant Latency" and "Requests that Meet",
read the changes G4 to G9 after the release 1.2 run, by hand and cycle by
cycle. G5, G8 and G9 hold as written, and the figures of G4 (a claimed scrub
within 11 cycles, a possible pick within 11) follow from the rules. The reader
confirmed every case of the latency table, burst (b) with the first-grant
credit loop at one grant per cycle, the case of eight demands of
``CREDIT_SIZE`` to one idle port with one forced operation waiting (15
cycles), and 67 cycles for a waiting head that is not a first-grant demand.
The findings are listed in the following table. Each change is to the text of
the specification and the Interface Description only, so that they state what
the RTL of release 1.2 does, and no RTL was changed for them. The latency
run of the testbench was then extended: it checks the eight demands of
``CREDIT_SIZE`` to one idle port at every bank, also swept over a scrub claim
period (2,560 demands, 7 to 14 cycles), and measures H2's first case at every
bank (23 cycles, 24 with a scrub forced among the picks). It also sets up
eight demands of ``CREDIT_SIZE`` to one idle port with a forced scrub, a
forced pick and both waiting, at every bank, and checks 15, 15 and 16 cycles
and that the forced operation was taken among them (H1). H6 is covered by no
test.

The forced-scrub cases failed on the RTL of release 1.2 at every bank: the
last grant came at 14 cycles and no scrub was taken among the eight. The
scrubber's wait count ran on past eight, so a claim was forced in one cycle
only; a first-grant demand taken in that cycle left the claim unforced for
another 16 cycles, and a lane that takes such demands in every cycle could
miss the 11-cycle bound of "Lane Pipeline" in claim after claim. The count
now stops at eight, so a forced claim stays forced until a scrub is taken
(commit a8d5403), and the cases give 15 and 16 cycles as the specification
states. The reference model already kept a forced scrub waiting until it was
taken.

====  ========  ===============================================  =======================================================
ID    Severity  Failing case                                     Change
====  ========  ===============================================  =======================================================
H1    moderate  Eight demands of ``CREDIT_SIZE`` to one idle     Stated in "Pipeline and Grant Latency": one cycle for
                port with a forced scrub and a forced pick both  each forced operation taken, 16 with both.
                waiting: three are taken, then the scrub (the
                priority stays withheld), then the pick, and
                the last grant comes at 16, not 15.
H2    moderate  G1's case is worse than 22: with slot numbers    Figures stated in "Pipeline and Grant Latency"; the
                that make the pick pass the last demand's slot   case stays open (F1).
                before its ready bit shows and wrap, 23 cycles
                with the lane otherwise idle, 32 with the
                lane's other port busy with picked grants.
H3    moderate  Eight demands of ``CREDIT_SIZE`` to one idle     "With room in the pool for every one of them" added to
                port whose pool has room for only one: the       the claim in both documents.
                later seven are not first-grant demands and
                wait for returned credit.
H4    moderate  A scrub forced in the cycle that ends at         Interface Description, "Scrub Walk and Reclaim Cycle",
                R+45+32j can follow three first-grant demands,   gives both; the specification counts the scrub wait as
                so it comes by R+48+32j; the Interface           the pick wait (11 cycles).
                Description gave R+45+32j only.
H5    moderate  The Interface Description said demands to idle   "Requests that Meet" states the exception.
                ports go before every other event; after three
                of them with another operation waiting, an
                event can go first.
H6    moderate  The 72-cycle bound for a queue head assumed      "Lane Pipeline" now claims 72 only for a head that is
                that every rule 1 take counts; for a head that   not a first-grant demand and names this case with its
                is a first-grant demand and stops being one      figure, without a bound.
                while it waits, the takes of other such demands
                need not count. Worst case found by hand: 69
                cycles.
H7    minor     An event that waits in the input's skid buffer   Added to the latency sum in "Pipeline and Grant
                for a free queue entry adds two cycles of        Latency".
                credit return that the latency sum left out.
H8    minor     "Whatever the other ports and inputs carry"      The bound is claimed for the cases of the table and the
                contradicted the later statement that the bound  uniform load.
                cannot hold for every traffic.
H9    minor     The Interface Description's 7 cycles "unless     Withheld cycles added in "Grant Latency".
                other first grants come before it" left out
                withheld cycles (8 cycles with three zero-unit
                first-grant demands and a forced scrub ahead).
H10   minor     G7's "its port is idle" was a third wording of   Rule 4 now refers to the conditions of section 7.2, and
                the first-grant condition, with a different      such a demand counts among the first-grant demands in M
                outcome while an earlier first grant is in M.    and X, as the RTL does.
H11   minor     A pin-register head not taken in its first       It moves into the other three entries as soon as one is
                cycle had no stated place.                       free.
H12   minor     "A queue head that is not a first-grant demand"  Both reworded to the RTL's conditions.
                was not limited to heads addressed to the lane,
                and "a picked grant or a scrub that was not
                forced" could exclude forced picks.
====  ========  ===============================================  =======================================================

5. Review of the Incast Change (Release 1.3)
============================================

Release 1.2 left F1, G1, G2, H1, H2 and H6 open: eight demands to one idle
port in one cycle missed the 14-cycle bound once a demand left a remainder
(23 cycles measured for eight demands of twice ``CREDIT_SIZE``) or a forced
scrub or pick waited (15 and 16 cycles), and a head that stopped being a
first-grant demand had no bound. Such an incast is the traffic that a
receiver-driven transport is built for, and the requirements bound the
latency of every demand to an idle port with free credit, so release 1.3
changes the design. A demand's class is fixed when it enters its bank's
queue, the first-grant priority is withheld only after eight first-grant
demands taken while another operation waits, forced scrubs and picks leave
it withheld, and the bounds of the lane were derived again (specification,
sections "Grants and the Path Pick", "Event Queues and Dispatch", "Lane
Pipeline" and "Pipeline and Grant Latency").

The changed specification was read against the requirements, before the RTL
was changed, by one reader who had no part in it and was given only the
requirements and the specification. The reader worked the cases by hand,
cycle by cycle, and ran nothing: incasts of every size with a forced scrub
and a forced pick waiting at every phase of the claim period, an incast
followed by a burst, streams of incasts to a lane's two ports, and a claimed
scrub in each. The text read judged the class in the event's first cycle in
the pin register. The RTL judges it one cycle earlier, as the event reaches
the pins, and the specification now says so: placed with the judgment in the
pin-register cycle, the bank missed setup by 67 ps on the dispatch path, and
with it at the pins it met setup by 20 ps at placement. No case of the
reading depends on that cycle.

The reader found these cases to meet the bound: a lone demand (7 cycles,
also over a claim period and with the bank's other ports busy with picked
grants), burst (b) at four, three and two lanes, also with a forced scrub and
a forced pick in every lane, the incast on distinct slots at each size (7 to
14), the incast with a forced scrub and a forced pick waiting at each claim
phase (the last grant at 14, the scrub and the pick each within 16 cycles),
the incast with the lane's other port busy with picked grants (not split),
an incast followed by a burst twelve or more cycles later, and streams of
incasts ten or more cycles apart. No stream broke the bounds of a claimed
scrub (16 cycles), a pick (16) or a queue head (86). The findings, the
changes made for them and what covers them are listed in the following
table.

====  ========  ===============================================  =======================================================  ====================================
ID    Severity  Failing case                                     Change, or reason for none                               Covered by
====  ========  ===============================================  =======================================================  ====================================
J1    serious   An incast fills its output for eight cycles, so  None possible: one output carries one grant per cycle,   Specification, "Pipeline and Grant
                a lone demand to another port of the bank        so nine first grants in eight cycles delay one of them   Latency", list of cases outside the
                accepted one cycle after it pushes one incast    past 14. The bound is claimed when no other first grant  bound. Not run.
                demand to 15 (its lane finds its four            of the bank meets the case, and both cases are listed
                first-grant entries taken and the demand goes    outside it. Eight first-grant entries would keep the
                to the pick), and one accepted the cycle before  demand on the first-grant path but not within 14, and
                it, with a picked grant waiting, makes the       were not added.
                merge's exception split the incast (15).
J2    serious   Burst (a) allowed first-grant-class demands to   Burst (a) now requires the seven others to be of no      ``latency`` (burst (a) with
                a port with a demand in flight among the seven   first-grant class, as the testbench sets it up.          events that are not demands to
                others; they go first and the demand comes at                                                             ports without a ready slot)
                14, or 15 with a picked grant waiting.
J3    serious   Whether a demand cut to nothing forms a first    Stated: a first grant is the smaller of the requested    ``latency`` (incast of 1,023
                grant was ambiguous once first-grant demands     units after the demand's add and the reservation, and    units to one slot)
                can meet a slot that already asks: eight         only a slot with none after the add gives no grant, as
                demands of 1,023 units to one slot gave eight    the RTL does.
                first grants or one.
J4    serious   Whether the pick skips a slot whose first-grant  Stated: the pick skips every slot with a grant           ``latency`` (incast cases, where
                demand is in M or X was unstated, and the two    operation in M or X, first-grant demands included, as    the remainders are picked while
                readings give different grants.                  the RTL does; the three-cycle statement is limited to    later demands are in flight)
                                                                 the pick.
J5    moderate  The cases outside the bound were vague for an    The list now names a second incast or burst (b)          Specification, "Pipeline and Grant
                incast followed by a burst: it fails up to       accepted fewer than eight cycles after the first, or     Latency". Not run.
                seven cycles apart, and at eight with a picked   eight cycles after it while a picked grant waits.
                grant waiting.
J6    moderate  Two forced scrubs can be 24 cycles apart, not    Restated with ceilings: at most ceil(W / 32) forced      ``starve`` (stream of incasts,
                32. The 86-cycle head bound still holds with     scrubs in W cycles; the head waits at most 85 cycles     worst head wait against 86)
                ceilings (85 cycles of waiting).                 and is taken in the 86th.
J7    moderate  A grant-lost event in flight makes a slot        The idle port now also excludes a grant-lost event in    Specification and Interface
                ready, so a demand to a port that the            flight.                                                  Description, "Grant Latency".
                definition called idle missed the first-grant
                class (10 cycles, more behind other first
                grants).
J8    moderate  The cycle in which a returned credit can be      Stated: a credit spent in cycle t can be spent again     ``latency`` (incast cases, one
                spent, and whether an entry counts in the        from t+4, and an entry counts as taken up to and         grant a cycle through the merge)
                cycle that its grant leaves, were unstated;      including the cycle in which the merge sends its grant,
                with one spare entry they decide the class of    as the RTL does.
                an incast demand.
J9    minor     "Served in that cycle like any other head" can   Reworded: it counts as any other head for rule 4.        None needed.
                be read as "taken in that cycle".
J10   minor     "Each lane takes its two demands" assumes four   Reworded to the demands of its own ports.                None needed.
                lanes.
J11   minor     A sweep takes at most 257 ticks with the wait    Corrected.                                               None needed.
                of a claim, not under 256.
J12   minor     A demand's class can be old after a long wait,   Stated as intended; the pick's bound is stated for a     None needed.
                and the 16-cycle pick bound holds only for a     pick that stays possible.
                pick that stays possible.
====  ========  ===============================================  =======================================================  ====================================

The RTL was then changed as the specification states (commit 6314d75). The
testbench, written from the specification by an engineer who did not write
the RTL, closes the earlier findings as follows. F1, G1 and H2 (demands of
more than ``CREDIT_SIZE`` to one idle port) and G2 and H1 (a forced scrub or
pick waiting) are closed by the top's goal
``bench_max_idle_port_latency_incast``: the ``latency`` run sets up the
incast at every bank in five sizes and five lane states, over the claim
period as its notes state, checks every demand at 7 to 14 cycles, one in
each, and measures 14 on the RTL, where the RTL before the change (that of
commit d1d0438) gives 42 (``runs/incast_latency.rst``). H2's slot-pointer case and J3's
eight demands of 1,023 units to one slot run there too. H6 is closed by the
bound of 86 cycles, which now holds for every head of either class: the
``starve`` run streams incasts to one lane and measures 66 cycles at worst.
That check and the run's gap between picked grants (21 cycles against 33)
were seen to fail with their bounds lowered, not on a changed design; the
withheld priority itself is caught by the run's first-grant stream, which
fails on an RTL whose priority is never withheld. A scrub cannot be seen at
the pins, so the 16-cycle bounds of a claimed scrub and a pick are checked
on the RTL by ``make lane-bounds``, which probes every lane in the trace
build of the testbench: 16 cycles for each at worst, and it fails on a copy
of the RTL whose priority is withheld only after 12 demands (18 cycles).

6. Review of the Queue, Dispatch and Merge Change
=================================================

After release 1.3 the bank's event path was changed so that the 14-cycle
latency of a demand to an idle port holds under the uniform load. Each
input's four-entry queue in a bank now gives up its entries out of order
(eligible entries, lane heads, holding entries, credits paid back one a
cycle), the input's skid buffer became an input register whose
``ev<i>_ready`` is set from every bank's free entries, and rule 1 and the
merge serve first grants oldest first. A demand that found its lane's four
first-grant entries taken still left its grant to the pick (15 to 29
cycles), so a lane head of the first-grant class now waits for a free
entry. The specification was changed first (sections "Grants and the Path
Pick", "Scrubber and Bank Age", "Event Queues and Dispatch", "Lane
Pipeline", "Grant Merge", "Ingress and Event Spine", "Grant Path" and
"Pipeline and Grant Latency") together with the Interface Description.

That text was read against the requirements by two readers who had no part
in it and were given only the requirements, the specification and the
Interface Description. One worked through the queues, the dispatch rules
and the lane pipeline, the other through the ingress, the merge, the top's
grant path, the latency cases and the ordering tables. Both worked their
cases by hand, cycle by cycle, and ran nothing. The text read was the first
version of the wait, in which a lane head of the first-grant class was
passed over by rule 4 for as long as no first-grant entry was free.

The readers found these cases to hold: the lone demand (7 cycles), bursts
(a) to (c) and the incasts at four, three and two lanes (7 to 14), eight
demands of one cycle split over two lanes, a second incast eight cycles
after the first in another lane, the bounds of a claimed scrub and a pick
(16 cycles), the head bound for heads outside the first-grant class (85
cycles of waiting), both credit loops (one event and one grant a cycle with
four credits, no overflow), the ``ev_credit`` pulses, the order of events
of one input to one port, forwarding, the reset of the ingress and the
rates under the uniform load. The findings, the changes made for them and
what covers them are listed in the following table.

====  ========  ===============================================  =======================================================  ====================================
ID    Severity  Failing case                                     Change, or reason for none                               Covered by
====  ========  ===============================================  =======================================================  ====================================
Q1    serious   With gnt0_ready low, ten demands to port 0 fill  A lane head waits for a first-grant entry only while     backpressure (held output: each
                the output, the top's first-grant queue and      the merge holds a first-grant credit and the priority    event within three cycles, events to
                lane 0's four first-grant entries. A later       of rule 1 is not withheld. The lane takes no operation   bank 1 accepted, every demand
                first-grant-class demand on an input, with       in a cycle of waiting, the event pointer stays, and the  granted after the release); make
                three lane-0 events behind it, then never        cycle counts towards withholding, so the derivation of   lane-bounds
                leaves its queue, so ev_ready of that input      the 86-cycle bound holds as before (Event Queues and
                stays low for every bank and the 86-cycle head   Dispatch, Lane Pipeline; Interface Description,
                bound fails (both readers).                      Backpressure).
Q2    serious   With gnt0_ready low one cycle in eight and       The top counts first grants that moved while a picked    backpressure (output low one cycle
                first grants waiting at the merge in every       grant waited, keeps the count through cycles in which    in eight: at most 16 grants of other
                cycle, the top's count of consecutive cycles in  nothing moves and clears it when a picked grant moves    ports between two picked grants of
                which a first grant passed a waiting picked      (Grant Path). The bank's merge needs no change, since a  port 1)
                grant is reset by each cycle in which nothing    picked grant that waits there with its credit can
                moves, so picked grants never leave and the      always be sent.
                pick of the bank stops.
Q3    moderate  A first-grant-class lane head whose pool has no  Stated once: such a head goes by rule 4 and only marks   backpressure (no room: the head and
                room, while no first-grant entry is free, was    its slot ready; only a head whose pool has room waits.   the events behind it are accepted
                sent by rule 4 by one sentence and made to wait                                                           within three cycles)
                by the next; the readings differ in the class
                of the grant and in ev_ready (both readers).
Q4    moderate  While first grants fill eight cycles in nine, a  None to the design: a first grant goes before picked     Not run.
                picked grant behind others in a lane's grant     grants by requirement. The Interface Description states
                queue waits about 9 cycles for each ahead of     the eight-grant bound for the oldest picked grant only,
                it, over 100 cycles in all, so the bank age      and the age formula and the reclaim bound now hold
                stops without any output backpressure and the    while no grant waits a tick in the bank; the
                age formula of the Interface Description fails.  specification names the case (Scrubber and Bank Age).
Q5    moderate  Arrivals are compared modulo 32 at the merge,    Stated: the order among first grants that waited 32      Not run.
                and a first grant can wait 32 cycles or more     cycles or more is free, and no bound depends on it.
                without a held output (an output slower than     Rule 1 counts each entry's wait up to three cycles, so
                its first grants), so the text's claim that      it does not wrap.
                only a held output keeps one that long was
                false and such grants leave out of age order
                (both readers).
Q6    moderate  The Interface Description said that a zero-unit  Interface Description corrected to the specification.    latency (incast of 1,023 units to
                or clipped first-grant demand gives no grant,                                                             one slot)
                while the specification grants it from the
                units that the slot already asks for, as in an
                incast of eight demands of 1,023 units to one
                slot.
====  ========  ===============================================  =======================================================  ====================================

The RTL was then changed as the table states (commits 505abb9 and eb9a0b7).
The testbench checks of
Q1 to Q3 were written from the specification by an engineer who did not
write the RTL, and each was seen to fail on a copy of the RTL with the
fault: the unbounded wait of the first version (input 3 took 4 of 20
events), a wait that ignores the merge's credit (a gap of 9 cycles), the
top's count of release 1.3 (17 grants between two picked grants) and a wait
that ignores the pool's room (a gap of 9 cycles), as
``runs/queue_checks.rst`` records. Q4 and Q5 change no figure that a test
measures and were not run.

The changed text of Q1 to Q3 was then read again by a third reader who had
no part in the change, given only the requirements, the specification and
the Interface Description, who worked the cases by hand and ran nothing.
The reader found the fixes of Q2 and Q3, the 16-cycle bounds of a claimed
scrub and a pick and the 86-cycle head bound to hold, and the findings in
the following table. They were read after the layout and sign-off of the
build that held Q1 to Q6, so Q9 to Q12 changed only the documents, and Q7
and Q8 changed the RTL in the next build (commit c87dbcd).

====  ========  ===============================================  =======================================================  ====================================
ID    Severity  Failing case                                     Change, or reason for none                               Covered by
====  ========  ===============================================  =======================================================  ====================================
Q7    serious   With the output ready in every other cycle and   A wait allowance for each lane, a count from 0 to 63     backpressure (output ready in every
                a lane fed with one-unit demands to an idle      that a waiting cycle lowers by seven and every other     other cycle, a one-unit demand a
                port, the lane waits in the cycles in which the  cycle raises by one: a head waits only while it holds    cycle on each input to its own
                merge holds a credit and takes a first grant in  seven, so a lane waits in at most (N + 63) / 8 of any N  bank: at least 356 of 512 accepted,
                the others, so it runs at one operation in two   cycles and takes events in seven cycles in eight over a  432 measured, 256 before the
                cycles, its input's queue fills and ev_ready     long run (Lane Pipeline; Interface Description,          change)
                holds that input back at every bank. A held      Backpressure). The change suggested with the finding,
                output does not do this.                         one wait between operations of rules 4 to 6, still
                                                                 allows one lost cycle in two.
Q8    serious   A lane head that waits seven cycles for a        An operation of rule 1 taken while no other operation    latency (incast after a waiting
                first-grant entry just before an incast to its   waits starts the count again from none, since it delays  head, every bank, six rounds over
                lane leaves seven cycles counted towards         nothing (Lane Pipeline). The case is a row of the        the claim phase and the offset: 14
                withholding, so the incast's eighth first grant  latency table. A head still waiting, or taken while      at worst, 15 before the change),
                is valid after 15 cycles while a forced scrub    another operation waits, as the incast arrives stays     and the model test of the same
                waits, a case that the latency table claimed     outside the bound.                                       case
                within 14.
Q9    serious   The merge's exception sends the picked grant     Corrected: eight for itself and eight for each picked    Not run.
                that its round robin names, so a picked grant    grant served before it at the merge (Grant Merge;
                of another lane can wait behind 16 first         Interface Description, Grant Outputs). No requirement
                grants, up to 32 at four lanes, where the        names the bound.
                documents said eight for the oldest.
Q10   minor     The ordering table said that a demand to an      Corrected.                                               None needed.
                idle port waits for a first-grant entry
                whenever the merge holds a credit, leaving out
                the withheld priority.
Q11   minor     One update per lane and cycle was stated         Corrected (Lane Pipeline, Throughput).                   None needed.
                without the waiting cycle.
Q12   minor     At most ceil(W / 32) forced scrubs in W cycles   Corrected to floor((W + 7) / 32) + 1, which also gives   None needed.
                contradicts their 24-cycle spacing; a window of  three for the 85 cycles of the head bound.
                25 cycles can hold two.
====  ========  ===============================================  =======================================================  ====================================

The checks of Q7 and Q8 were written from the specification by an engineer
who did not write the RTL. Each fails on the RTL before the change, the
backpressure check with 256 events accepted in 512 cycles and the latency
check with 15 cycles, and on copies with one part of the change undone: a
lane that always waits fails the backpressure check, a lane that never
waits fails the latency run's case of a lane with its entries taken (19
cycles), and a count that a rule-1 operation leaves standing fails the new
latency case (``runs/queue_checks.rst``, section 11).

The changed text of Q7 and Q8 was read by a fourth reader who had no part
in it, given only the requirements, the specification and the Interface
Description, who worked the cases by hand and ran nothing. The reader found
these to hold: the allowance's bound of (N + 63) / 8 waiting cycles, the
Q7 case at seven operations in eight over a long run, the 16-cycle bounds
of a claimed scrub and a pick and the 86-cycle head bound with the count's
new restart (a restart needs no second eligible entry and nothing forced),
no starving by rule 1, the new row of the latency table, the incasts and
bursts at four lanes and burst (b) at two, in which no demand finds its
entries taken. The findings are listed in the following table.

====  ========  ===============================================  =======================================================  ====================================
ID    Severity  Failing case                                     Change, or reason for none                               Covered by
====  ========  ===============================================  =======================================================  ====================================
Q13   serious   Two lanes of bank 0 fed with one-unit demands,   None to the design. Without a limit on the waits Q7      Not run.
                one a cycle each, with gnt0_ready high: the      returns, and an allowance kept for each port instead
                merge gives each lane every other cycle, lane 0  of each lane would spare this demand but let a lane
                waits in half its cycles and its allowance       wait in up to one cycle in four. Listed outside the
                falls to 3. A lone demand to idle port 1, with   bound with its condition: the allowance falls below
                five first grants ahead of it, then finds the    seven only after at least nine waits, more than
                lane's entries taken, goes by rule 4 and is      (N + 56) / 8 of the last N cycles, which needs the
                granted by the pick after 18 cycles.             bank's first grants formed faster than its output
                                                                 carries them (Pipeline and Grant Latency; Interface
                                                                 Description, Grant Latency).
Q14   moderate  The throughput section claimed 32 updates per    Corrected: 32 while no head waits and at least 28 over   None needed.
                cycle, and Backpressure named only an output     a long run; waits come whenever a lane's entries stay
                ready in some cycles as a cause of waits; in     taken, the output's ready pattern aside.
                Q13 lane 0 idles in 10 of 18 cycles with its
                output ready.
Q15   minor     A head taken by rule 1 after waiting was said    Corrected to "while no other operation waited".          None needed.
                to leave none counted, also while another entry
                waits (six remain counted).
Q16   minor     The wait condition was worded four ways          Stated once, in the Lane Pipeline, with every            None needed.
                ("lasts", "spent", "holds seven"), and one       condition, and the other places refer to it.
                place left out the withholding.
Q17   minor     The Interface Description lacked the new         Added.                                                   None needed.
                latency row and the count's restarts.
====  ========  ===============================================  =======================================================  ====================================
