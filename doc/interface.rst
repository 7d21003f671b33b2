.. ===========================================================================
.. interface.rst  Ports, registers and ordering rules of cgs_top
.. ===========================================================================

=================================
Ouzel-CGS Interface Description
=================================

1. Design
=========

``cgs_top`` is seen through three interfaces, all timed by the rising edge of
``clk``: eight event inputs (``ev0`` to ``ev7``), eight grant outputs (``gnt0``
to ``gnt7``) and an AHB-Lite slave for the registers. Any event input can
address any of the 64 ports. Bank *b* serves the ports 8b to 8b+7, and its
grants leave only on output *b*. Scan and reset complete the pin list.

Section titles in quotes refer to the block's specification, Ouzel-CGS Credit
Grant Scheduler, which holds the descriptor formats and the scheduling rules.
A transfer on a valid/ready port takes place at a rising edge at which both
signals are high. Unit counts are in 64-byte units throughout.

2. Ports
========

The ports of ``cgs_top`` are listed in the following table, with ``i`` from 0
to 7. The last column gives the value of each output while the internal reset
is applied, and how each input is treated then (section 8). The AHB-Lite
outputs follow the slave's own reset view instead.

=====================  ====  =====  =========================================  ====================
Port                   Dir   Width  Use                                        In reset
=====================  ====  =====  =========================================  ====================
``clk``                in    1      Functional clock and scan shift clock      Must run
``rst_n``              in    1      Reset, active low, asynchronous            Low at least 8 edges
``ev<i>_valid``        in    1      Event offered                              Ignored
``ev<i>_ready``        out   1      Event accepted, from a register            0
``ev<i>_data``         in    96     Event descriptor (section 4.1)             Ignored
``gnt<i>_valid``       out   1      Grant offered, from a register             0
``gnt<i>_ready``       in    1      Grant taken                                Ignored
``gnt<i>_data``        out   64     Grant descriptor (section 4.2), from a     Not defined
                                    register
``ahb_hsel``           in    1      Slave select                               Sampled
``ahb_haddr``          in    32     Address, bits 7:2 decoded                  Sampled
``ahb_htrans``         in    2      Transfer type                              Sampled
``ahb_hwrite``         in    1      Write                                      Sampled
``ahb_hsize``          in    3      Size, word (2) only                        Sampled
``ahb_hburst``         in    3      Not used                                   Ignored
``ahb_hprot``          in    4      Not used                                   Ignored
``ahb_hwdata``         in    32     Write data                                 Ignored
``ahb_hready``         in    1      Bus ready                                  Sampled
``ahb_hreadyout``      out   1      Slave ready                                Section 8
``ahb_hresp``          out   1      Response, 1 for ERROR                      Section 8
``ahb_hrdata``         out   32     Read data                                  0
``scan_en``            in    1      Scan shift enable, forces clock gates on   0 in functional use
``scan_in``            in    16     Scan chain inputs                          Ignored
``scan_out``           out   16     Scan chain outputs                         Not defined
=====================  ====  =====  =========================================  ====================

The scan chains and the shift mode are described in Ouzel-CGS Integration
Notes, section "Scan".

3. Event Inputs and Grant Outputs
=================================

3.1 Event Inputs
----------------

Each event input accepts at most one event per cycle. The following rules hold
at each input.

* ``ev<i>_ready`` comes from a register, so it does not depend on
  ``ev<i>_valid`` in the same cycle. A source may raise valid with ready low.
* ``ev<i>_ready`` is low from the internal reset until the block is ready
  (section 8). Apart from that it is low in a cycle only when the input's
  queue in some bank may be full for the event that the input could accept.
  The input keeps a count of the free entries of its queue in each bank, and
  ``ev<i>_ready`` is high when each count, after the event accepted in the
  cycle before, is at least one. An input that sends every event to one bank
  keeps one transfer per cycle while that bank takes each event in the cycle
  after it arrives.
* The source holds ``ev<i>_valid`` high and ``ev<i>_data`` unchanged from the
  cycle in which it raises valid until the transfer. The block samples the data
  only at the transfer edge.
* An input sends each event to its bank in the cycle after the transfer, in
  the order of acceptance, so an accepted event never waits at the input. In
  the bank, events of one input to one port are taken in the order of
  acceptance, and an event may pass earlier events of its input to other
  ports.
* An event with a reserved bit set is accepted like any other, then dropped at
  the input and counted in ``MALFORMED``. It takes no bank credit and has no
  other effect.

