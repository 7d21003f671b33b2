.. ===========================================================================
.. specification.rst  Ouzel-CGS block specification
.. ===========================================================================

=====================================
Ouzel-CGS Credit Grant Scheduler
=====================================

1. Overview
===========

Ouzel-CGS is the receiver-driven credit grant scheduler on the destination
side of a 64-port fabric switch. Remote sources ask for buffer space with
demand requests. The scheduler answers each one with grants of one credit unit
on one of the fabric's eight paths, and takes the credit back when the data
lands, when a grant is reported lost, or when the scrubber finds that a grant
has timed out. One instance serves all 64 ports. The block is built in ASAP7
and runs on one clock, ``clk``, at 1.05 GHz (0.952 ns).

The design has two levels. The top level, ``cgs_top``, holds the spine (event
broadcast, grant merge and output buffers), the AHB-Lite registers, the timer
and the reset tree. The bank, ``cgs_bank``, is one hardened partition placed
eight times. Bank *b* owns the global ports 8b to 8b+7, and each port has 128
source slots.

The sizes are given in the following table.

=============  =========  =================  ==============================
Level          Instances  Cells (planned)    Macros
=============  =========  =================  ==============================
``cgs_top``    1          13,446             8 ``cgs_bank``
``cgs_bank``   8          36,000 each        16 ``fakeregfile_128x64`` each
Flat                      301,446            128 SRAMs
=============  =========  =================  ==============================

The top was first estimated at 29,000 cells. Its planned size is now the count
of its synthesis (``make top-synth``) in the clean rebuild of commit 5bb28cd,
13,446 standard cells besides the eight bank instances, because an event
descriptor carries only 36 significant bits (bits 35:0) and the top's event
path is built for those rather than for the 96-bit port. The input register
of each input holds 37 bits (the 36 bits and a flag that a reserved bit is
set). The event spine carries 33 bits for each input, with
the bank number sent as one valid bit for each bank instead.

The bank parameter ``LANES`` sets the size. Each lane owns a fixed set of the
bank's eight local ports, as the following table shows.

=======  ========================================================
LANES    Local ports of lane 0, 1, 2, 3
=======  ========================================================
4        0-1, 2-3, 4-5, 6-7
3        0-2, 3-5, 6-7
2        0-3, 4-7
=======  ========================================================

2. Units and Conventions
========================

Every byte count inside the block, in events and in grants is a count of
64-byte units. A source that asks for 1,000 bytes asks for 16 units. The
data-landed and grant-lost events that answer one grant must add up to exactly
the units that the grant carried, so no rounding takes place anywhere in the
block.

A cycle is one period of ``clk``. A transfer on a valid/ready port takes place
in a cycle in which both signals are high at the rising edge that ends it. A
source holds its data stable from the cycle in which it raises valid until the
transfer. The block keeps ``gnt<i>_valid`` high and ``gnt<i>_data`` stable
until the grant is taken, and lowers ``ev<i>_ready`` only after a transfer or
for a reset.
Time is counted in ticks of the timer (section 8), whose length is set by the
``PRESCALE`` register.

3. Top-Level Ports
==================

The ports of ``cgs_top`` are listed in the following table. ``i`` runs from 0
to 7.

=====================  ====  =====  ================================================
Port                   Dir   Width  Description
=====================  ====  =====  ================================================
``clk``                in    1      Fabric clock, also the scan shift clock
``rst_n``              in    1      Reset, active low, asynchronous to ``clk``
``ev<i>_valid``        in    1      Event input i valid
``ev<i>_ready``        out   1      Event input i ready, from a register
``ev<i>_data``         in    96     Event descriptor (section 4.1)
``gnt<i>_valid``       out   1      Grant output i valid, from a register
``gnt<i>_ready``       in    1      Grant output i ready
``gnt<i>_data``        out   64     Grant descriptor (section 4.2), from a register
``ahb_hsel``           in    1      AHB-Lite slave select
``ahb_haddr``          in    32     AHB-Lite address
``ahb_htrans``         in    2      AHB-Lite transfer type
``ahb_hwrite``         in    1      AHB-Lite write
``ahb_hsize``          in    3      AHB-Lite size
``ahb_hburst``         in    3      AHB-Lite burst type, not used
``ahb_hprot``          in    4      AHB-Lite protection, not used
``ahb_hwdata``         in    32     AHB-Lite write data
``ahb_hready``         in    1      AHB-Lite bus ready
``ahb_hreadyout``      out   1      AHB-Lite slave ready
``ahb_hresp``          out   1      AHB-Lite response, 1 for ERROR
``ahb_hrdata``         out   32     AHB-Lite read data
``scan_en``            in    1      Scan shift enable, also forces every clock gate on
``scan_in``            in    16     Scan chain inputs
``scan_out``           out   16     Scan chain outputs
=====================  ====  =====  ================================================

4. Descriptor Formats
=====================

4.1 Event
---------

An event descriptor has the fields given in the following table. Bits 95 to 36
are reserved and must be zero. An event with any reserved bit set is accepted
and dropped at the input, and counts in the ``MALFORMED`` register.

==========  ========  =========================================================
Bits        Field     Meaning
==========  ========  =========================================================
1:0         kind      0 demand, 1 data landed, 2 grant lost, 3 congestion echo
7:2         port      Global destination port; bits 7:5 give the bank
14:8        slot      Source slot of that port
17:15       path      Fabric path, read by echoes only
19:18       level     Congestion level, echo only
35:20       units     Demand, landed or lost 64-byte units
95:36       reserved  Zero
==========  ========  =========================================================

4.2 Grant
---------

A grant descriptor has the fields given in the following table.

==========  ========  =========================================================
Bits        Field     Meaning
==========  ========  =========================================================
5:0         port      Global port, with the bank number in bits 5:3
12:6        slot      Source slot
15:13       path      Fabric path chosen for the data
25:16       units     Granted 64-byte units, 1 to 1,023
57:26       time      Timer value (section 8) when the grant left the top's
                      queues for the output buffer
63:58       seq       Sequence number of output i, plus one for every grant
==========  ========  =========================================================

The grants of bank *b* always leave on output *b*. A bank sends two classes of
grant, first grants and picked grants (section 6.5), and a first grant may pass
picked grants on the way (sections 7.4 and 8.2). Within each class the grants
leave in the order in which the bank's merge sent them. ``seq`` and ``time``
are written as the grant leaves the top's queues, so ``seq`` counts the grants
in the order in which they leave the output. It starts at 0 after reset and
wraps at 64, so the egress can detect a missing grant.

