# ============================================================================
# test_cgs_model.py  Directed and random tests of the reference model
# ============================================================================

import random
import unittest

from cgs_model import (
    BANKS, CLIPPED, CREDIT_SIZE, DEMAND, ECHO, EMPTY_PICKS, ID, ID_VALUE,
    INPUTS, LANDED, LATENCY_BOUND, LOST, MALFORMED, PATHS, POOL_CAPACITY,
    PRESCALE, RECLAIMED, SLOT_LIMIT, SLOTS, STATUS, TIME, TIMEOUT, WEIGHTS,
    CgsModel, Event, bank_age_at, burst_bank_latencies, burst_busy_latency,
    burst_lane_latency, busy_reclaim_edge, busy_waiting_grant_edge,
    first_grant_latencies, forced_scrub_edge, grant_latency, lane_of,
    QueueEntry, reclaim_edge, scrub_position, scrub_visit, waiting_grant_edge,
)


def event_word(kind, port, slot, units=0, path=0, level=0):
    return kind | port << 2 | slot << 8 | path << 15 | level << 18 | units << 20


def land(model, grant):
    model.apply(Event(LANDED, grant.port, grant.slot, grant.units, grant.path))


def deliver_all(model, bank):
    delivered = list(model.undelivered[bank])
    model.undelivered[bank].clear()
    return delivered


def outstanding(model, port):
    return sum(entry.outstanding for entry in model.entries[port])


def grants_until_refill(model, port, slot):
    counts = [0] * PATHS
    while True:
        grant = model.grant(port, slot)
        counts[grant.path] += 1
        land(model, grant)
        if not any(model.entries[port][slot].deficit):
            return counts


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

class RegisterTest(unittest.TestCase):

    def test_reset_values(self):
        model = CgsModel()
        expected = {ID: ID_VALUE, CREDIT_SIZE: 16, POOL_CAPACITY: 1024,
                    TIMEOUT: 100, PRESCALE: 1050, WEIGHTS: 0x44444444,
                    STATUS: 1, TIME: 0, MALFORMED: 0, CLIPPED: 0,
                    EMPTY_PICKS: 0, RECLAIMED: 0}
        for offset, value in expected.items():
            self.assertEqual(model.read(offset), value, hex(offset))
        self.assertEqual(model.read(0x30), 0)

    def test_masks_and_read_only(self):
        model = CgsModel()
        model.write(CREDIT_SIZE, 0xFFFFF)
        model.write(POOL_CAPACITY, 0x12345)
        model.write(TIMEOUT, 0x1FF)
        model.write(ID, 0)
        model.write(RECLAIMED, 5)
        self.assertEqual(model.read(CREDIT_SIZE), 0x3FF)
        self.assertEqual(model.read(POOL_CAPACITY), 0x2345)
        self.assertEqual(model.read(TIMEOUT), 0xFF)
        self.assertEqual(model.read(ID), ID_VALUE)
        self.assertEqual(model.read(RECLAIMED), 0)

    def test_acts_as(self):
        model = CgsModel()
        model.write(CREDIT_SIZE, 0)
        model.write(TIMEOUT, 1)
        model.write(PRESCALE, 63)
        model.write(WEIGHTS, 0x00000030)
        self.assertEqual(model.read(CREDIT_SIZE), 0)
        self.assertEqual(model.credit_size, 1)
        self.assertEqual(model.timeout, 2)
        self.assertEqual(model.prescale, 64)
        self.assertEqual([model.configured_weight(path) for path in range(PATHS)],
                         [1, 3, 1, 1, 1, 1, 1, 1])

    def test_zero_credit_size_grants_one_unit(self):
        model = CgsModel()
        model.write(CREDIT_SIZE, 0)
        grant = model.apply(Event(DEMAND, 3, 7, units=5))
        self.assertEqual(grant.units, 1)
        self.assertEqual(model.used[3], 1)

    def test_counter_saturates(self):
        model = CgsModel()
        model.counters[CLIPPED] = 2**32 - 1
        model.apply(Event(DEMAND, 0, 0, units=2000))
        self.assertEqual(model.read(CLIPPED), 2**32 - 1)


# ----------------------------------------------------------------------------
# Events and slot limit
# ----------------------------------------------------------------------------