3.2 Grant Outputs
-----------------

Each grant output gives at most one grant per cycle. The following rules hold
at each output.

* ``gnt<i>_valid`` and ``gnt<i>_data`` come from registers, so they do not
  depend on ``gnt<i>_ready`` in the same cycle.
* Once ``gnt<i>_valid`` is high it stays high, with ``gnt<i>_data`` unchanged,
  until the transfer. The only exception is the internal reset, which drops
  the grant (section 8).
* ``gnt<i>_ready`` may change in any cycle. It drives only the output's skid
  multiplexer, and ready high with valid low has no effect.
* Output *b* carries only the grants of bank *b*, so bits 5:3 of each grant
  on it equal *b*. A first grant (the grant that a demand to an idle port
  forms in its own update) may pass picked grants of the bank, also earlier
  picked grants of its own slot. A picked grant goes after at most eight
  first grants at the bank's merge for itself and eight for each picked
  grant that the merge's round robin over the lanes serves before it (at
  most 32 at four lanes), and after eight at the output's queues for itself
  and for each picked grant ahead of it there.
  Within each class the grants leave in the order in which the bank's merge
  sent them.

3.3 Grant Latency
-----------------

A demand accepted at ``ev<i>`` for a port with no requested units, no demand
or grant-lost event in flight and room in its pool for one ``CREDIT_SIZE``
gets its first grant at ``gnt<b>`` 7 cycles after acceptance, at every bank,
while ``gnt<b>_ready`` is high, unless other first grants of bank *b* come
before it, on its way or at the output, or its lane withholds the priority of
such demands for a cycle (specification, section "Lane Pipeline"). The
following table gives the cycle of the first grant for the cases that the
specification bounds (its section "Pipeline and Grant Latency"). Cycle 0 is
the cycle that ends with the acceptance edge.

=================================================================  =====================
Traffic in the acceptance cycle                                    First grant valid
=================================================================  =====================
Only the demand                                                    Cycle 7
Seven events of the other inputs to the demand's lane, none of     Cycle 7
them a demand to a port without requested units, with or without
picked grants of the lane's other port
Eight demands to the eight idle ports of one bank, one on each     Cycles 7 to 14, one
input                                                              grant in each
Eight demands to one idle port, one on each input, of any size     Cycles 7 to 14, one
up to 1,023 units, room in the pool for a first grant of each,     grant in each
with or without picked grants of the lane's other port and a
forced scrub or pick waiting
The same eight after a demand to an idle port of the lane waited   Cycles 7 to 14, one
for a first-grant entry and was taken as the only operation        grant in each
waiting, the grants ahead of it gone from the bank, a forced
scrub waiting
=================================================================  =====================

The figures hold for any cycle of the scrubber's claim period. A demand that
waits behind earlier events of its own input to its port, in its queue in the
bank, is granted that much later. Events of its input to other ports do not
delay it. Under the uniform load
of the specification the worst latency measured is given in the integration
notes. Each demand of the eight to one idle port gets a first grant of at
most ``CREDIT_SIZE`` units, and the rest of a larger demand is granted later
by the pick. Two such groups of eight, or a group and eight demands to the
eight ports of the bank, whose first grants meet at the bank's output are
outside the figures of the table, and so is any other first grant of bank
*b* that meets the eight on their way. So is a demand that finds its lane's
four first-grant entries taken after the lane has waited for them in at
least nine recent cycles, when the bank forms first grants faster than its
output carries them, since it is then granted by the pick (specification,
section "Pipeline and Grant Latency").

4. Descriptors
==============

4.1 Event
---------

The event format is given bit for bit in the specification, section "Event".
Which fields each kind of event reads is shown in the following table. A field
that a kind does not read may hold any value, but the reserved bits 95:36 must
be zero for all kinds.

=================  ==============================================  ===========
Kind               Fields used                                     Not used
=================  ==============================================  ===========
0 demand           port, slot, units (asked for)                   path, level
1 data landed      port, slot, units (returned)                    path, level
2 grant lost       port, slot, units (returned and asked again)    path, level
3 congestion echo  port, slot, path, level                         units
=================  ==============================================  ===========

The update that each kind makes is given in the specification, section
"Events", and the slot limit of 1,023 units in section "Slot Limit". The
following points decide what a scoreboard expects.