5. Registers
============

The AHB-Lite slave decodes ``ahb_haddr[7:2]``. Only 32-bit word accesses are
supported. Every data phase starts with one wait state. A transfer with
``ahb_hsize`` other than word gets the two-cycle ERROR response after it and
has no effect. Writes to read-only or unmapped addresses are ignored with an
OKAY response, and reads of unmapped addresses return 0. The register map is
given in the following table.

=======  ==============  ====  ============  ==================================================
Offset   Name            Type  Reset         Description
=======  ==============  ====  ============  ==================================================
0x00     ID              RO    0x4F434753    Block identifier
0x04     CREDIT_SIZE     RW    16            [9:0] units reserved by each grant; 0 acts as 1
0x08     POOL_CAPACITY   RW    1024          [15:0] units of credit of each port's pool
0x0C     TIMEOUT         RW    100           [7:0] ticks after which outstanding credit is reclaimed; values below 2 act as 2
0x10     PRESCALE        RW    1050          [15:0] cycles per tick; values below 64 act as 64
0x14     WEIGHTS         RW    0x44444444    Four bits per path, path 0 in [3:0]; 0 acts as 1
0x18     STATUS          RO    0             [0] ready: reset done and every bank initialised
0x1C     TIME            RO    0             Timer value in ticks
0x20     MALFORMED       RO    0             Events dropped for reserved bits
0x24     CLIPPED         RO    0             Demands cut by the slot limit (section 6.4)
0x28     EMPTY_PICKS     RO    0             Grant operations that found no requested units
0x2C     RECLAIMED       RO    0             Slots whose credit the scrubber reclaimed
=======  ==============  ====  ============  ==================================================

The counters at 0x20 to 0x2C are 32 bits wide, saturate at their maximum and
are cleared only by reset. A configuration write reaches the lanes of every
bank over three register stages (the top's broadcast stage, the bank's pin
register and the lanes' own copy), so every bank applies a new value from the
same cycle, the fourth after the write's data phase. The pools form their room
flags from the pin registers, so that a new capacity or credit size also
applies from that cycle.

6. Scheduling Rules
===================

6.1 Slot Entry
--------------

Each port keeps a 128-bit entry for each of its 128 slots. The entry is laid
out as shown in the following table. Bits 63:0 are held in the port's low SRAM
and bits 127:64 in its high SRAM, both addressed by slot.

=========  ============  ==================================================
Bits       Field         Use
=========  ============  ==================================================
9:0        requested     Units asked for and not yet granted
19:10      outstanding   Units granted and not yet returned
28:20      last          Bank age (section 6.6) at the slot's last grant
31:29      pointer       Path of the slot's last grant
63:32      weight        Four bits per path, path p in [35+4p:32+4p]
111:64     deficit       Six bits per path, path p in [69+6p:64+6p]
127:112    congestion    Two bits per path, the last echoed level
=========  ============  ==================================================

After reset the bank writes every entry of its SRAMs with ``weight`` equal to
the ``WEIGHTS`` register and every other field zero, in 128 cycles, and then
reports that initialisation is done.

6.2 Pool
--------

Each port keeps a pool counter of used credit: units reserved or granted and
not yet returned. A grant operation reserves ``CREDIT_SIZE`` units when the
port's used credit plus that amount stays within ``POOL_CAPACITY``, and only
then. The reservation travels with the operation. In its update the grant is
the smaller of the slot's requested units and the reservation, and the rest of
the reservation is released in the same update. A change of
``CREDIT_SIZE`` or ``POOL_CAPACITY`` therefore never creates or loses credit.
A capacity below the used credit stops new grants on that port until enough
credit has returned.

6.3 Events
----------

Each event is one read-modify-write of its slot's entry, as follows.

=================  ============================================================================
Kind               Update
=================  ============================================================================
demand             requested += the units, cut so that requested + outstanding <= 1,023
data landed        r = min(units, outstanding); outstanding -= r; the pool releases r
grant lost         r = min(units, outstanding); outstanding -= r; requested += r; the pool releases r
congestion echo    weight[path] = max(1, W >> level) for levels 0 to 2, and 1 for level 3, where W is the configured weight of the path; deficit[path] = min(deficit[path], weight[path]); congestion[path] = level
=================  ============================================================================

A demand whose units are cut counts once in ``CLIPPED``. Units returned beyond
the slot's outstanding credit are ignored.

6.4 Slot Limit
--------------

Requested plus outstanding units of a slot never exceed 1,023. Demands add at
most the room left, a grant moves units from requested to outstanding and a
grant-lost event moves them back, so both 10-bit fields always hold their
values and no pool credit is lost to a wrapped field.

6.5 Grants and the Path Pick
----------------------------

A slot is ready when its requested units are not zero. Each port keeps its 128
ready bits in flip-flops. A grant comes from one of two sources.

* The source pick of a lane selects a port by round robin among its ports that
  have a ready slot and pool room, and then the next ready slot after that
  port's slot pointer. It skips the slots with a grant operation in flight
  (stages M and X of section 7), a first-grant demand included, so the pick
  grants a slot at most once in three cycles and a one-unit demand gives
  exactly one grant operation. First-grant demands of several inputs to one
  slot can grant it in consecutive cycles, through forwarding.
* A demand forms its own first grant in its update when its port had no
  ready slot as the demand entered its queue in the bank, and at dispatch the
  pool has room and the lane has a free first-grant entry (sections 7.2 and
  7.3). Otherwise the demand only sets the slot ready and joins the round
  robin. A lane head of the first-grant class with room in its pool waits in
  its queue for a free first-grant entry under the conditions of section 7.3.

In the grant's update the path is chosen by deficit-weighted round robin. The
grant takes the next path after ``pointer`` whose deficit is not zero, counting
upward and wrapping, subtracts one from that deficit and stores the path in
``pointer``. When every deficit is zero, the same update first refills every
deficit with deficit = min(deficit + weight, 63), using the weights as read,
then moves every weight one step toward its configured value, and then picks. Every weight is at least 1,
so a refill always leaves a path to pick. The grant stamps ``last`` with the
bank age. A grant operation that finds no requested units releases its whole
reservation and counts in ``EMPTY_PICKS``. A first grant, like every grant,
is the smaller of the slot's requested units after the demand's own add and
the reservation, so a demand of zero units, or one cut to nothing by the slot
limit, still grants from units that the slot already asks for. A first grant
that finds no requested units after the add forms no grant and counts in
``EMPTY_PICKS`` too.

Each port's slot pointer is 0 after reset and names the slot of the port's
last picked grant. The pick searches upward from the slot after it, wrapping,
so slot 0 is searched last after reset. First grants leave the pointer where
it is.

6.6 Scrubber and Bank Age
-------------------------

Each bank keeps a 9-bit age, which advances by one at a tick only while every
undelivered grant of the bank was stamped with the current age. While a grant
waits undelivered for more than one tick the age stops, so a slot whose grant
was held never ages, and its timeout starts within one tick of its
grant's delivery. A grant counts as delivered when it leaves its output.
For a tick on the bank's pins in cycle T, the bank counts every
``gnt_delivered`` pulse on its pins in cycle T-1 or earlier, and not one in
cycle T. Output backpressure holds grants that long, and so does a long run
of first grants, behind which each picked grant of the bank waits at the
merge for up to eight first grants per picked grant ahead of it.

The scrubber of each lane walks every slot of the lane's ports in turn. When a
slot's outstanding units are not zero and its age (bank age minus ``last``,
modulo 512) is at least ``TIMEOUT``, the scrub update sets outstanding to zero,
releases those units to the pool and counts in ``RECLAIMED``. A full sweep
takes at most 32 x 512 cycles, which the minimum prescale of 64 cycles keeps
at most 257 ticks with the wait of a claim, so the modulo age never wraps
before a visit.