class EventTest(unittest.TestCase):

    def test_descriptor_decode(self):
        model = CgsModel()
        grant = model.accept(event_word(DEMAND, 45, 100, units=40))
        self.assertEqual((grant.port, grant.slot, grant.units), (45, 100, 16))
        self.assertEqual(model.entries[45][100].requested, 24)

    def test_reserved_bits_drop_event(self):
        model = CgsModel()
        self.assertIsNone(model.accept(event_word(DEMAND, 1, 1, units=40) | 1 << 95))
        self.assertEqual(model.read(MALFORMED), 1)
        self.assertEqual(model.entries[1][1].requested, 0)

    def test_returns_clamped_to_outstanding(self):
        model = CgsModel()
        model.apply(Event(DEMAND, 2, 4, units=20))
        entry = model.entries[2][4]
        self.assertEqual((entry.requested, entry.outstanding), (4, 16))

        model.apply(Event(LANDED, 2, 4, units=10))
        model.apply(Event(LOST, 2, 4, units=50))
        self.assertEqual((entry.requested, entry.outstanding), (10, 0))
        self.assertEqual(model.used[2], 0)

        model.apply(Event(LANDED, 2, 4, units=3))
        self.assertEqual(model.used[2], 0)

    def test_slot_limit(self):
        model = CgsModel()
        entry = model.entries[0][9]
        model.apply(Event(DEMAND, 0, 9, units=1000))
        self.assertEqual((entry.requested, entry.outstanding), (984, 16))
        self.assertEqual(model.read(CLIPPED), 0)

        model.apply(Event(DEMAND, 0, 9, units=100))
        self.assertEqual(entry.requested + entry.outstanding, SLOT_LIMIT)
        self.assertEqual(model.read(CLIPPED), 1)

        model.apply(Event(DEMAND, 0, 9, units=1))
        model.apply(Event(DEMAND, 0, 9, units=0xFFFF))
        self.assertEqual(model.read(CLIPPED), 3)

        model.apply(Event(LOST, 0, 9, units=16))
        self.assertEqual((entry.requested, entry.outstanding), (SLOT_LIMIT, 0))

        model.apply(Event(DEMAND, 0, 9, units=0))
        self.assertEqual(model.read(CLIPPED), 3)

    def test_random_traffic_keeps_invariants(self):
        rng = random.Random(7)
        model = CgsModel()
        model.write(POOL_CAPACITY, 200)
        model.write(TIMEOUT, 5)
        ports = (0, 1, 9, 63)
        slots = (0, 1, 2, 127)

        for _ in range(20000):
            port = rng.choice(ports)
            slot = rng.choice(slots)
            action = rng.randrange(10)
            if action < 3:
                model.apply(Event(DEMAND, port, slot, units=rng.choice((1, 7, 300, 900))),
                            first_grant_free=rng.random() < 0.5)
            elif action < 5:
                model.apply(Event(rng.choice((LANDED, LOST)), port, slot,
                                  units=rng.randrange(40)))
            elif action == 5:
                model.apply(Event(ECHO, port, slot, path=rng.randrange(PATHS),
                                  level=rng.randrange(4)))
            elif action == 6:
                model.grant_next(port)
            elif action == 7:
                model.write(rng.choice((CREDIT_SIZE, POOL_CAPACITY)), rng.randrange(300))
            elif action == 8:
                model.tick()
                model.scrub(port, slot)
            else:
                bank = port // 8
                if model.undelivered[bank]:
                    model.deliver(bank)

            for check_port in ports:
                entries = [model.entries[check_port][check_slot] for check_slot in slots]
                self.assertEqual(model.used[check_port],
                                 sum(entry.outstanding for entry in entries))
                for entry in entries:
                    self.assertLessEqual(entry.requested + entry.outstanding, SLOT_LIMIT)
                    self.assertTrue(all(1 <= weight <= 15 for weight in entry.weight))
            for bank in range(BANKS):
                for grant in model.undelivered[bank]:
                    self.assertIn((model.age[bank] - grant.age) % 512, (0, 1))


# ----------------------------------------------------------------------------
# Pool
# ----------------------------------------------------------------------------