* A source must keep the units that it has asked for on a slot and not yet
  had returned to at most 1,023 (65,472 bytes). A demand beyond that room is
  cut to it and counted in ``CLIPPED``, and the units cut are never granted.
  Nothing at the grant output tells the source.
* Returns are counted against the slot, not against a grant. The block cannot
  tell which grant a return answers, and it ignores units beyond the slot's
  outstanding credit.
* The data-landed and grant-lost events that answer one grant add up to the
  units of that grant. The block relies on this and does not check it.
* A demand of 0 units, or one cut to 0 by the slot limit, still forms a first
  grant operation when its port had no ready slot as it entered its queue in
  the bank, the pool has room and the lane has a free first-grant entry
  (specification, section "Grants and the Path Pick"). That operation grants
  from the units that the slot already asks for, such as the remainder of an
  earlier demand of the same incast. Only when the slot asks for none does it
  give no grant, and it then counts in ``EMPTY_PICKS``.

4.2 Grant
---------

The grant format is given bit for bit in the specification, section "Grant".
The values that each field can take are shown in the following table.

======  ================================================================
Field   Values
======  ================================================================
port    Bits 5:3 equal the output number, bits 2:0 the bank's local port
slot    The slot whose requested units are granted
path    Chosen by the slot's deficit-weighted round robin (specification,
        section "Grants and the Path Pick")
units   1 to 1,023, and at most the effective ``CREDIT_SIZE`` in force
        when the grant operation was dispatched
time    Timer value when the grant left the top's queues for the output
        buffer, in ticks
seq     0 for the first grant on the output after reset, then one more for
        each grant on that output, modulo 64, in the order in which the
        grants leave the output
======  ================================================================

A grant with 0 units is never sent. The ``time`` of successive grants on one
output does not decrease, apart from the wrap of the 32-bit timer, and is not
above the timer value in the cycle in which the grant is taken. The ``seq``
counters of the outputs are independent, while the ``time`` fields of all
outputs come from one timer.

5. AHB-Lite Slave
=================

5.1 Transfers
-------------

The slave takes a transfer at a rising edge *A* at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ), and its data
phase begins there. ``ahb_hburst`` and ``ahb_hprot`` are ignored, so a burst
is handled as a series of single transfers. Only ``ahb_haddr[7:2]`` is
decoded, so the map repeats every 256 bytes within the select. The responses
are listed in the following table.

=============================  ==========  =============  =======  ==========================================
Transfer                       Data phase  hreadyout      hresp    Effect
=============================  ==========  =============  =======  ==========================================
Word write, block ready        2 cycles    0, then 1      OKAY     Register written at edge A+2
Word read, block ready         2 cycles    0, then 1      OKAY     ``ahb_hrdata`` valid in the cycle that
                                                                   ends at A+2
Write to RO or unmapped        2 cycles    0, then 1      OKAY     None
Read of unmapped               2 cycles    0, then 1      OKAY     Reads 0
Size other than word           3 cycles    0, 0, then 1   OKAY,    None
                                                          ERROR,
                                                          ERROR
Word transfer before ready     Wait        0, then 1      OKAY     Performed as above once the block is
                               states,                             ready
                               then 1
Transfer sampled at F+2 to R   3 cycles    0, 0, then 1   OKAY,    None (section 8)
                                                          ERROR,
                                                          ERROR
=============================  ==========  =============  =======  ==========================================

Every data phase outside the reset view begins with one wait state, so the
slave takes at most one transfer in two cycles.

The block is ready when the internal reset has ended and all banks have
initialised its SRAMs, as ``STATUS.ready`` shows. The specification does not
say whether a transfer of another size than word made before that point gets
its ERROR response at once or after the wait, so a check accepts both. When no
data phase is in progress, ``ahb_hreadyout`` is high. ``ahb_hrdata`` is defined
only in the last cycle of a read's data phase.

5.2 Write and Read Timing
-------------------------

A write takes its data from ``ahb_hwdata`` at edge W, the edge that ends its
data phase, and the register holds the new value from W. Every read whose data
phase ends after W returns it. This includes the read whose address phase is
sampled at W, directly behind the write.

``TIME``, ``STATUS`` and the counters change without a write. A read of one of
them returns its value at the end of the address phase or at the end of the
data phase. The specification does not fix which, nor the number of cycles
between a bank's operation and the counter increment, so a check reads a
counter only after the operations that it counts have ended.

5.3 Register Map
----------------