Because the entry has one ``last`` time, credit lost on a slot that keeps
receiving grants is reclaimed only one timeout after that slot's last grant.
Announced losses come back sooner through grant-lost events.

7. Bank
=======

7.1 Bank Ports
--------------

The ports of ``cgs_bank`` are listed in the following table. Every input is
captured by a register next to its pin, and every output comes from one.

=======================  ====  =====  ============================================
Port                     Dir   Width  Description
=======================  ====  =====  ============================================
``clk``                  in    1      Clock
``rst_n``                in    1      Synchronous reset from the top's reset tree
``ev_valid``             in    8      Event for this bank, one bit for each input
``ev_data``              in    264    33 bits for each input, input i in [33i+32:33i]
``ev_credit``            out   8      One queue entry of input i freed
``gnt_valid``            out   1      Grant valid
``gnt_data``             out   25     Bank grant (section 7.4)
``gnt_credit``           in    1      One entry of the top's grant queue freed
``gnt_first_credit``     in    1      One entry of the top's first-grant queue
                                      freed
``gnt_delivered``        in    1      One grant of this bank left its output
``gnt_delivered_age``    in    1      Bit 0 of that grant's stamp
``cfg_credit_size``      in    10     CREDIT_SIZE
``cfg_pool_capacity``    in    16     POOL_CAPACITY
``cfg_timeout``          in    8      TIMEOUT
``cfg_weights``          in    32     WEIGHTS
``tick``                 in    1      Timer tick, one cycle
``init_done``            out   1      SRAM initialisation done
``count_clipped``        out   3      Demands clipped this cycle
``count_empty``          out   3      Empty grant operations this cycle
``count_reclaimed``      out   3      Scrub reclaims this cycle
``scan_en``              in    1      Scan shift enable
``scan_in``              in    4      Scan chain inputs
``scan_out``             out   4      Scan chain outputs
=======================  ====  =====  ============================================

The 33 bits of an input on ``ev_data`` are, from bit 0: kind (2), local port
(3), slot (7), path (3), level (2) and units (16).

7.2 Event Queues and Dispatch
-----------------------------

The bank keeps a queue of four entries for each input. An event is written at
the bank's pins into a free entry of its input's queue, the lowest-numbered
one, and it can be taken in the next cycle. The top sends an event only
against a free entry, so an arriving event always finds one. Each entry keeps
its age against the other valid entries of its queue, and its *arrival*, the
value in the cycle in which it was written of a five-bit count of cycles that
the bank keeps from reset. An event reaches every bank in the cycle after its
acceptance, so arrivals are in the order of acceptance. An entry is *eligible*
when no older entry of its queue addresses the same port. The *lane head* of
an input for a lane is the oldest entry of the input's queue that addresses
one of the lane's ports, and it is always eligible. The dispatcher of each lane
takes at most one eligible entry addressed to the lane in each cycle, so events
of one input to one port keep their order, while events of one input to
different ports, and events of different inputs, may be taken in either order.
Each lane takes from the queues independently of the others, so up to four
entries of one queue can leave in one cycle. The bank pulses ``ev_credit[i]``
once for each entry of queue i that leaves, in the cycle after it leaves or,
when several leave together, in the cycles after that, one pulse a cycle.

Each queue entry carries a class bit. An event is of the *first-grant class*
when it is a demand and the port that it addresses has no ready slot in the
cycle in which the event reaches the bank's pins, judged from the port's ready
bits, which a slot's update sets or clears in its X stage (section 6.5). The
bit is written into the entry with the event and is never judged again. Every
demand of an incast to an idle port is therefore of the first-grant class,
also when an earlier demand of the incast has left a remainder, and so a ready
slot, by the time that it reaches dispatch.

An entry is a *first-grant demand* of a lane in a cycle when all of the
following hold:

* it is eligible, of the first-grant class and addresses one of the lane's
  ports;
* that port's pool has room for one ``CREDIT_SIZE`` in the cycle (section
  6.2);
* the lane has a free first-grant entry (section 7.3).