class PoolTest(unittest.TestCase):

    def test_r2_short_grants_return_whole_pool(self):
        model = CgsModel()
        port = 5
        grants = []
        peak = 0
        for slot in range(100):
            grant = model.apply(Event(DEMAND, port, slot, units=24))
            if grant:
                grants.append(grant)

        while model.ready(port) or outstanding(model, port):
            while grant := model.grant_next(port):
                grants.append(grant)
            peak = max(peak, model.used[port])
            for grant in deliver_all(model, 0):
                half = grant.units // 2
                model.apply(Event(LANDED, port, grant.slot, half))
                model.apply(Event(LANDED, port, grant.slot, grant.units - half))

        self.assertEqual(model.used[port], 0)
        self.assertEqual(sum(grant.units for grant in grants), 2400)
        self.assertEqual(sorted(grant.units for grant in grants), [8] * 100 + [16] * 100)
        self.assertLessEqual(peak, 1024)
        self.assertEqual(model.read(EMPTY_PICKS), 0)

    def test_r2_credit_size_change_in_flight(self):
        model = CgsModel()
        port = 12
        model.apply(Event(DEMAND, port, 0, units=24), first_grant_free=False)

        reserved = model.reserve(port)
        model.write(CREDIT_SIZE, 100)
        grant = model.execute_grant(port, 0, reserved)
        self.assertEqual((grant.units, model.used[port]), (16, 16))

        reserved = model.reserve(port)
        model.write(CREDIT_SIZE, 1)
        grant = model.execute_grant(port, 0, reserved)
        self.assertEqual((grant.units, model.used[port]), (8, 24))

        model.apply(Event(DEMAND, port, 0, units=3), first_grant_free=False)
        self.assertEqual(model.grant(port, 0).units, 1)
        self.assertEqual(model.used[port], 25)

        for units in (16, 8, 1):
            model.apply(Event(LANDED, port, 0, units))
        self.assertEqual(model.used[port], 0)

    def test_r2_credit_size_changes_mid_traffic(self):
        rng = random.Random(2)
        model = CgsModel()
        port = 30
        for slot in range(100):
            model.apply(Event(DEMAND, port, slot, units=24), first_grant_free=False)

        in_flight = []
        granted = 0
        while model.ready(port) or outstanding(model, port) or in_flight:
            if rng.random() < 0.3:
                model.write(CREDIT_SIZE, rng.randrange(1, 40))
            reserved = model.reserve(port) if model.ready(port) else None
            if reserved is not None:
                in_flight.append(reserved)
            if len(in_flight) > 2 or (in_flight and reserved is None):
                slot = next((slot for slot in range(SLOTS)
                             if model.entries[port][slot].requested), 0)
                grant = model.execute_grant(port, slot, in_flight.pop(0))
                if grant:
                    granted += grant.units
            self.assertEqual(model.used[port], outstanding(model, port) + sum(in_flight))
            self.assertLessEqual(model.used[port], 1024)
            if rng.random() < 0.5:
                for grant in deliver_all(model, 3):
                    land(model, grant)

        self.assertEqual(model.used[port], 0)
        self.assertEqual(granted, 2400)

    def test_r4_capacity_lowered_and_raised(self):
        model = CgsModel()
        port = 40
        model.write(POOL_CAPACITY, 64)
        model.apply(Event(DEMAND, port, 1, units=500), first_grant_free=False)
        grants = [model.grant_next(port) for _ in range(4)]
        self.assertIsNone(model.grant_next(port))
        self.assertEqual(model.used[port], 64)

        model.write(POOL_CAPACITY, 32)
        model.apply(Event(LANDED, port, 1, 24))
        self.assertIsNone(model.grant_next(port))
        model.apply(Event(LANDED, port, 1, 24))
        self.assertEqual(model.used[port], 16)
        self.assertIsNotNone(model.grant_next(port))
        self.assertIsNone(model.grant_next(port))

        model.write(POOL_CAPACITY, 4096)
        while model.grant_next(port):
            pass
        self.assertEqual(model.entries[port][1].requested, 0)
        self.assertEqual(model.used[port], 500 - 48)
        self.assertTrue(all(grant.units == 16 for grant in grants))

    def test_r4_capacity_below_one_credit(self):
        model = CgsModel()
        model.write(POOL_CAPACITY, 15)
        self.assertIsNone(model.apply(Event(DEMAND, 8, 0, units=16)))
        self.assertIsNone(model.grant_next(8))
        model.write(POOL_CAPACITY, 16)
        self.assertEqual(model.grant_next(8).units, 16)


# ----------------------------------------------------------------------------
# Grants and the path pick
# ----------------------------------------------------------------------------