The registers and their fields are given in the following table. A field that
reads back returns the value written, not the value that it acts as. Bits
outside the listed fields are not defined by the specification, so a check
writes them as 0 and does not compare them.

======  =============  ==========  ======  ==========  ==================================================
Offset  Register       Bits        Access  Reset       Field and rule
======  =============  ==========  ======  ==========  ==================================================
0x00    ID             31:0        RO      0x4F434753  Block identifier, "OCGS" in ASCII
0x04    CREDIT_SIZE    9:0         RW      16          Units reserved by each grant operation, 0 acts as 1
0x08    POOL_CAPACITY  15:0        RW      1024        Units of credit in each port's pool. A value below
                                                       the effective ``CREDIT_SIZE`` stops all grants
0x0C    TIMEOUT        7:0         RW      100         Age in ticks at which a slot's outstanding credit
                                                       is reclaimed, 0 and 1 act as 2
0x10    PRESCALE       15:0        RW      1050        Cycles per tick, values below 64 act as 64
0x14    WEIGHTS        4p+3:4p     RW      0x44444444  Configured weight of path p (0 to 7), 0 acts as 1
0x18    STATUS         0           RO      0           ready, set once the reset is over and all banks
                                                       have initialised their SRAMs
0x1C    TIME           31:0        RO      0           Timer value in ticks
0x20    MALFORMED      31:0        RO      0           Events dropped for reserved bits
0x24    CLIPPED        31:0        RO      0           Demands cut by the slot limit
0x28    EMPTY_PICKS    31:0        RO      0           Grant operations that found no requested units
0x2C    RECLAIMED      31:0        RO      0           Slots whose credit the scrubber reclaimed
0x30    (unmapped)     31:0        -       -           Offsets 0x30 to 0xFC read 0, writes ignored
======  =============  ==========  ======  ==========  ==================================================

The counters at 0x20 to 0x2C saturate at 0xFFFFFFFF and are cleared only by
reset. Writes to them are ignored, and a counter that increments in the same
cycle as such a write keeps its increment. With the reset values, a grant
carries at most 16 units (1 KB), a port's pool holds 1,024 units (64 KB, or
64 full grants), each path has the weight 4, a tick lasts 1 us at 1.05 GHz,
and a slot's outstanding credit is reclaimed about 100 us after its last
grant.

Because transfers wait until the block is ready, a read of ``STATUS`` that is
performed returns 1. The value 0 is seen only through
``ev<i>_ready`` staying low.

5.4 When a Write Takes Effect
-----------------------------

A configuration write reaches the lanes of the banks over three register
stages. All banks use the new value from the fourth cycle after W, the cycle
that begins at edge W+3, as the following table shows.

=============  ==============================  ======================================
Register       Used by                         New value used from
=============  ==============================  ======================================
CREDIT_SIZE    Pool reservations               Fourth cycle after W
POOL_CAPACITY  Pool checks                     Fourth cycle after W
TIMEOUT        Scrub updates                   Fourth cycle after W
WEIGHTS        Refills and echoes              Fourth cycle after W
PRESCALE       The top's timer                 Second cycle after W
=============  ==============================  ======================================

Each written value reaches the banks, in the order written, for as many cycles
as the register held it. An echo computes its weight in the memory stage, so
an echo whose update comes in the fourth cycle after W still takes the old
weight. From edge W+2 the timer compares its count with the new
``PRESCALE``. A tick due at edge W+1 by the old value still comes there.
Otherwise the interval running at W ends once it has lasted the new number of
cycles, or at edge W+2 if it already has. From the next tick on, ticks come
once every ``PRESCALE`` cycles.

6. Requests that Meet
=====================

Requests meet on a slot entry, on a port's pool, on a configuration value or on
a register. Wherever the order between them is free, any order is correct and
a check accepts each outcome listed.

6.1 Slot Entries
----------------

Each operation on a slot is one read-modify-write of its entry, and all
operations of a port run in one lane. An operation takes the entry as the
previous operation on that slot left it, from the lane's forwarding registers
when that operation is still in the pipeline. A sequence of operations on a
slot therefore has the result of applying them one at a time in the lane's
order. The following table gives that order and its outcome where requests can
meet on one slot.

================================================  ===================================================================
Requests                                          Order and outcome
================================================  ===================================================================
Events from different inputs to one slot          Order free, also for events accepted cycles apart. The order can
                                                  change which demand is cut by the slot limit, the ``CLIPPED``
                                                  count and the sizes of the grants, but not the balance of the
                                                  pool.
