# ============================================================================
# cgs_model.py  Transaction-level reference model of the scheduler
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------

BANKS          = 8
PORTS_PER_BANK = 8
PORTS          = BANKS * PORTS_PER_BANK
SLOTS          = 128
PATHS          = 8
SLOT_LIMIT     = 1023
AGE_MODULO     = 512
DEFICIT_MAX    = 63
COUNTER_MAX    = 2**32 - 1
LATENCY_BOUND  = 14

DEMAND, LANDED, LOST, ECHO = range(4)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

ID            = 0x00
CREDIT_SIZE   = 0x04
POOL_CAPACITY = 0x08
TIMEOUT       = 0x0C
PRESCALE      = 0x10
WEIGHTS       = 0x14
STATUS        = 0x18
TIME          = 0x1C
MALFORMED     = 0x20
CLIPPED       = 0x24
EMPTY_PICKS   = 0x28
RECLAIMED     = 0x2C

ID_VALUE = 0x4F434753

# offset: (reset, write mask)
CONFIG_RESET = {
    CREDIT_SIZE:   (16,         0x3FF),
    POOL_CAPACITY: (1024,       0xFFFF),
    TIMEOUT:       (100,        0xFF),
    PRESCALE:      (1050,       0xFFFF),
    WEIGHTS:       (0x44444444, 0xFFFFFFFF),
}

COUNTERS = (MALFORMED, CLIPPED, EMPTY_PICKS, RECLAIMED)

# ----------------------------------------------------------------------------
# Grant latency of a demand to an idle port
# ----------------------------------------------------------------------------

# Register stages from acceptance at ev<i> to the first grant at gnt<b>, the
# same at every bank row
LATENCY_STAGES = {
    "input register":                       1,
    "bank event queue":                     1,
    "dispatch with credit reserve":         1,
    "read register":                        1,
    "execute with first grant":             1,
    "bank grant register":                  1,
    "output skid register":                 1,
}

INPUTS        = 8
LANES         = 4
FIRST_ENTRIES = 4
FIRST_RUN     = 8
# A cycle in which a lane head waits costs WAIT_COST of the lane's wait
# allowance, every other cycle gives one back up to WAIT_ALLOWANCE, and a
# head waits only while the allowance holds WAIT_COST
WAIT_COST      = 7
WAIT_ALLOWANCE = 63
FIRST_CREDITS = 4
PICKED_PASSES = 8

# Cycles from a grant leaving the top's first-grant queue until the merge
# can spend its credit again: the top's credit register, the bank's pin
# register and the merge's credit count
CREDIT_RETURN = 3

# Offsets of the cycle model below, from the stage table
TO_DISPATCH = LATENCY_STAGES["input register"] + LATENCY_STAGES["bank event queue"]
TO_MERGE    = (LATENCY_STAGES["dispatch with credit reserve"] + LATENCY_STAGES["read register"]
               + LATENCY_STAGES["execute with first grant"])
TO_TOP      = LATENCY_STAGES["bank grant register"]
TO_OUTPUT   = LATENCY_STAGES["output skid register"]


def grant_latency(bank):
    return sum(LATENCY_STAGES.values())


# Round robin: the first candidate after the pointer, wrapping
def next_after(pointer, candidates, size):
    return min(candidates, key=lambda index: (index - pointer - 1) % size)


# An entry of a bank's event queues in the latency cases: the input that
# sent it, its local port, whether it is a demand of the first-grant class
# (its class fixed as it entered the queue), and the cycle in which it can
# first be taken, counted from the first dispatch cycle of the case. The
# other events (returns, echoes, demands that found a ready slot) are
# taken but form no grant.
@dataclass
class QueueEntry:
    source: int
    port: int
    first: bool = True
    arrival: int = 0


# Waits since arrival from which rule 1 counts them as equal
WAIT_EQUAL = 3