A first-grant demand need not be its input's lane head: it may pass earlier
events of its input to the lane's other port. An eligible entry is a *holding
entry* of the lane when a younger entry of its queue to the same port is of
the first-grant class, that port's pool has room for one ``CREDIT_SIZE`` and
the lane has a free first-grant entry. Rule 1 takes holding entries as it
takes first-grant demands, so that a demand to an idle port does not wait
behind the earlier events of its input to its port in the round robin of rule
4. A holding entry is updated as the event that it holds, and it forms no
first grant. When both ports of a lane have a first-grant demand or a
holding entry in one input's queue, the older goes first. An entry of the
first-grant class that misses one of the last two conditions counts in that
cycle as any other entry, for rule 4, with one exception. When rule 4 chooses
a lane head of the first-grant class whose pool has room while the lane has
no free first-grant entry, the lane takes no operation in that cycle and the
head stays in its queue, so that its grant does not go to the pick (section
7.3). It then goes by rule 1 once an entry is free, which happens when the
merge sends one of the lane's first grants (section 7.4). The head does not
wait while the merge holds no first-grant credit, so a held output does not
stop the queues, nor while the priority of rule 1 is withheld, which bounds
the wait, nor while the lane's wait allowance holds less than seven (section
7.3). A lane's four first-grant entries stay taken when the bank forms first
grants faster than its output carries them, because the output takes grants
in only some cycles or because several lanes form first grants at once. A
lane fed with first-grant demands would then wait in every cycle in which no
entry is free; the allowance lets it wait in at most one cycle in eight over
a long run, and its other heads of the first-grant class go by rule 4 and
leave their grants to the pick. The class can be old when the demand
waited behind earlier events of its input to its port; the demand then still
goes by rule 1 ahead of its port's picks, which is intended, since it is
bounded by the withholding below.

Rule 1 takes the first-grant demand or holding entry that has waited longest
since its arrival, with waits of three cycles or more counted as equal. Each
entry counts its own wait up to three cycles, so a long wait never wraps
here. The
dispatcher keeps two round-robin pointers over the inputs. The first-grant
pointer chooses among the inputs whose entries have that longest wait, and
the event pointer among the inputs that have a lane head. Each pointer moves
only when its own choice is taken, so first-grant demands do not move the
order in which other events are served.

7.3 Lane Pipeline
-----------------

Every lane retires one read-modify-write of an entry in each cycle, apart
from a cycle in which a lane head waits for a first-grant entry. It has
three stages.

* D (dispatch): the operation is chosen, the pool reservation is made, and
  the slot address goes to the port's SRAM pair.
* M (memory): the read data leaves the SRAM and is registered.
* X (execute): the entry is updated and written back at the end of the cycle,
  the ready bit is updated, and a grant enters the lane's queue. The units
  that the update releases reach the pool one cycle later, which keeps the
  room flag out of the execute loop.

An SRAM read does not see a write at the same clock edge, so the two results
after an operation are held in forwarding registers. An operation in X takes
the entry of the newest of the two whose port and slot match, and the read
data otherwise.

The operation of each cycle is chosen in this order:

1. a first-grant demand or a holding entry (section 7.2), the one that has
   waited longest, unless the priority is withheld (below);
2. a scrub, when the scrubber's claim (raised once in 32 cycles) has waited
   eight cycles, and in every cycle after that until a scrub is taken;
3. a picked grant, when a pick has been possible in each of the last seven
   cycles and was not taken;
4. an event, when an input has a lane head (section 7.2), chosen by the event
   pointer;
5. a picked grant;
6. a scrub, which takes any remaining cycle.

A picked grant needs a free entry in the lane's four-entry grant queue,
counting the grants in M and X. A first grant needs a free entry in the lane's
four-entry first-grant queue: the entries taken plus the first-grant demands
in M and X must be fewer than four in the dispatch cycle, and an entry counts
as taken up to and including the cycle in which the merge sends its grant. A
first-grant demand whose update forms no grant (no requested units after its
add) frees its place when it leaves X. A demand taken by rule 4 forms its first
grant in the same way when it is a first-grant demand in that cycle (section
7.2), and it then counts among the first-grant demands in M and X; otherwise
it only marks its slot ready, and the slot is granted by the pick. When rule
4 chooses a lane head of the first-grant class whose pool has room, no
first-grant entry is free, the merge holds a first-grant credit, the
priority is not withheld and the lane's wait allowance holds at least seven,
the lane instead takes no operation in that cycle and the head *waits*
(section 7.2).

The *wait allowance* of a lane is a count from 0 to 63, set to 63 by reset.
A cycle in which a lane head waits takes seven from it, and every other cycle
adds one, up to 63. Over any N consecutive cycles the lane therefore waits in
at most (N + 63) / 8 of them, since it starts with at most 63 and each of its
waits takes seven that only its other cycles give back, one each, so the lane
takes an operation in at least seven cycles in eight over a long run. A lane
that has not waited in the last 56 cycles holds the allowance for eight
waits in a row, which withholding (below) limits to eight in any case.

The priority of rule 1 is withheld once eight cycles have been counted since
the lane last took an event by rule 4, a picked grant by rule 5, a scrub by
rule 6 or an operation by rule 1 while no other operation waited. A cycle
counts when the lane takes an operation by rule 1 while another operation
waits, or when a lane head waits. Another operation waits
when at least two eligible entries of the bank's queues address the lane, of
either class, or when a scrub or a pick is forced. The priority is given back
when the lane takes an operation by rule 4, 5 or 6; a forced scrub and a
forced pick leave it withheld. An operation of rule 1 while no other
operation waits delays nothing, so it starts the count again from none; such
an operation cannot come while the priority is withheld. The limit of eight
lets the eight demands of one incast go in consecutive cycles, and a lane
whose last operation was an event, a picked grant or a scrub of rules 4 to 6,
or an operation of rule 1 while no other operation waited, with no lane head
waiting since, starts an incast with none counted. A lane head that waited
for a first-grant entry and was then taken by rule 1 while no other
operation waited, before the incast's demands reached the queues, leaves
none counted. A forced pick comes at most once
in eight cycles. The scrubber raises one claim every 32 cycles, so two forced
scrubs can be as close as 24 cycles, and there are at most
floor((W + 7) / 32) + 1 of them in W cycles. Hence:

* a claimed scrub waits at most 16 cycles: eight until rule 2 forces it,
  then at most eight operations of rule 1;
* a pick that stays possible waits at most 16 cycles: seven until rule 3
  forces it, then at most eight operations of rule 1 and one forced scrub,
  after which the priority stays withheld. A pick that stops being possible
  (its grant queue or its pool full) starts the count again;
* every lane head, of either class, is taken within 86 cycles of becoming its
  input's lane head. While it waits, each operation of rule 1 counts towards
  withholding, since the waiting head is a second eligible entry (so none of
  them starts the count again), a cycle in
  which a lane head waits for a first-grant entry counts too, and rules 5 and
  6 take nothing. Between two events taken by rule 4 the lane therefore has at
  most eight cycles of rule 1 or of such waits besides forced operations, and
  the event pointer, which a waiting head does not move, reaches the head
  after at most seven other lane heads. The W cycles in which it waits thus
  hold at most 64 cycles of rule 1 or waits, seven other events, ceil(W / 8)
  forced picks and floor((W + 7) / 32) + 1 forced scrubs, which gives W at
  most 85, and the head is taken in the 86th cycle at the latest;