class GrantTest(unittest.TestCase):

    def test_first_grant_only_on_idle_port(self):
        model = CgsModel()
        self.assertIsNotNone(model.apply(Event(DEMAND, 6, 10, units=40)))
        self.assertIsNone(model.apply(Event(DEMAND, 6, 11, units=40)))
        self.assertIsNone(model.apply(Event(DEMAND, 7, 11, units=40), first_grant_free=False))
        self.assertTrue(model.ready(7))

    def test_one_unit_demand_gives_one_grant(self):
        model = CgsModel()
        grant = model.apply(Event(DEMAND, 20, 3, units=1))
        self.assertEqual(grant.units, 1)
        self.assertFalse(model.ready(20))
        self.assertIsNone(model.grant_next(20))
        self.assertEqual(model.read(EMPTY_PICKS), 0)

    def test_empty_grant_releases_reservation(self):
        model = CgsModel()
        self.assertIsNone(model.grant(4, 4))
        self.assertEqual(model.used[4], 0)
        self.assertEqual(model.read(EMPTY_PICKS), 1)

    def test_source_pick_round_robin(self):
        model = CgsModel()
        for slot in (3, 50, 127):
            model.apply(Event(DEMAND, 16, slot, units=32), first_grant_free=False)
        slots = [model.grant_next(16).slot for _ in range(6)]
        self.assertEqual(slots, [3, 50, 127, 3, 50, 127])

    def test_equal_weights_rotate_paths(self):
        model = CgsModel()
        model.write(CREDIT_SIZE, 1)
        model.apply(Event(DEMAND, 0, 0, units=16), first_grant_free=False)
        paths = [model.grant(0, 0).path for _ in range(16)]
        self.assertEqual(paths, [1, 2, 3, 4, 5, 6, 7, 0] * 2)

    def test_dwrr_distribution(self):
        model = CgsModel()
        model.write(CREDIT_SIZE, 1)
        model.write(WEIGHTS, 0x87654321)
        configured = [path + 1 for path in range(PATHS)]
        model.apply(Event(DEMAND, 0, 0, units=SLOT_LIMIT), first_grant_free=False)

        # Entry weights start from the reset value and reach the new setting
        # one step per refill.
        while model.entries[0][0].weight != configured:
            grants_until_refill(model, 0, 0)

        counts = [0] * PATHS
        for _ in range(20):
            for path, count in enumerate(grants_until_refill(model, 0, 0)):
                counts[path] += count
        self.assertEqual(sum(counts), 720)
        self.assertEqual(counts, [20 * weight for weight in configured])

    def test_dwrr_weights_follow_register_at_refill(self):
        model = CgsModel()
        model.write(CREDIT_SIZE, 1)
        model.write(WEIGHTS, 0x44444442)
        model.apply(Event(DEMAND, 0, 0, units=SLOT_LIMIT), first_grant_free=False)
        rounds = [grants_until_refill(model, 0, 0)[0] for _ in range(4)]
        self.assertEqual(rounds, [4, 3, 2, 2])

    def test_r14_lost_units_granted_again(self):
        model = CgsModel()
        first = model.apply(Event(DEMAND, 50, 2, units=32))
        second = model.grant_next(50)
        self.assertFalse(model.ready(50))

        model.apply(Event(LOST, 50, 2, units=16, path=second.path))
        self.assertTrue(model.ready(50))
        again = model.grant_next(50)
        self.assertEqual(again.units, 16)

        land(model, first)
        land(model, again)
        self.assertEqual(model.used[50], 0)
        self.assertEqual(model.entries[50][2].requested, 0)


class EchoTest(unittest.TestCase):

    def setUp(self):
        self.model = CgsModel()
        self.model.write(CREDIT_SIZE, 1)
        self.model.apply(Event(DEMAND, 0, 0, units=SLOT_LIMIT), first_grant_free=False)
        self.entry = self.model.entries[0][0]

    def echo(self, path, level):
        self.model.apply(Event(ECHO, 0, 0, path=path, level=level))

    def test_r13_echo_limits_deficit_in_round(self):
        first = self.model.grant(0, 0)
        land(self.model, first)
        self.assertEqual(self.entry.deficit, [4, 3, 4, 4, 4, 4, 4, 4])

        self.echo(2, 2)
        self.assertEqual((self.entry.weight[2], self.entry.deficit[2]), (1, 1))
        counts = grants_until_refill(self.model, 0, 0)
        counts[first.path] += 1
        self.assertEqual(counts, [4, 4, 1, 4, 4, 4, 4, 4])

    def test_r13_no_compounding(self):
        self.echo(5, 1)
        self.echo(5, 1)
        self.assertEqual(self.entry.weight[5], 2)
        self.echo(5, 2)
        self.echo(5, 2)
        self.assertEqual(self.entry.weight[5], 1)
        self.echo(5, 1)
        self.assertEqual(self.entry.weight[5], 2)
        self.echo(5, 3)
        self.assertEqual(self.entry.weight[5], 1)
        self.assertEqual(self.entry.congestion[5], 3)
        self.echo(5, 0)
        self.assertEqual(self.entry.weight[5], 4)

    def test_r13_weight_returns_one_step_per_refill(self):
        self.echo(6, 3)
        shares = []
        weights = []
        for _ in range(5):
            shares.append(grants_until_refill(self.model, 0, 0)[6])
            weights.append(self.entry.weight[6])
        self.assertEqual(shares, [1, 2, 3, 4, 4])
        self.assertEqual(weights, [2, 3, 4, 4, 4])

    def test_echo_weight_floor(self):
        self.model.write(WEIGHTS, 0x44444411)
        self.echo(0, 2)
        self.assertEqual(self.entry.weight[0], 1)


# ----------------------------------------------------------------------------
# Bank age and scrubber
# ----------------------------------------------------------------------------