Events of one input to one port                   In the order of acceptance. Events of one input to different ports
                                                  may be taken in either order.
Event and picked grant of one slot in flight      Order free. The later of the two sees the result of the earlier
                                                  through forwarding.
Demands to idle ports of one lane, of different   The lane takes demands to idle ports before its other events, the
inputs                                            longest waiting first, waits of three cycles or more counting as
                                                  equal, and by round robin over the inputs among equal waits, one a
                                                  cycle, until it has counted eight demands taken while another
                                                  operation waited or cycles in which a demand waited for a first-
                                                  grant entry. It then takes one operation by its other rules, which
                                                  can be an event taken before a waiting demand to an idle port. The
                                                  count starts again from none when the lane takes an event by its
                                                  round robin, an unforced picked grant or scrub, or a demand to an
                                                  idle port while no other operation waits. A
                                                  demand counts as one to an idle port when its port had no ready
                                                  slot as the demand entered its queue in the bank, also when an
                                                  earlier demand has left a ready slot by the time it is taken. Each
                                                  such demand forms a first grant while its pool has room, and waits
                                                  for one of the lane's four first-grant entries when all are taken,
                                                  the bank's merge holds a credit for a first grant, the lane has
                                                  not withheld that priority and its wait allowance holds at least
                                                  seven (a count from 0 to 63, reset to 63, seven off for each
                                                  waiting cycle and one back for each other cycle). Otherwise it only
                                                  marks its slot ready.
                                                  Which one comes first is free, and so are the grant sizes where the
                                                  pool runs short.
First grant and picked grants of one slot         Order free. A picked grant of the slot formed before the demand may
                                                  still wait in the lanes' or the top's grant queue when the first
                                                  grant passes it. A picked grant formed after the first grant can
                                                  leave before it when the first grant waits behind older first
                                                  grants at the bank's merge or the top's queues and the picked
                                                  grant is sent after eight cycles of first grants. The slot's
                                                  grants can therefore leave out of the order of their updates.
                                                  Each grant still carries its own units and path.
Demand and data-landed event of one slot          In the order of acceptance when both come on one input, free
                                                  otherwise. A return taken first leaves more room under the slot
                                                  limit, so the demand is cut less. The pool release is the same.
Demand and picked grant of one slot               Order free. Requested plus outstanding is the same in both orders,
                                                  so the clipping is too. The grant is the smaller of the requested
                                                  units at its update and its reservation, so its size can differ.
Congestion echo and grant of one slot             Order free. A grant after the echo picks its path from the cut
                                                  deficit. A grant before it may take the echoed path once more.
Scrub and grant of one slot                       Order free. A grant stamps ``last`` with the bank age, so a scrub
                                                  after it reclaims nothing. A scrub before it reclaims the timed-out
                                                  units, and the grant then adds its own.
Scrub and late data-landed event of one slot      Order free. In either order the slot's outstanding units return to
                                                  the pool once. After the reclaim, outstanding is 0 and the late
                                                  units are ignored. If the slot was granted again in between, the
                                                  late units are taken from the new grant, whose own returns are then
                                                  partly ignored, and the pool still balances.
Grant-lost event after a reclaim                  When the slot has not been granted since, outstanding is 0, so the
                                                  event returns nothing and adds nothing to requested. The lost units
                                                  are already back in the pool and are granted again only after a new
                                                  demand. When the slot has been granted since, the lost units come
                                                  off the new grant and are asked again.
================================================  ===================================================================

6.2 Pools
---------

Each port's pool counts used credit, reserved or granted and not yet returned.
Credit is reserved at the dispatch of a grant operation. It is released by the
update in the execute stage, and reaches the pool one cycle later, for a grant
(the unused part of its reservation), a data-landed or grant-lost event, or a
scrub. The following table gives the outcome where these meet.

================================================  ===================================================================
Requests                                          Outcome
================================================  ===================================================================
Reservation and release on one pool in a cycle    Both take effect, and used credit changes by the reservation minus
                                                  the release. The specification does not fix whether the reservation
                                                  check already sees a release of the same cycle.
``CREDIT_SIZE`` write with operations in flight   Each operation keeps the reservation made at its dispatch, grants
                                                  the smaller of that and the requested units, and releases the rest
                                                  in the same update. No credit is created or lost. Reservations use
                                                  the new size from the cycle given in section 5.4.