* an entry with k older entries of its queue addressed to the lane (k at most
  three) is taken within 86(k + 1) cycles of being written, since each of
  them and then the entry itself is a lane head for at most 86 cycles.

7.4 Grant Merge
---------------

The merge sends at most one grant per cycle from the lanes to the bank's
grant register, in two classes with credits of their own. A first grant needs
a credit for the top's first-grant queue of the bank's output and a picked
grant a credit for the top's grant queue. The bank starts with four credits
of each class, and gets one back on ``gnt_first_credit`` or ``gnt_credit``
when an entry of that queue is freed. A credit spent on a grant that the merge
sends in cycle t can be spent again from cycle t+4 (the top's queue passes the
grant in t+1 and pulses the credit in t+2, the bank registers it at its pin
in t+3 and counts it), so four credits carry one grant per cycle. The lanes' first-grant queues are
served oldest first, by the arrival of each grant's demand at the bank (section
7.2), and by a round robin among the lanes whose heads have the same arrival.
Arrivals are compared by their age modulo 32, which orders every first grant
that has waited less than 32 cycles. A first grant can wait longer when its
output carries fewer grants than its bank forms, held or not, and the order
among such grants is free. No bound depends on it. The
lanes' grant queues are served by a round robin of their own.

In each cycle the merge sends a first grant when one waits and a first-grant
credit is held, and otherwise a picked grant when one waits and a credit for
it is held. The one exception bounds the wait of picked grants: when a picked
grant could have been sent (one waited and a credit for it was held) in each
of the last eight cycles and a first grant went instead each time, the picked
grant goes first. The picked grant that the round robin names therefore
waits at most eight cycles behind first grants at the merge, and one of
another lane waits eight more for each picked grant that the round robin
serves before it, at most 32 cycles at four lanes. The count also runs over first grants sent before
a burst, so a burst of eight first grants that follows others while a picked
grant waits can be split once; one that starts with no first grant sent in
the cycle before it is never split.

The 25-bit bank grant holds, from bit 0: local port (3), slot (7), path (3),
units (10), bit 0 of the stamp (1) and the class (1, high for a first
grant).

8. Top Level
============

The banks stand in four rows. Row r, counted from the south edge, holds bank
2r on the west of the spine and bank 2r+1 on the east, so banks 4 to 7 form
the two northern rows.

8.1 Ingress and Event Spine
---------------------------

Each event input has an input register, written at each transfer, and
``ev<i>_ready`` comes from a register. The input checks the reserved bits,
decodes the bank from the port field and keeps one credit counter for each
bank, equal to the free entries of its queue in that bank, four after reset.
An event in the input register is sent to its bank in the cycle after its
transfer, so no ready signal crosses the spine and an accepted event never
waits at the input. To make this hold, ``ev<i>_ready`` is high in a cycle only
when every bank has a credit for the event that it may accept. It is set
from the counters as they stand after the cycle before, with that cycle's
returns and send, less one for the bank that the event accepted in that cycle
addresses, and it is high when each of them is at least one and the input is
enabled. An event with a reserved bit set counts against the bank of its port
field here, although it is dropped from the input register and takes no
credit. A credit returned by a bank in cycle t is counted at the end of t and
can serve an event accepted in t+1, which is sent in t+2, so four credits
carry one event per cycle from an input to one bank when the bank takes each
event in the cycle after it arrives.

The 33-bit event of every input runs up the spine once and is tapped by every
bank, and the top drives one valid bit for each input and bank. The spine has
no register stage, so every bank row sees an event in the same cycle, one
cycle after the input register. The credit returns reach the counters in one
cycle with no spine register.

8.2 Grant Path
--------------

Each bank's grant stream reaches the top's queues of its output with no
spine register, from every row. The top keeps two four-entry queues for each
bank, one for first grants and one for picked grants, each passed straight
through when empty. A multiplexer moves one grant a cycle from the queues into
a two-entry skid buffer at the output, so ``gnt<i>_ready`` drives only the
local skid multiplexer. The multiplexer takes the first-grant queue's head
before the grant queue's, with an exception like the bank's merge: when eight
first grants have moved while the grant queue's head waited, the picked grant
moves first. Cycles in which nothing moves, because the skid buffer is full,
keep the count, so an output that is held in some cycles still passes a
picked grant after at most eight first grants. The bank's merge needs no such
rule, since a picked grant that waits there with its credit can always be
sent. A grant that
passes straight through an empty queue leaves it in the same cycle and
returns its credit like any other.

As a grant leaves its queue, the top inserts the bank number into the port
field, the timer value and the output's sequence number, and one cycle later
pulses ``gnt_first_credit`` or ``gnt_credit`` of the bank for the freed entry.
When a grant leaves output b, the top returns ``gnt_delivered`` to bank b one
cycle later, for the bank age (section 6.6).

8.3 Timer
---------

The timer counts ticks from 0 after reset and wraps at 2^32. A tick is one
cycle in every ``PRESCALE`` cycles, counted from the end of the internal
reset, initialisation included. The timer uses a new ``PRESCALE`` from the
second cycle after the write's data phase. The tick interval that is running
then ends once it has lasted the new number of cycles, or at once if it
already has, and every later interval has the new length. The ``tick`` pulse
reaches every bank in the same cycle over the configuration stages. A grant's
``time`` field is the timer value in the cycle in which the grant leaves the
top's queues of its output for the skid buffer.

9. Pipeline and Grant Latency
=============================

The grant latency is counted from the cycle in which a demand is accepted at
``ev<i>`` to the cycle in which its first grant is valid at ``gnt<b>``, for a
demand to an *idle port*: one with no requested units, no event in flight that
adds requested units (a demand or a grant-lost event) and room for one
``CREDIT_SIZE`` in its pool, with ``gnt<b>_ready`` high. Demands accepted in
the same cycle count as one another's peers, not as events in flight. The
bound is 14 cycles at every bank. The design meets it in the cases of the
second table below, when no other first grant of the bank meets them on the
way, and under the uniform load of section 10 apart from the cases listed
below as outside the bound. The register stages of a demand
that meets no other first grant on its way are listed in the following table.
They are the same at every bank row.