class ScrubTest(unittest.TestCase):

    def test_age_advances_and_wraps(self):
        model = CgsModel()
        for _ in range(515):
            model.tick()
        self.assertEqual(model.age, [3] * BANKS)
        self.assertEqual(model.read(TIME), 515)

    def test_reclaim_after_timeout(self):
        model = CgsModel()
        model.write(TIMEOUT, 10)
        model.apply(Event(DEMAND, 9, 1, units=16))
        model.deliver(1)
        for _ in range(9):
            model.tick()
            self.assertEqual(model.scrub(9, 1), 0)
        model.tick()
        self.assertEqual(model.scrub(9, 1), 16)
        self.assertEqual((model.used[9], model.read(RECLAIMED)), (0, 1))

    def test_timeout_clamp(self):
        model = CgsModel()
        model.write(TIMEOUT, 0)
        model.apply(Event(DEMAND, 9, 1, units=16))
        model.deliver(1)
        model.tick()
        self.assertEqual(model.scrub(9, 1), 0)
        model.tick()
        self.assertEqual(model.scrub(9, 1), 16)

    def test_age_modulo_across_wrap(self):
        model = CgsModel()
        model.write(TIMEOUT, 20)
        for _ in range(500):
            model.tick()
        model.apply(Event(DEMAND, 17, 0, units=16))
        model.deliver(2)
        for _ in range(19):
            model.tick()
        self.assertEqual(model.age[2], 7)
        self.assertEqual(model.scrub(17, 0), 0)
        model.tick()
        self.assertEqual(model.scrub(17, 0), 16)

    def test_r3_held_grant_stops_age(self):
        model = CgsModel()
        model.write(TIMEOUT, 10)
        model.write(POOL_CAPACITY, 32)

        model.apply(Event(DEMAND, 0, 1, units=16))
        model.deliver(0)
        held = [model.apply(Event(DEMAND, 2, 3, units=64)), model.grant_next(2)]
        self.assertEqual([grant.age for grant in held], [0, 0])

        for _ in range(50):
            model.tick()
            self.assertEqual(model.sweep(), 0)
            self.assertIsNone(model.grant_next(2))
            self.assertEqual(model.used[2], 32)
        self.assertEqual(model.age[0], 1)
        self.assertEqual(model.age[1], 50)

        model.deliver(0)
        land(model, model.deliver(0))
        ticks = 0
        while model.scrub(0, 1) == 0:
            self.assertEqual(model.scrub(2, 3), 0)
            model.tick()
            ticks += 1
        self.assertEqual(ticks, 10 - 1)
        self.assertEqual(model.scrub(2, 3), 16)
        self.assertEqual(model.used[0], 0)
        self.assertEqual(model.used[2], 0)
        self.assertEqual(model.read(RECLAIMED), 2)

    def test_age_stops_one_tick_after_oldest_grant(self):
        model = CgsModel()
        model.apply(Event(DEMAND, 0, 0, units=16))
        model.tick()
        model.apply(Event(DEMAND, 1, 0, units=16))
        model.deliver(0)
        model.tick()
        self.assertEqual(model.age[0], 2)
        model.tick()
        self.assertEqual(model.age[0], 2)

    def test_r15_silent_loss_returns_timeout_after_last_grant(self):
        model = CgsModel()
        model.write(TIMEOUT, 20)
        port, slot, bank = 10, 5, 1
        lost_tick = 30
        reclaimed_tick = None

        for now in range(200):
            if now < 100:
                grant = model.apply(Event(DEMAND, port, slot, units=16))
                model.deliver(bank)
                if now != lost_tick:
                    land(model, grant)
            if model.scrub(port, slot):
                reclaimed_tick = now
                break
            self.assertEqual(model.used[port], 16 if now >= lost_tick else 0)
            model.tick()

        self.assertEqual(reclaimed_tick, 99 + 20)
        self.assertEqual(model.used[port], 0)
        self.assertEqual(model.read(RECLAIMED), 1)


# ----------------------------------------------------------------------------
# Scrub walk
# ----------------------------------------------------------------------------

class WalkTest(unittest.TestCase):

    def test_lanes_own_their_ports(self):
        self.assertEqual([lane_of(port) for port in (4, 5, 63)], [(4, 2), (4, 2), (6, 2)])
        self.assertEqual([lane_of(port, lanes=3) for port in (2, 5, 7)], [(0, 3), (3, 3), (6, 2)])

    def test_visit_order(self):
        visits = [scrub_visit(position) for position in range(2 * SLOTS + 1)]
        self.assertEqual(visits[:2], [(0, 0), (0, 1)])
        self.assertEqual(visits[SLOTS - 1:SLOTS + 1], [(0, 127), (1, 0)])
        self.assertEqual(visits[-1], (0, 0))
        self.assertEqual(len(set(visits)), 2 * SLOTS)
        self.assertEqual(scrub_visit(300, lane_ports=3), (2, 44))
        for position in range(2 * SLOTS):
            port = 36 + visits[position][0]
            self.assertEqual(scrub_position(port, visits[position][1]), position)

    def test_age_follows_time(self):
        self.assertEqual([bank_age_at(edge) for edge in (0, 1057, 1058, 2107, 2108)], [0, 0, 1, 1, 2])
        self.assertEqual(bank_age_at(8 + 512 * 64, prescale=10), 0)

    # The update and grant edges of two lanes as the testbench sees them
    def test_reclaim_cycles(self):
        self.assertEqual(reclaim_edge(4, 16, last=0, timeout=2, dispatched=2), 2201)
        self.assertEqual(waiting_grant_edge(2201), 2208)
        self.assertEqual(reclaim_edge(63, 127, last=0, timeout=2, dispatched=2), 2184)
        self.assertEqual(waiting_grant_edge(2184), 2191)

    def test_reclaim_waits_for_the_visit(self):
        first = reclaim_edge(4, 16, last=0, timeout=1, dispatched=0)
        self.assertEqual(bank_age_at(first), 2)
        self.assertEqual(bank_age_at(first - 2 * SLOTS), 1)
        later = reclaim_edge(4, 16, last=0, timeout=2, dispatched=5)
        self.assertEqual(later - first, 5)

    # The lanes dispatch nothing before edge 133, so the first forced scrub
    # can come at edge 141
    def test_forced_scrub(self):
        self.assertEqual(forced_scrub_edge(133), 141)
        self.assertEqual([forced_scrub_edge(edge) for edge in (2277, 2278, 2309, 2310)],
                         [2285, 2317, 2317, 2349])

    # A busy lane visits at the next forced scrub, and its waiting pick is
    # forced after seven cycles. Port 28 slot 115 as the testbench sees it.
    def test_busy_reclaim_cycles(self):
        quiet = reclaim_edge(28, 115, last=0, timeout=2, dispatched=2)
        self.assertEqual(quiet, 2300)
        busy = busy_reclaim_edge(28, 115, last=0, timeout=2, dispatched=2)
        self.assertEqual(busy, 2319)
        self.assertEqual(busy_waiting_grant_edge(busy), 2333)