# Entries of one bank's queues, each given as a QueueEntry or as the tuple
# of its fields, with gnt<b> ready throughout. An input's entries are
# ordered by arrival and then by their place in the list. An entry is
# eligible when no older entry of its input addresses its port, and an
# input's lane head is its oldest entry of the lane. Rule 1 takes the
# first-grant demands and the holding entries (an eligible entry behind
# which its input holds a demand of the first-grant class to its port) that
# have waited longest, by the first-grant round robin among their inputs,
# and rule 4 takes the lane head that the event round robin names. When
# that head is of the first-grant class, every first-grant entry of the lane
# is taken, the merge holds a credit and the lane's wait allowance holds
# WAIT_COST, the lane takes nothing in that cycle, which counts towards
# withholding. A holding entry is updated as the
# event it holds and forms no grant. The
# merge sends the lanes' first grants oldest first by arrival, and by a
# round robin among lanes whose heads arrived together.
#
# `forced` names the operations that wait in every lane from cycle
# `forced_at`: "scrub", "pick", or both as a tuple, and `picks` makes a pick
# possible in every lane from the first cycle, to be forced after PICK_WAIT
# cycles. With `busy`, a picked grant waits at the merge in every cycle, as
# it does while the bank's other ports are busy. Returns the latency of
# each demand from its acceptance, or None for an entry that forms no first
# grant: another event or a holding entry. Each forced
# operation taken is appended to `taken` as (lane, name, cycle), and each
# entry taken to `order` as (index, rule, cycle).
def first_grant_latencies(demands, busy=False, forced=None, credits=FIRST_CREDITS, lanes=LANES, picks=False,
                          taken=None, order=None, forced_at=0):
    entries = [item if isinstance(item, QueueEntry) else QueueEntry(*item) for item in demands]
    lane_ports = -(-PORTS_PER_BANK // lanes)
    lane = [entry.port // lane_ports for entry in entries]
    age = sorted(range(len(entries)), key=lambda index: (entries[index].arrival, index))
    rank = {index: place for place, index in enumerate(age)}
    waiting = (forced,) if isinstance(forced, str) else tuple(forced or ())
    forced_waits = [[] for _ in range(lanes)]
    pick_streak = [0] * lanes
    latency = [None] * len(entries)
    queued = set(range(len(entries)))
    dispatched = {}
    merged = {}
    credit_back = []
    first_pointer = [0] * lanes
    event_pointer = [0] * lanes
    run = [0] * lanes
    allowance = [WAIT_ALLOWANCE] * lanes
    merge_pointer = 0
    merge_passes = 0
    top_first = deque()
    top_picked = deque()
    top_passes = 0
    left = len(entries)
    cycle = 0

    def older(one, other):
        return entries[one].source == entries[other].source and rank[one] < rank[other]

    while left or any(forced_waits) or cycle <= forced_at:
        if cycle > 10000:
            raise RuntimeError("latency case does not finish")
        if cycle == forced_at:
            for number in range(lanes):
                forced_waits[number] = [name for name in ("scrub", "pick") if name in waiting]

        # Dispatch, by the rules of the lane pipeline in their order. A first
        # grant holds its entry from M until the cycle after the merge takes
        # it. Rule 1 is withheld after FIRST_RUN operations taken while
        # another operation waited: a second eligible entry of the lane or a
        # forced scrub or pick. Forced operations leave it withheld, an entry
        # taken by rule 4 gives it back, and so does one taken by rule 1
        # while nothing else waits.
        waited = set()
        for number in range(lanes):
            present = [index for index in age
                       if index in queued and lane[index] == number and entries[index].arrival <= cycle]
            if picks and pick_streak[number] == PICK_WAIT and "pick" not in forced_waits[number]:
                forced_waits[number].append("pick")
            pick_streak[number] += picks
            if not present and not forced_waits[number]:
                pick_streak[number] = 0
                continue
            held = sum(1 for other, at in dispatched.items()
                       if lane[other] == number and at < cycle and merged.get(other, cycle) >= cycle)
            free = held < FIRST_ENTRIES
            eligible = [index for index in present
                        if not any(older(other, index) and entries[other].port == entries[index].port
                                   for other in present)]
            heads = [index for index in present if not any(older(other, index) for other in present)]
            candidates = [index for index in eligible
                          if free and (entries[index].first or
                                       any(older(index, other) and entries[other].port == entries[index].port
                                           and entries[other].first for other in present))]
            withheld = run[number] >= FIRST_RUN
            others_wait = len(eligible) >= 2 or bool(forced_waits[number])
            if candidates and not withheld:
                wait = {index: min(cycle - entries[index].arrival, WAIT_EQUAL) for index in candidates}
                longest = max(wait.values())
                source = next_after(first_pointer[number],
                                    [entries[index].source for index in candidates if wait[index] == longest],
                                    INPUTS)
                index = next(index for index in candidates if entries[index].source == source)
                first_pointer[number] = source
                run[number] = run[number] + 1 if others_wait else 0
                rule = 1
            elif forced_waits[number]:
                name = forced_waits[number].pop(0)
                if taken is not None:
                    taken.append((number, name, cycle))
                if name == "pick":
                    pick_streak[number] = 0
                continue
            elif heads:
                source = next_after(event_pointer[number], [entries[index].source for index in heads], INPUTS)
                index = next(index for index in heads if entries[index].source == source)
                if entries[index].first and not free and credits and not withheld \
                        and allowance[number] >= WAIT_COST:
                    run[number] += 1
                    waited.add(number)
                    continue
                event_pointer[number] = source
                run[number] = 0
                rule = 4
            else:
                continue
            queued.remove(index)
            if order is not None:
                order.append((index, rule, cycle))
            if entries[index].first and free:
                dispatched[index] = cycle
            else:
                left -= 1

        for number in range(lanes):
            if number in waited:
                allowance[number] -= WAIT_COST
            else:
                allowance[number] = min(allowance[number] + 1, WAIT_ALLOWANCE)

        # Merge: the oldest of the lanes' first grants by arrival, with its
        # own credits, ahead of a picked grant unless that has been passed
        # over in each of the last PICKED_PASSES cycles
        credits += credit_back.count(cycle)
        formed = [index for index, at in dispatched.items() if index not in merged and at + TO_MERGE <= cycle]
        lane_heads = {}
        for index in sorted(formed, key=dispatched.get):
            lane_heads.setdefault(lane[index], index)
        if busy and merge_passes == PICKED_PASSES:
            merge_passes = 0
            top_picked.append(cycle + TO_TOP)
        elif lane_heads and credits:
            oldest = min(entries[index].arrival for index in lane_heads.values())
            merge_pointer = next_after(merge_pointer, [number for number, index in lane_heads.items()
                                                       if entries[index].arrival == oldest], lanes)
            index = lane_heads[merge_pointer]
            merged[index] = cycle
            credits -= 1
            top_first.append((cycle + TO_TOP, index))
            merge_passes += busy
        elif busy:
            merge_passes = 0
            top_picked.append(cycle + TO_TOP)

        # Top: the first-grant queue's head ahead of the grant queue's, with
        # the same exception
        picked_waits = bool(top_picked) and top_picked[0] <= cycle
        if picked_waits and top_passes == PICKED_PASSES:
            top_passes = 0
            top_picked.popleft()
        elif top_first and top_first[0][0] <= cycle:
            _, index = top_first.popleft()
            latency[index] = TO_DISPATCH + cycle + TO_OUTPUT - entries[index].arrival
            credit_back.append(cycle + CREDIT_RETURN)
            top_passes += picked_waits
            left -= 1
        elif picked_waits:
            top_passes = 0
            top_picked.popleft()
        cycle += 1
    return latency


# Burst (a): the demand on input `position`, and an event on every other
# input to the lane's other port, none of them a first-grant demand
def burst_lane_latency(position, local_port=0, busy=False):
    other_port = local_port ^ 1
    entries = [QueueEntry(source, other_port, first=False) for source in range(INPUTS) if source != position]
    return first_grant_latencies(entries + [QueueEntry(position, local_port)], busy=busy)[-1]


# Burst (b): a demand on every input, one to each idle port of the bank
def burst_bank_latencies(busy=False, credits=FIRST_CREDITS):
    return first_grant_latencies([(source, (source + 3) % PORTS_PER_BANK) for source in range(INPUTS)],
                                 busy=busy, credits=credits)


# Burst (c): burst (a) while the bank's other ports keep picked grants
# waiting at the merge
def burst_busy_latency(position, local_port=0):
    return burst_lane_latency(position, local_port, busy=True)


# ----------------------------------------------------------------------------
# Scrub walk and reclaim cycle, in edges after R
# ----------------------------------------------------------------------------

WALK_DISPATCH = 133
WALK_UPDATE   = WALK_DISPATCH + 2
TIME_EDGE     = 4
AGE_EDGE      = TIME_EDGE + 3
RECLAIM_GRANT = 7


def lane_of(port, lanes=4):
    lane_ports = -(-PORTS_PER_BANK // lanes)
    local = port % PORTS_PER_BANK
    first = local // lane_ports * lane_ports
    return first, min(lane_ports, PORTS_PER_BANK - first)


def scrub_visit(position, lane_ports=2):
    return (position // SLOTS) % lane_ports, position % SLOTS


def scrub_position(port, slot, lanes=4):
    first, _ = lane_of(port, lanes)
    return (port % PORTS_PER_BANK - first) * SLOTS + slot


# Age in the cycle that ends at the edge, with PRESCALE unwritten since the
# reset and every grant of the bank taken as soon as it is valid
def bank_age_at(edge, prescale=1050):
    since = edge - AGE_EDGE - 1
    return 0 if since < 0 else since // max(64, prescale) % AGE_MODULO


# First update of the slot's position, after `dispatched` events and picked
# grant operations of its lane, whose age comparison reclaims the slot
def reclaim_edge(port, slot, last, timeout, dispatched=0, prescale=1050, lanes=4):
    _, lane_ports = lane_of(port, lanes)
    edge = WALK_UPDATE + dispatched + scrub_position(port, slot, lanes)
    while (bank_age_at(edge, prescale) - last) % AGE_MODULO < max(2, timeout):
        edge += lane_ports * SLOTS
    return edge


# A ready slot of the same port that waits only for pool room, at any bank
def waiting_grant_edge(reclaim):
    return reclaim + RECLAIM_GRANT


# Scrub claims, and the forced scrub and pick of a lane kept busy
CLAIM_EDGE   = 36
CLAIM_PERIOD = 32
CLAIM_WAIT   = 8
PICK_WAIT    = 7


# Forced scrub of a lane busy from the cycle that ends at edge `busy_from`:
# the first claim whose wait starts in that cycle or later
def forced_scrub_edge(busy_from):
    claim = CLAIM_EDGE + 1
    while claim < busy_from:
        claim += CLAIM_PERIOD
    return claim + CLAIM_WAIT


# The same reclaim with the lane kept busy from the cycle in which it would
# dispatch the slot's position until the waiting pick is forced
def busy_reclaim_edge(port, slot, last, timeout, dispatched=0, prescale=1050, lanes=4):
    quiet = reclaim_edge(port, slot, last, timeout, dispatched, prescale, lanes)
    return forced_scrub_edge(quiet - 2) + 2


def busy_waiting_grant_edge(reclaim):
    return reclaim + RECLAIM_GRANT + PICK_WAIT


# ----------------------------------------------------------------------------
# Transactions
# ----------------------------------------------------------------------------

@dataclass
class Event:
    kind: int
    port: int
    slot: int
    units: int = 0
    path: int = 0
    level: int = 0


@dataclass
class Grant:
    port: int
    slot: int
    path: int
    units: int
    age: int


@dataclass
class Entry:
    weight: list
    requested: int = 0
    outstanding: int = 0
    last: int = 0
    pointer: int = 0
    deficit: list = field(default_factory=lambda: [0] * PATHS)
    congestion: list = field(default_factory=lambda: [0] * PATHS)


def decode_event(word):
    return Event(kind=word & 0x3,
                 port=(word >> 2) & 0x3F,
                 slot=(word >> 8) & 0x7F,
                 path=(word >> 15) & 0x7,
                 level=(word >> 18) & 0x3,
                 units=(word >> 20) & 0xFFFF)


def step_toward(value, target):
    return value + (target > value) - (target < value)


# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

class CgsModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.config = {offset: reset for offset, (reset, _) in CONFIG_RESET.items()}
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.time = 0

        initial = [self.configured_weight(path) for path in range(PATHS)]
        self.entries = [[Entry(weight=list(initial)) for _ in range(SLOTS)]
                        for _ in range(PORTS)]
        self.used = [0] * PORTS
        self.slot_pointer = [0] * PORTS

        self.age = [0] * BANKS
        self.undelivered = [deque() for _ in range(BANKS)]

    # Register access

    def write(self, offset, value):
        if offset in CONFIG_RESET:
            self.config[offset] = value & CONFIG_RESET[offset][1]

    def read(self, offset):
        if offset == ID:
            return ID_VALUE
        if offset == STATUS:
            return 1
        if offset == TIME:
            return self.time
        if offset in self.config:
            return self.config[offset]
        return self.counters.get(offset, 0)

    def count(self, offset):
        self.counters[offset] = min(self.counters[offset] + 1, COUNTER_MAX)

    # Effective configuration

    @property
    def credit_size(self):
        return max(1, self.config[CREDIT_SIZE])

    @property
    def pool_capacity(self):
        return self.config[POOL_CAPACITY]

    @property
    def timeout(self):
        return max(2, self.config[TIMEOUT])

    @property
    def prescale(self):
        return max(64, self.config[PRESCALE])

    def configured_weight(self, path):
        return (self.config[WEIGHTS] >> 4 * path) & 0xF or 1

    # Events

    def accept(self, word, first_grant_free=True, first_class=None):
        if word >> 36:
            self.count(MALFORMED)
            return None
        return self.apply(decode_event(word), first_grant_free, first_class)

    def apply(self, event, first_grant_free=True, first_class=None):
        entry = self.entries[event.port][event.slot]

        if event.kind == DEMAND:
            return self.demand(event, first_grant_free, first_class)

        if event.kind == ECHO:
            configured = self.configured_weight(event.path)
            weight = 1 if event.level == 3 else max(1, configured >> event.level)
            entry.weight[event.path] = weight
            entry.deficit[event.path] = min(entry.deficit[event.path], weight)
            entry.congestion[event.path] = event.level
            return None

        returned = min(event.units, entry.outstanding)
        entry.outstanding -= returned
        self.used[event.port] -= returned
        if event.kind == LOST:
            entry.requested += returned
        return None

    # The class is judged as the demand enters its bank's queue, from the
    # port's ready slots then. A caller that applies demands later than they
    # entered, as for an incast, passes the class judged at entry.
    def demand(self, event, first_grant_free, first_class=None):
        entry = self.entries[event.port][event.slot]

        if first_class is None:
            first_class = not self.ready(event.port)
        reserved = None
        if first_grant_free and first_class:
            reserved = self.reserve(event.port)

        room = SLOT_LIMIT - entry.requested - entry.outstanding
        if event.units > room:
            self.count(CLIPPED)
        entry.requested += min(event.units, room)

        if reserved is None:
            return None
        return self.execute_grant(event.port, event.slot, reserved)

    # Grants

    def ready(self, port):
        return any(entry.requested for entry in self.entries[port])

    def reserve(self, port):
        size = self.credit_size
        if self.used[port] + size > self.pool_capacity:
            return None
        self.used[port] += size
        return size

    def execute_grant(self, port, slot, reserved):
        entry = self.entries[port][slot]

        units = min(entry.requested, reserved)
        self.used[port] -= reserved - units
        if units == 0:
            self.count(EMPTY_PICKS)
            return None
        entry.requested -= units
        entry.outstanding += units

        # Refill and step the weights
        if not any(entry.deficit):
            for path in range(PATHS):
                weight = entry.weight[path]
                entry.deficit[path] = min(entry.deficit[path] + weight, DEFICIT_MAX)
                entry.weight[path] = step_toward(weight, self.configured_weight(path))

        # Path pick
        order = ((entry.pointer + step) % PATHS for step in range(1, PATHS + 1))
        path = next(candidate for candidate in order if entry.deficit[candidate])
        entry.deficit[path] -= 1
        entry.pointer = path

        bank = port // PORTS_PER_BANK
        entry.last = self.age[bank]
        grant = Grant(port, slot, path, units, self.age[bank])
        self.undelivered[bank].append(grant)
        return grant

    # Demands of one cycle to one port, one on each input: every class is
    # judged before any of them is applied
    def incast(self, port, slots, units):
        first_class = not self.ready(port)
        return [self.demand(Event(DEMAND, port, slot, size), True, first_class)
                for slot, size in zip(slots, units)]

    def grant(self, port, slot):
        reserved = self.reserve(port)
        if reserved is None:
            return None
        return self.execute_grant(port, slot, reserved)

    def grant_next(self, port):
        if not self.ready(port):
            return None
        reserved = self.reserve(port)
        if reserved is None:
            return None

        entries = self.entries[port]
        order = ((self.slot_pointer[port] + step) % SLOTS for step in range(1, SLOTS + 1))
        slot = next(candidate for candidate in order if entries[candidate].requested)
        self.slot_pointer[port] = slot
        return self.execute_grant(port, slot, reserved)

    def deliver(self, bank):
        return self.undelivered[bank].popleft()

    # Timer, age and scrubber

    def tick(self):
        self.time = (self.time + 1) & COUNTER_MAX
        for bank in range(BANKS):
            if all(grant.age == self.age[bank] for grant in self.undelivered[bank]):
                self.age[bank] = (self.age[bank] + 1) % AGE_MODULO

    def slot_age(self, port, slot):
        return (self.age[port // PORTS_PER_BANK] - self.entries[port][slot].last) % AGE_MODULO

    def scrub(self, port, slot):
        entry = self.entries[port][slot]
        if entry.outstanding == 0 or self.slot_age(port, slot) < self.timeout:
            return 0

        reclaimed = entry.outstanding
        entry.outstanding = 0
        self.used[port] -= reclaimed
        self.count(RECLAIMED)
        return reclaimed

    def sweep(self):
        return sum(self.scrub(port, slot) for port in range(PORTS) for slot in range(SLOTS))