==================================================  ======
Stage                                               Cycles
==================================================  ======
Input register                                      1
Bank event queue, written at the pins               1
Dispatch with credit reserve, to the SRAM address   1
Read register                                       1
Execute, entry update and first grant               1
Bank grant register, through the merge              1
Output skid register, top queues passed through     1
Total latency in cycles                             7
==================================================  ======

Each output carries one grant per cycle, so eight demands to the eight idle
ports of one bank in one cycle give eight first grants on one output, and the
last of them leaves seven cycles after the first. The same holds for an
*incast*, eight demands in one cycle to one idle port, one on each input. The
lone latency of 7 cycles at every bank is what keeps these cases within 14.
On its way a first grant goes ahead of everything that is not a first grant:

* at dispatch, before every other operation of its lane, as a demand of the
  first-grant class whose class was fixed when it entered its queue (sections
  7.2 and 7.3);
* in the merge, before the lanes' picked grants, with credits of its own
  (section 7.4);
* in the top, through a queue of its own that goes before the grant queue
  (section 8.2).

First grants of one bank go oldest first: at dispatch by their wait since
arrival, up to three cycles (section 7.3), and at the merge by their arrival
(section 7.4). A first grant is therefore delayed only by other first grants of
its bank accepted before it or in the same cycle, and by younger ones of its
lane that were dispatched while it had waited three cycles or more, by an
operation of its lane while the priority is withheld (section 7.3), by at
most one picked grant at the merge and one at the top under the bounds of
sections 7.4 and 8.2, by earlier events of its own input to its port ahead of
it in its bank queue, and by ``gnt<b>_ready`` low. The earlier events of its
input to its port go by rule 1 as holding entries while it waits behind them
(section 7.2). Events of its input to other ports, of its lane or of other
lanes and banks, do not delay it, since it passes them in the queue (section
7.2) and nothing waits at the input (section 8.1). Its latency is 7 cycles
plus one for each first grant, holding entry, withheld cycle or picked grant
ahead of it. The latencies that the testbench checks for each demand
are given in the following table, for every bank.

=============================================================  ==================
Case                                                           First grant after
=============================================================  ==================
Lone demand to an idle port, idle chip                         7 cycles
Lone demand, acceptance swept over a scrub claim period        7 cycles
Lone demand, the bank's other seven ports busy with picked     7 cycles
grants
Burst (a): an event on every input in the demand's cycle, the  7 cycles
seven others addressed to the demand's lane and none of them
of the first-grant class, the demand on each input position
Burst (b): eight demands in one cycle, one to each idle port   7 to 14 cycles, one
of one bank                                                    on each cycle
Burst (c): burst (a) with the lane's other port busy with      7 cycles
picked grants
Incast: eight demands in one cycle to one idle port, one on    7 to 14 cycles, one
each input, each of 1 unit, ``CREDIT_SIZE``, twice             on each cycle
``CREDIT_SIZE``, 1,023 units or a mix of these, room in the
pool for a first grant of each
Incast, with the lane's other port busy with picked grants,    7 to 14 cycles, one
a forced scrub waiting, a forced pick waiting, or both         on each cycle
Bursts (a) and (b) and the incasts, acceptance swept over a    As unswept
scrub claim period
Incast after a lane head of its lane waited for a first-grant  7 to 14 cycles, one
entry and was taken by rule 1 while no other operation         on each cycle
waited, a forced scrub waiting, the first grants ahead of the
head gone from the merge
=============================================================  ==================

In burst (a) the demand is a first-grant demand and goes before the seven
other heads. In burst (b) each lane takes the demands to its own ports in
consecutive cycles, and the eight first grants leave the merge in eight consecutive
cycles, in the order of its first-grant round robin. In an incast each of the
eight demands enters its queue while the port has no ready slot, so all eight
are of the first-grant class. The lane takes one of them in each cycle, in
the order of its first-grant round robin, and the first grants leave the
merge in eight consecutive cycles. A first grant takes at most
``CREDIT_SIZE`` units, so a larger demand leaves a remainder that the pick
grants later, and it makes the port ready without changing the class of the
other seven. A forced scrub or a forced pick waits behind first-grant
demands, and in these cases the lane has counted none towards withholding
when the burst or incast arrives, since its last operation was an event, a
picked grant or a scrub of rules 4 to 6, or an operation of rule 1 while no
other operation waited, and no lane head has waited since.
The eight demands of an incast
therefore go in consecutive cycles, and the forced scrub and the forced pick
are taken in the two cycles after the last of them, within their bounds of
section 7.3. A scrub claim changes no figure of the table.

The bound cannot hold for every traffic: one output carries one grant per
cycle, so first grants of one bank that arrive faster than that for long
enough exceed it. An incast or burst (b) fills its output for eight cycles,
so one more first grant of the bank in that window delays the last of them
past 14 cycles, or is itself delayed. The cases outside the bound are these:

* another first grant of the bank that reaches the merge while the eight of
  an incast or burst (b) pass it, such as a lone demand to another port of the
  bank accepted up to seven cycles after it;
* an incast or burst (b) whose first grant follows another first grant of the
  bank at the merge while a picked grant waits there, since the merge's
  eight-cycle count then splits it (section 7.4);
* a second incast or burst (b) to the bank accepted fewer than eight cycles
  after the first, or eight cycles after it while a picked grant waits at the
  merge;
* a demand behind earlier events of its own input to its port, by the delay
  given above;
* an incast to a lane whose priority is already withheld, or partly counted,
  because first-grant demands went just before it while other operations
  waited, or because a lane head of it waited for a first-grant entry and was
  still waiting, or was taken, when the incast's demands reached the queues;
* a demand that finds more first grants of its bank, holding entries,
  withheld cycles and picked grants ahead of it than the bound leaves room
  for (more than seven), which the uniform load also brings about at times;
* a demand that finds its lane's four first-grant entries taken while the
  priority of rule 1 is withheld or the lane's wait allowance holds less than
  seven, and is taken by rule 4, so that the pick grants it (section 7.3).
  The allowance falls below seven only after the lane has waited in more
  than (N + 56) / 8 of the last N cycles for some N, so at least nine times,
  which needs first grants of the bank formed faster than its output carries
  them for that long.

The bound is claimed for the cases of the table and measured under the
uniform load.