# ----------------------------------------------------------------------------
# Grant latency
# ----------------------------------------------------------------------------

class LatencyTest(unittest.TestCase):

    def test_idle_port_latency_per_bank(self):
        self.assertEqual([grant_latency(bank) for bank in range(BANKS)], [7] * BANKS)

    def test_lone_demand_meets_the_stage_table(self):
        self.assertEqual(first_grant_latencies([(5, 6)]), [grant_latency(0)])

    def test_burst_a_on_every_input(self):
        self.assertEqual([burst_lane_latency(position) for position in range(INPUTS)], [7] * INPUTS)

    def test_burst_b_one_first_grant_a_cycle(self):
        latencies = burst_bank_latencies()
        self.assertEqual(sorted(latencies), list(range(7, 15)))
        self.assertEqual(max(latencies), LATENCY_BOUND)

    def test_burst_c_passes_picked_grants(self):
        self.assertEqual([burst_busy_latency(position, position % 2) for position in range(INPUTS)],
                         [7] * INPUTS)

    # Two lanes' first grants alternate at the merge
    def test_two_lanes_share_the_merge(self):
        self.assertEqual(first_grant_latencies([(0, 0), (1, 2)]), [8, 7])

    # Four credits just cover the credit loop, and three leave gaps in (b)
    def test_first_grant_credits(self):
        self.assertEqual(max(burst_bank_latencies(credits=3)), 16)

    # With one credit the merge holds the lane's four entries and, in most
    # cycles, no credit, so the sixth demand does not wait and is left to the
    # pick
    def test_demand_left_to_the_pick(self):
        latencies = first_grant_latencies([(source, 2) for source in range(6)], credits=1)
        self.assertEqual(latencies.count(None), 1)

    # The merge lets a waiting picked grant pass only after eight first
    # grants, so burst (b) is not split while the bank's other ports are busy
    def test_burst_b_with_picked_grants_waiting(self):
        self.assertEqual(sorted(burst_bank_latencies(busy=True)), list(range(7, 15)))

    # Eight demands to one idle port: one first grant a cycle. A forced scrub
    # or pick waits behind them and is taken in the two cycles after them.
    def test_eight_demands_to_one_port(self):
        demands = [(source, 5) for source in range(INPUTS)]
        self.assertEqual(sorted(first_grant_latencies(demands)), list(range(7, 15)))
        for forced, cycles in (("scrub", [8]), ("pick", [8]), (("scrub", "pick"), [8, 9])):
            taken = []
            self.assertEqual(sorted(first_grant_latencies(demands, forced=forced, taken=taken)),
                             list(range(7, 15)))
            self.assertEqual([cycle for lane, _, cycle in taken if lane == 2], cycles)

    # The lane's other port busy: its pick is forced after seven cycles and
    # taken after the eight, and the busy merge does not split them
    def test_incast_with_the_other_port_busy(self):
        taken = []
        latencies = first_grant_latencies([(source, 4) for source in range(INPUTS)], busy=True, picks=True,
                                          taken=taken)
        self.assertEqual(sorted(latencies), list(range(7, 15)))
        self.assertEqual([(name, cycle) for lane, name, cycle in taken if lane == 2], [("pick", 8)])
        taken = []
        first_grant_latencies([(source, 4) for source in range(INPUTS)], busy=True, picks=True, forced="scrub",
                              taken=taken)
        self.assertEqual([(name, cycle) for lane, name, cycle in taken if lane == 2], [("scrub", 8), ("pick", 9)])

    # Twelve first-grant demands from six inputs: the priority is withheld
    # after eight while other heads wait, and a forced scrub then takes a
    # cycle before the ninth, which rule 4 takes
    def test_priority_withheld_after_eight(self):
        demands = [(source, 0) for source in range(2, 8)] * 2
        self.assertEqual(sorted(first_grant_latencies(demands)), list(range(7, 19)))
        taken = []
        self.assertEqual(sorted(first_grant_latencies(demands, forced="scrub", taken=taken)),
                         list(range(7, 15)) + list(range(16, 20)))
        self.assertEqual([cycle for lane, _, cycle in taken if lane == 0], [8])