``POOL_CAPACITY`` write with grants outstanding   Checks use the new capacity from the cycle given in section 5.4.
                                                  Nothing reserved or granted is taken back. A port whose used credit
                                                  is above the new capacity gives no new grant until enough credit
                                                  has returned.
================================================  ===================================================================

The units granted on a port and not yet returned or reclaimed never exceed
``POOL_CAPACITY``, as long as the capacity has not been lowered below the used
credit. When all grants have been answered by their returns or reclaimed, the
used credit of each port is 0, so a demand of ``POOL_CAPACITY`` units is
granted in full when ``POOL_CAPACITY`` is a multiple of the effective
``CREDIT_SIZE``. Otherwise the last ``POOL_CAPACITY`` mod ``CREDIT_SIZE`` units
wait for a return, since a reservation is made only when a whole
``CREDIT_SIZE`` fits.

6.3 Timer, Scrubber and Weights
-------------------------------

The following table gives the outcome of a configuration write that meets work
in progress in the banks.

================================================  ===================================================================
Requests                                          Outcome
================================================  ===================================================================
``TIMEOUT`` write during a sweep                  Each scrub update compares the slot's age with the value in force
                                                  in its cycle. Slots already visited keep their result until their
                                                  next visit. A lower value can reclaim many slots in the rest of the
                                                  sweep, and a higher one undoes no reclaim.
``PRESCALE`` write during a sweep                 Only the tick length changes. A sweep takes the same number of
                                                  cycles, and the age still cannot wrap between two visits
                                                  (specification, section "Scrubber and Bank Age").
``WEIGHTS`` write and the slots' weights          No slot's weight changes at the write. Each later refill of a slot
                                                  moves each of its weights one step toward the new configured value,
                                                  and an echo sets the echoed path from the new value at once.
                                                  Deficits are not changed by the write. A slot that gets no grant
                                                  keeps its weights.
Initialisation and ``WEIGHTS``                    Initialisation loads all slots' weights from ``WEIGHTS``. Bus
                                                  transfers wait until it has ended, so it loads the reset value of 4
                                                  on each path.
================================================  ===================================================================

A refill adds each weight as read and moves it one step afterwards
(specification, section "Grants and the Path Pick"). A check of the grants per
path may still allow one grant per path and refill while the weights move.

A slot is reclaimed no earlier than ``TIMEOUT`` minus one ticks after its last
grant left its output, because the bank age advances by at most one while a
grant waits there. It is reclaimed no later than ``TIMEOUT`` ticks and one
sweep after that, as long as no grant of its bank waits undelivered for more
than one tick meanwhile, held at its output or kept in the bank behind first
grants. ``TIMEOUT`` counts here with its effective
value. Section 6.4 gives the exact cycle.

6.4 Scrub Walk and Reclaim Cycle
--------------------------------

Each lane has a scrubber of its own, which walks the slots of the lane's ports
one scrub operation at a time. Its position *k* is 0 when the initialisation
ends and goes up by one with every scrub that the lane dispatches. Edges are
counted from R as in section 8, and a cycle is named by the edge that ends it.
The walk of a lane with *N* ports is given in the following table. At four
lanes *N* is 2, and lane *l* of bank *b* holds the ports 8b+2l and 8b+2l+1.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Port at position *k*        The lane's first port plus floor(k / 128) mod N
Slot at position *k*        k mod 128
Sweep                       128 N positions, 256 at four lanes
Dispatch of position 0      Cycle that ends at edge R+133
Update of a position        Two cycles after its dispatch
==========================  ==================================================

A lane dispatches a scrub in every cycle in which it dispatches neither an
event nor a picked grant operation. Every event accepted for one of the lane's
ports is one dispatch, a demand that forms its own first grant included, while
an event with a reserved bit set never reaches the lane. A lane that has
dispatched *d* events and picked grant operations since the reset, and no
forced scrub, therefore dispatches position *k* in the cycle that ends at edge
R+133+k+d and updates it at edge R+135+k+d.

The scrubber raises a claim at the edges R+36+32j. A lane that dispatches no
scrub in the eight cycles that end at edges R+37+32j to R+44+32j is forced to
dispatch one ahead of any event or picked grant, in the cycle that ends at
edge R+45+32j, or, when demands to idle ports are taken first, after at most
eight of them, by the cycle that ends at edge R+53+32j. The lanes dispatch
nothing before edge R+133, so the first forced scrub can come at edge R+141
(j = 3). Only a lane that is kept busy sees forced scrubs.