Under the uniform load of section 10 the testbench reports the worst latency
of every demand to an idle port as ``idle_port_latency_under_load``, the
worst of the burst cases as ``idle_port_latency_burst`` and the worst of the
incast cases as ``idle_port_latency_incast``. A demand to an idle port that
finds all four first-grant entries of its lane taken waits for one (section
7.2), and those four are first grants of its bank ahead of it, unless the
priority is withheld or the wait allowance holds less than seven (above).

10. Throughput
==============

Each lane performs one update per cycle, apart from a cycle in which a lane
head waits for a first-grant entry, which the wait allowance limits to
(N + 63) / 8 of any N consecutive cycles (section 7.3). The chip therefore
retires 32 updates per cycle at four lanes while no lane head waits, and at
least 28 over a long run whatever the traffic.

Under the *uniform load* every input offers an event in every cycle, with
the register reset values and every output ready. Each grant is answered by one data-landed event of its units, offered 10 to 30
cycles after the grant is taken, the delay drawn uniformly, on an input drawn
at random. An input with no return to send offers a demand of three
``CREDIT_SIZE`` (48 units) to a port and a slot drawn at random. This gives
8,000 events and 6,000 grants per 1,000 cycles. The testbench prints the rates under that load as ``events_per_kcycle``
(at least 7,900) and ``grants_per_kcycle`` (at least 5,900).

11. Resets
==========

``rst_n`` is the only reset and ``clk`` the only clock, so a reset always
clears the whole block. ``rst_n`` is asynchronous. It passes a three-stage
synchronizer and a two-stage registered reset tree, so the internal reset is
asserted and released in every bank in the same cycle, five cycles after the
pin. Every reset is synchronous. Registers whose contents a valid bit
qualifies, the stages of the synchronizers and the reset tree, and the
AHB-Lite slave's state, address phase and outputs are not reset. After two
edges of its reset view that sampled no transfer, the AHB-Lite slave sets its
next state from the transfer alone, without reading its state. A four-state
simulation from power-up then finds the state known; the pins see no change.
Every clock gate is enabled while the internal reset is asserted. The SRAMs
are not cleared by reset but rewritten by the initialisation.

The minimum reset length is 8 cycles of ``clk`` with ``rst_n`` low: three for
the synchronizer, two for the tree, one with the reset applied, and two for the
AHB reset view below.

Edges are counted from F, the first rising edge of ``clk`` that samples
``rst_n`` low, and from R, the first that samples it high again. The internal
reset is applied at F+5 and released at R+5. No port accepts a transfer while
the logic behind it is in reset.

A reset discards every event and grant held inside the block, including an
event accepted in the cycles before the internal reset is asserted. The event
inputs take their enable from the reset tree stage ahead of the internal reset
as well as from the ready flag. ``ev<i>_ready`` is therefore low from F+5, the
edge that applies the internal reset, and the last event before the reset is
accepted at F+4.

After the internal reset ends, the banks initialise their SRAMs in 128 cycles.
Until every bank reports ``init_done``, ``ev<i>_ready`` is low and AHB
transfers sampled after the reset wait, so ``STATUS`` reads 1 whenever a read
completes with OKAY. The block is ready at edge R+135: every ``ev<i>_ready``
is high in the cycle that ends there, all eight in the same cycle, and a
transfer held from R+1 completes at that edge.

The AHB-Lite slave sees the pin through a two-stage synchronizer of its own,
so its reset view covers the edges F+2 to R+1. In the view it samples every
address phase and performs no transfer. A NONSEQ or SEQ transfer sampled from
F+2 to R gets one wait state and then the two-cycle ERROR response, and has
no effect. The wait state is needed because the slave learns only one cycle
later whether the view has ended. A transfer sampled at R+1, the last edge of
the view, came after the pin had risen, so it is held with wait states until
the block is ready and then performed, as is every later transfer. IDLE and
BUSY get OKAY at once with ``ahb_hreadyout`` high.

A transfer whose data phase is still open at F+1 sees ``ahb_hreadyout``
forced high in the view's first cycle, so that the IDLE of a master in reset
clears it, and it ends at F+2 with OKAY and no effect. The exception is a
transfer of another size than word whose first ERROR cycle ends at F+1 or
F+2, which gets both ERROR cycles. The address-phase registers are not
reset. Read data is 0 in the view, apart from the view's first cycle, which
still shows the read data registered before it.

Release 1.0 kept the earlier behaviour: its slave answered every transfer of
the view with OKAY and no effect, and an event input accepted one event at
F+5. Release 1.1 made the change above as a metal-only ECO on the routed top
of release 1.0, and release 1.2 has it in the RTL.

A register write is visible to a read whose address phase follows the write's
data phase directly.

12. Clocks, Modes and Test
==========================

The clocks and modes are given in the following table.

======  ============  ==========  ========  ================
Mode    Clock name    Source      Period    Case analysis
======  ============  ==========  ========  ================
func    ``clk``       port clk    0.952 ns  ``scan_en`` = 0
shift   ``scan_clk``  port clk    10 ns     ``scan_en`` = 1
======  ============  ==========  ========  ================

Every flip-flop of the design is a scan flop, and the spare flops of section
15 are the only others. Each bank has four scan chains and the top has
sixteen. Top chain i runs through a share of the top's own flops, then through
chains 2(i mod 2) and 2(i mod 2)+1 of bank i/2. Chain lengths are balanced
within 10%. Clock gates use the kit's ICG cell behind the wrapper
``cgs_clock_gate``, with the test enable on ``scan_en``. They gate the lane
stage registers, the queue entries and the ready bitmaps.

13. Timing Budgets
==================

The top's port budgets are given in the following table. Each applies in
``func`` in both directions of its interface.

==============  ===============
Ports           External delay
==============  ===============
``ev*``         0.475 ns
``gnt*``        0.380 ns
``ahb_*``       0.520 ns
every port in   5 ns
``shift``
==============  ===============

Every bank port is registered next to its pin, and the budget outside the bank
covers the top's wire and the register at its other end. The bank's budgets in
``func`` are given in the following table, with the part of the 952 ps period
left inside the bank and the time that the top side of each group needs.

===========================  ==============  ==============  ==============  ===============================================
Bank ports                   Input delay     Output delay    Inside          Top side
===========================  ==============  ==============  ==============  ===============================================
``ev_valid``, ``ev_data``    571 ps (60.0%)                  381 ps (40.0%)  267 ps, 460 um from the input
                                                                             register
``ev_credit``                                571 ps (60.0%)  381 ps (40.0%)  337 ps, 460 um and 100 ps of logic to the input
                                                                             credit counter