# ----------------------------------------------------------------------------
# Queue order and rule 1
# ----------------------------------------------------------------------------

class QueueOrderTest(unittest.TestCase):

    # A demand to an idle port passes its input's earlier return to the
    # lane's other port and is taken at once. The return waits for rule 4.
    def test_demand_passes_earlier_event_to_other_port(self):
        order = []
        latencies = first_grant_latencies([QueueEntry(0, 0, first=False), QueueEntry(0, 1)], order=order)
        self.assertEqual(latencies, [None, 7])
        self.assertEqual(order, [(1, 1, 0), (0, 4, 1)])

    # Behind its input's data-landed event to the same port, the demand waits,
    # and the event goes by rule 1 as a holding entry ahead of the other
    # inputs' lane heads, which rule 4 would have served before it
    def test_holding_entry_taken_by_rule_1(self):
        heads = [QueueEntry(source, 1, first=False) for source in range(7)]
        order = []
        latencies = first_grant_latencies(heads + [QueueEntry(7, 0, first=False), QueueEntry(7, 0)], order=order)
        self.assertEqual(order[:2], [(7, 1, 0), (8, 1, 1)])
        self.assertEqual(latencies[7:], [None, 8])
        self.assertEqual([(rule, cycle) for _, rule, cycle in order[2:]], [(4, cycle) for cycle in range(2, 9)])

    # The same event without the demand behind it is a lane head like the
    # others, and the round robin reaches input 7 after inputs 1 to 6
    def test_event_without_demand_waits_for_rule_4(self):
        heads = [QueueEntry(source, 1, first=False) for source in range(7)]
        order = []
        first_grant_latencies(heads + [QueueEntry(7, 0, first=False)], order=order)
        self.assertIn((7, 4, 6), order)

    # Of two first-grant demands of one lane, the one that has waited longer
    # goes first, although the round robin would name the other's input
    def test_older_first_grant_demand_first(self):
        order = []
        latencies = first_grant_latencies([(2, 0), (5, 0), QueueEntry(3, 1, arrival=1)], order=order)
        self.assertEqual([(index, cycle) for index, _, cycle in order], [(0, 0), (1, 1), (2, 2)])
        self.assertEqual(latencies, [7, 8, 8])

    # Waits of three cycles or more count as equal, and the round robin then
    # takes input 6 before input 0, which arrived earlier
    def test_long_waits_equal(self):
        demands = [(source, 0) for source in range(5)] + [QueueEntry(6, 1, arrival=1), QueueEntry(5, 1, arrival=2)]
        order = []
        first_grant_latencies(demands, order=order)
        self.assertEqual([index for index, _, _ in order], [1, 2, 3, 4, 5, 0, 6])

    # The merge sends the older of two lanes' first grants, where its round
    # robin would send the other lane's
    def test_merge_takes_older_first_grant(self):
        latencies = first_grant_latencies([(0, 0), (1, 0), QueueEntry(3, 2, arrival=1)])
        self.assertEqual(latencies, [8, 7, 8])

    # Bank 6, picked grants waiting at the merge. An earlier first grant of
    # port 53 leaves the merge's round robin at lane 2, so port 48's first
    # grant goes ahead of the lane's first one. The four demands to port 53
    # then hold all four first-grant entries of lane 2 in the cycle in which
    # the demand to idle port 52 could first be taken. It must wait a cycle
    # for a free entry and take its first grant by rule 1, since rule 4
    # would leave it to the pick.
    def test_demand_waits_for_a_free_first_grant_entry(self):
        demands = [QueueEntry(6, 5)] + [QueueEntry(source, port, arrival=arrival) for source, port, arrival in
                                        ((0, 5, 4), (1, 5, 4), (2, 5, 4), (3, 0, 4), (4, 5, 5), (5, 4, 6))]
        order = []
        latency = first_grant_latencies(demands, busy=True, order=order)[-1]
        self.assertIsNotNone(latency, "the demand to port 52 formed no first grant")
        self.assertLessEqual(latency, LATENCY_BOUND)
        self.assertIn(1, [rule for index, rule, _ in order if index == len(demands) - 1])

    # The same wait, and twelve cycles after the first demand an incast to
    # port 52 while a forced scrub waits. The waiting demand was taken by rule
    # 1 while nothing else waited, which clears the count, so the incast's
    # eight first grants go in consecutive cycles within 14. Had the waiting
    # cycle stayed counted, the eighth would be withheld behind the scrub.
    def test_incast_after_a_head_waited(self):
        demands = [QueueEntry(6, 5)] + [QueueEntry(source, port, arrival=arrival) for source, port, arrival in
                                        ((0, 5, 4), (1, 5, 4), (2, 5, 4), (3, 0, 4), (4, 5, 5), (5, 4, 6))]
        incast = [QueueEntry(source, 4, arrival=12) for source in range(INPUTS)]
        order = []
        taken = []
        latencies = first_grant_latencies(demands + incast, busy=True, forced="scrub", forced_at=12, order=order,
                                          taken=taken)
        self.assertIn(1, [rule for index, rule, _ in order if index == len(demands) - 1])
        self.assertEqual(sorted(latencies[len(demands):]), list(range(7, 15)))
        self.assertEqual([(name, cycle) for lane, name, cycle in taken if lane == 2], [("scrub", 20)])