The update reclaims the slot when its outstanding units are not zero and
(A - last) mod 512 is at least the effective ``TIMEOUT`` in force in the
update's cycle. A is the bank age in the update's cycle, and last is the bank
age in the cycle of the update of the slot's last grant. A grant is valid at
its output from the cycle that ends three edges after its update at every
bank, when nothing waits ahead of it.

While ``PRESCALE`` has not been written since the reset, ``TIME`` becomes *n*
at edge R+4+nP, where P is the effective ``PRESCALE``. The bank age advances
three edges after each edge at which ``TIME`` does, unless a held grant stops
it (specification, section "Scrubber and Bank Age"). In a bank whose grants
are taken as soon as they are valid, and none of whose picked grants waits a
tick behind first grants, the age in the cycle that ends at edge E is
therefore floor((E-R-8) / P) mod 512.

A timed-out slot at position *k* is reclaimed by the first update at an edge
E = R+135+k+d+128Nm, for m = 0, 1, 2 and so on, that meets the comparison.
Its units are back in the pool from edge E+1. A ready slot of the same port
that waits only for pool room is dispatched as a picked grant in the cycle that
ends at edge E+2, and that grant is valid at ``gnt<b>`` from the cycle that
ends at edge E+7 at every bank, when the output is free. ``RECLAIMED`` counts the reclaim a few cycles later (section 5.2).

As an example, port 4 slot 16 is position 16 of lane 2 of bank 0. Granted at
age 0 with ``TIMEOUT`` 2 and ``PRESCALE`` 1050, in a lane that has taken two
events, it is visited by updates at R+153+256m. The age reaches 2 in the
cycle that ends at edge R+2108, so the update at R+2201 reclaims the slot, and
a grant waiting for the room on port 4 is valid from the cycle that ends at
edge R+2208.

6.5 Registers
-------------

The following table gives the outcome where bus transfers meet each other or
the block's own updates on one register.

================================================  ===================================================================
Requests                                          Outcome
================================================  ===================================================================
Write then read of one register, back to back     The read returns the new value (section 5.2).
Two writes to one register, back to back          The second value stays. Both reach the banks in turn, the first for
                                                  two cycles.
Write to a read-only register                     The write is ignored with OKAY. A counter or ``TIME`` that changes
                                                  in the same cycle changes as if no write had been made.
Read of a counter or ``TIME`` while it changes    Returns the value before or after the change (section 5.2).
================================================  ===================================================================

7. Backpressure
===============

A grant output that is held with ``gnt<b>_ready`` low stops only the grants of
bank *b*. Each bank has a path of its own to its output, so nothing on that
path is shared with another bank. The resources are listed in the following
table.

================================================  ==============================
Resource                                          Used by
================================================  ==============================
Lane grant queues and first-grant queues          One lane of one bank
Bank merge, grant register and its credits        One bank
Top first-grant queue and grant queue             One bank
Output skid buffer and ``seq`` counter            One bank and its output
Bank age and scrubber                             One bank
Event queue in a bank                             One input and one bank
Event input credit counts and ``ev<i>_ready``     One input, for all banks
Timer, registers and AHB-Lite slave               The whole block
================================================  ==============================

While output *b* is held, its grants fill the output skid buffer and the top's
two queues, and then the lanes' queues of bank *b*. Its lanes then stop picking and
forming first grants, and a demand only marks its slot ready, since a demand
to an idle port waits for a first-grant entry only while the merge holds a
credit for it. Bank *b* still takes all kinds of event at the full rate, so
a held grant output does not slow any event input. A lane of bank *b* whose
four first-grant entries stay taken while the merge holds a credit does wait
for them, within its wait allowance. This happens when the bank forms first
grants faster than output *b* carries them, because the output takes grants
in only some cycles or because several lanes receive demands to idle ports
at once, whatever the output's ready pattern. Over any N consecutive cycles
a lane waits in at most (N + 63) / 8, so it takes events in at least seven
cycles in eight over a long run, and its other demands to idle ports only
mark their slots ready. A lane fed with events in every cycle can so fill
its inputs' queues in bank *b* by one event in eight, and ``ev<i>_ready``
then holds back those inputs' events to every bank for as long. While a grant of bank *b* is held for more than
one tick, the bank age stops, so no slot of bank *b* is reclaimed, whichever
slot the held grant belongs to. The other seven banks and outputs, the timer,
the registers and the bus go on unchanged.