``gnt_valid``, ``gnt_data``                  571 ps (60.0%)  381 ps (40.0%)  317 ps, 460 um and 80 ps of logic to the top's
                                                                             queues and output skid register
``gnt_delivered*``,          571 ps (60.0%)                  381 ps (40.0%)  267 ps, 460 um from the delivery or queue
``gnt_credit``,                                                              credit register
``gnt_first_credit``
``cfg_*``, ``tick``          571 ps (60.0%)                  381 ps (40.0%)  168 ps, 240 um from the second configuration
                                                                             stage
``count_*``, ``init_done``                   571 ps (60.0%)  381 ps (40.0%)  288 ps, 240 um and 150 ps of logic to the count
                                                                             adders in the spine
``rst_n``                    571 ps (60.0%)                  381 ps (40.0%)  168 ps, 240 um from the last reset tree stage
``scan_*``                   571 ps (60.0%)  571 ps (60.0%)  381 ps (40.0%)  168 ps, 240 um from or to the top's chain flops
===========================  ==============  ==============  ==============  ===============================================

The top side is taken at the worst bank of the top's floorplan, with buffered
M5 to M7 wire at 0.45 ps/um at SS and the top register's clock-to-output
(60 ps) or setup (30 ps). Each group gets the larger of its top side and 60%
of the period. Every top side is below that, so every group gets 571 ps and
keeps 40% of the period inside the bank, from which the 30 ps setup
uncertainty is taken. In ``shift`` every bank port gets 5,000 ps, half of the
10 ns period. The minimum delays are 0 in both modes, because the top's flops
may sit right beside a pin.

14. Floorplan and RTL Freeze
============================

The outlines were derived from the RTL of release 1.0, frozen at the content
of ``rtl/`` in commit c90232d, and are held since: the bank's width is fixed
at 153.36 um (``BANK_CORE_WIDTH``) rather than derived again. Each later change
of the RTL names its reason in its commit message (a sign-off or timing
report, a review finding or a failing test) and is laid out in the same
outlines. The present bank synthesizes to 40,897 cells, which with every flop
at its scan twin and the register files fill 70.3% of the core, against the
62% from which the outline was derived, and the top to 12,290 cells. The
floorplan check compares the synthesized figure with ``BANK_UTILIZATION``
(70%) within one point.

The outlines follow from the synthesized bank at 62% utilization, counting
cells and register files over the core. Every flop is counted at the size of
its scan twin. The bank's height is set by the top's bank rows and is a whole
number of eight-row groups (2.16 um), and its width is a whole number of
0.432 um sites and tracks. The figures are given in the following table.

==================================  =====================================================
Item                                Value
==================================  =====================================================
Bank cells, synthesized             32,120 cells, 4,523.7 um2
Bank register files                 16, 4,494.3 um2
Bank core height                    95.04 um (44 x 2.16 um)
Bank core width                     153.36 um (9,018.0 um2 / 0.62 / 95.04 um, rounded up)
Bank utilization                    61.87%
Spine width                         64.8 um
South band                          36.18 um (134 rows)
Channel between banks in a column   10.26 um (38 rows)
Die margin                          2.16 um
Top die width                       375.84 um (2 x (2.16 + 153.36) + 64.8)
Top die height                      449.28 um (36.18 + 4 x 95.04 + 3 x 10.26 + 2.16)
PVT keep-out                        60 x 30 um, 70 to 10 um west of the centre line
==================================  =====================================================

15. ECO Provisions
==================

Both levels carry spare gates for metal-only ECOs, about 1% of their cells.
They are created after global placement in groups of twelve, spread evenly
over the free rows: over the bank core, and over the spine and the south
band at the top, away from the banks and the PVT keep-out. Each group has
its own tie cell, which holds every spare input low. The gates and the tie
cells are dont_touch, so that no repair step sizes or removes them. The
spare flop is left free of dont_touch because the clock tree builder stops
on a dont_touch sink, and its clock pin is joined to the clock net, so it
is clocked like any register. A group holds the cells in the following
table, all in the RVT flavour.

=================  =====  ==========================================
Cell               Count  Use
=================  =====  ==========================================
``INVx2``          2      inversion, polarity fixes
``BUFx2``          1      buffering, delay
``NAND2x1``        2      gating, decode
``NOR2x1``         2      gating, decode
``AOI21x1``        1      and-or with inversion
``OAI21x1``        1      or-and with inversion
``AOI22x1``        1      two-way select
``OAI22x1``        1      two-way select
``DFFHQNx1``       1      a new register
``TIELOx1``        1      holds the group's inputs low
=================  =====  ==========================================

The counts of each level are given in the following table.

=========  ======  ===========  ==========  =========================
Level      Groups  Spare cells  Tie cells   Share of the level's cells
=========  ======  ===========  ==========  =========================
cgs_bank   32      384          32          1.0% of 38,340
cgs_top    23      276          23          1.0% of 28,058
=========  ======  ===========  ==========  =========================

The groups were sized for about 38,000 cells in the bank and 28,000 in the
top. The shares are taken of the final netlists of the clean rebuild of
commit 5bb28cd, tie cells aside.

Spare cells are counted as cells in the SLVT share, and as placed area in
the bank's utilization check, whose figure is taken from the
synthesized netlist and so leaves them out. The scan checks leave the spare
flops off the chains and report their number. Their D pins are tied low, so
they take no part in the function and the equivalence proofs ignore them.

A scripted repair stage follows detailed routing at both levels. It
extracts the routed database, repairs slew, capacitance, setup and hold at
SS and FF against the layout constraints, which time the ``func`` and
``shift`` paths together at the functional clock, places and routes only
what changed, and extracts again. Its margins are 5 ps for setup and hold.
Where nothing needs repair, it passes the routed database on unchanged and
says so in its report.

The ECO of release 1.1 (section 11) changed the top of release 1.0 alone. It
mapped the changed logic onto the nearest unused spare of each kind and
added, removed, moved or resized no cell, so only the metal and via layers up
to M7 changed. It used 25 of the top's 253 spare gates (five ``INVx2``, two
``BUFx2``, five ``NAND2x1``, four ``NOR2x1``, three ``OAI21x1`` and two each
of ``AOI21x1``, ``AOI22x1`` and ``OAI22x1``) and reused three gates that it
freed beside the state registers. Release 1.2 has the change in its RTL and
builds the top through the whole flow, so its spares are all free again.