# ----------------------------------------------------------------------------
# Incast
# ----------------------------------------------------------------------------

class IncastTest(unittest.TestCase):

    SIZE = 16
    SIZES = {
        "1 unit":            [1] * INPUTS,
        "CREDIT_SIZE":       [SIZE] * INPUTS,
        "twice CREDIT_SIZE": [2 * SIZE] * INPUTS,
        "1,023 units":       [SLOT_LIMIT] * INPUTS,
        "mix":               [1, SIZE, 2 * SIZE, SLOT_LIMIT, 2 * SIZE, 1, SLOT_LIMIT, SIZE],
    }
    # Lane state: the model's arguments, and the forced operations taken
    # after the eight with their dispatch cycles
    STATES = {
        "idle lane":             ({}, []),
        "other port busy":       ({"busy": True, "picks": True}, [("pick", 8)]),
        "forced scrub":          ({"forced": "scrub"}, [("scrub", 8)]),
        "forced pick":           ({"forced": "pick"}, [("pick", 8)]),
        "forced scrub and pick": ({"forced": ("scrub", "pick")}, [("scrub", 8), ("pick", 9)]),
    }

    # Each of the eight takes its first grant, of at most CREDIT_SIZE,
    # whatever an earlier one left ready, and the rest waits for the pick
    def test_first_grant_of_each_size(self):
        for name, units in self.SIZES.items():
            with self.subTest(size=name):
                model = CgsModel()
                grants = model.incast(3, range(8), units)
                self.assertEqual([grant.units for grant in grants], [min(size, self.SIZE) for size in units])
                self.assertEqual(sum(entry.requested for entry in model.entries[3]),
                                 sum(max(0, size - self.SIZE) for size in units))
                self.assertEqual(model.used[3], sum(min(size, self.SIZE) for size in units))

    # The class is judged at entry: a demand judged after an earlier one
    # left a remainder would only mark its slot ready
    def test_class_fixed_at_entry(self):
        model = CgsModel()
        model.demand(Event(DEMAND, 3, 0, 2 * self.SIZE), True)
        self.assertIsNone(model.demand(Event(DEMAND, 3, 1, 2 * self.SIZE), True))
        self.assertEqual(model.demand(Event(DEMAND, 3, 2, 2 * self.SIZE), True, first_class=True).units,
                         self.SIZE)

    # Eight demands of 1,023 units to one slot: the later seven are cut to
    # nothing and still take a first grant each from the requested units
    def test_incast_to_one_slot(self):
        model = CgsModel()
        grants = model.incast(3, [9] * INPUTS, [SLOT_LIMIT] * INPUTS)
        self.assertEqual([grant.units for grant in grants], [self.SIZE] * INPUTS)
        self.assertEqual(model.read(CLIPPED), INPUTS - 1)
        self.assertEqual(model.entries[3][9].requested, SLOT_LIMIT - INPUTS * self.SIZE)

    # Room for exactly eight first grants: each still gets one
    def test_room_for_a_first_grant_of_each(self):
        model = CgsModel()
        model.write(POOL_CAPACITY, INPUTS * self.SIZE)
        grants = model.incast(3, range(8), [SLOT_LIMIT] * INPUTS)
        self.assertEqual([grant.units for grant in grants], [self.SIZE] * INPUTS)
        self.assertIsNone(model.grant_next(3))

    # Every size in every lane state: 7 to 14 cycles, one in each, and the
    # forced operations in the two cycles after the eight
    def test_latency_of_each_size_and_state(self):
        for size_name, units in self.SIZES.items():
            for state_name, (state, forced) in self.STATES.items():
                with self.subTest(size=size_name, state=state_name):
                    model = CgsModel()
                    self.assertTrue(all(model.incast(5, range(8), units)))
                    taken = []
                    latencies = first_grant_latencies([(source, 5) for source in range(INPUTS)], taken=taken,
                                                      **state)
                    self.assertEqual(sorted(latencies), list(range(7, 15)))
                    self.assertEqual([(name, cycle) for lane, name, cycle in taken if lane == 2], forced)

if __name__ == "__main__":
    unittest.main()