The event side does share resources. A lane retires one operation per cycle,
and when more events come for its ports, the inputs' queues in that bank fill.
Events of those inputs to other ports pass them in the queue, but an input
whose queue in a bank is full lowers ``ev<i>_ready``, which holds back its
next event to any bank until an entry is freed.

8. Reset
========

``rst_n`` clears the whole block, with the stages given in the specification,
section "Resets".
Edges are counted here from F, the first rising edge of ``clk`` at which
``rst_n`` is sampled low, and from R, the first at which it is sampled high
again.
``rst_n`` must be low for at least 8 edges, so R is F+8 or later, and ``clk``
must run throughout. The sequence at the pins is given in the following table.

===============  ===================================================================================
Edge             At the pins
===============  ===================================================================================
F and F+1        Normal operation on all interfaces.
F+2              The AHB-Lite slave's reset view begins and lasts up to R+1. At these edges every
                 address phase is sampled and no transfer is performed.
F+4              Last edge at which an event can be accepted. ``ev<i>_ready`` is low in the cycle
                 that ends at F+5 and stays low until the block is ready.
F+5              The internal reset takes effect and stays applied up to R+4. Each register with a
                 reset takes its reset value at F+5, so ``gnt<i>_valid`` is low after it.
R                Last edge at which a NONSEQ or SEQ transfer is sampled and refused.
R+1              Last edge of the reset view. A NONSEQ or SEQ address phase sampled here is held
                 with wait states and performed once the block is ready.
R+5              First edge without the internal reset. The banks initialise their SRAMs in 128
                 cycles.
R+135            The block is ready. All eight ``ev<i>_ready`` are high in the cycle that ends at
                 R+135, so an event can be accepted at R+135. A transfer held from R+1 completes at
                 R+135, and ``STATUS.ready`` reads 1 from then.
===============  ===================================================================================

The outcome of a transfer around a reset is given for each
interface in the following table.

=================  =======================================================================================
Interface          Transfer around a reset
=================  =======================================================================================
Event input        An event accepted at F+4 or earlier is lost, with all effects it has had on entries,
                   pools, grants and counters. No event is accepted from F+5 until the block is ready. A
                   source that keeps valid high through the reset has its event accepted after that.
Grant output       A grant taken at F+5 or earlier has been delivered. A grant not taken by F+5 is
                   dropped, and ``gnt<i>_valid`` falls without a transfer. The first grant after the reset
                   carries ``seq`` 0.
AHB-Lite slave     A NONSEQ or SEQ transfer sampled from F+2 to R is refused with the ERROR response and
                   has no effect. A transfer sampled at R+1 or later is held until the block is ready and
                   then performed. The cases are given in the following table.
=================  =======================================================================================

The slave's data phases around a reset are given in the following table. E is
the edge that samples a transfer's address phase, and each data-phase cycle
is named by the edge that ends it. ``ahb_hreadyout`` and ``ahb_hresp`` are
given for each of these cycles in turn. A NONSEQ or SEQ transfer is refused
whatever its size and address.

================================  ==================  ===========  ============  ====================================
Transfer                          Cycles              hreadyout    hresp         Effect
================================  ==================  ===========  ============  ====================================
Data phase ended by F+1           As in section 5.1                              Performed, and what it wrote is
                                                                                 reset at F+5
Non-word, ERROR cycle at F+2      Two ERROR cycles,   0, then 1    ERROR,        None
                                  the last at F+2 or               ERROR
                                  F+3
Other data phase open at F+1      Ends at F+2         1            OKAY          None, read data not defined. A
                                                                                 held transfer is included.
NONSEQ or SEQ at E, F+2 to R      E+1, E+2, E+3       0, 0, 1      OKAY,         None
                                                                   ERROR,
                                                                   ERROR
IDLE or BUSY at E, F+2 to R+1     E+1                 1            OKAY          None
NONSEQ or SEQ at R+1 or later     Wait states until                              Performed
                                  the block is
                                  ready, then as in
                                  section 5.1
================================  ==================  ===========  ============  ====================================

A refused transfer takes all three cycles, also when the view ends within
them. Release 1.0 answered every transfer sampled in the view with OKAY at
E+1 and no effect, and accepted one event at F+5.

The SRAMs are not cleared by the reset but rewritten by the initialisation,
with the weights of section 6.3 and every other field 0.
