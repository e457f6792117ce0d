import random
import unittest

import lsg_model as m


def polynomial_remainder(value, polynomial):
    while value.bit_length() > 9:
        value ^= polynomial << (value.bit_length() - 10)
    return value


def descriptor(key_number, function=1, mac=0xA0, vlan=5):
    return m.Descriptor(function=function, vlan=vlan, mac=mac, ipv4=0x0A000000 + key_number)


def dynamic_counts(model):
    counts = [0] * m.FUNCTIONS
    for binding in model.table.values():
        if not binding.static:
            counts[binding.function] += 1
    for entry in model.pending.values():
        if not entry.binding.static:
            counts[entry.binding.function] += 1
    return counts


class HashTest(unittest.TestCase):

    def test_single_bits_by_hand(self):
        # x^9 = x^4 + 1 for way 0 and x^6 + x^4 + x^3 + 1 for way 1
        self.assertEqual(m.bucket_index(0, 0), 0)
        self.assertEqual(m.bucket_index(0, 1), 0x011)
        self.assertEqual(m.bucket_index(0, 1 << 1), 0x022)
        self.assertEqual(m.bucket_index(0, 1 << 4), 0x110)
        self.assertEqual(m.bucket_index(0, 1 << 5), 0x031)
        self.assertEqual(m.bucket_index(1, 1), 0x059)
        self.assertEqual(m.bucket_index(1, 1 << 1), 0x0B2)
        self.assertEqual(m.bucket_index(1, 1 << 3), 0x091)

    def test_linear(self):
        self.assertEqual(m.bucket_index(0, 0b100011), 0x011 ^ 0x022 ^ 0x031)
        self.assertEqual(m.bucket_index(1, 0b1011), 0x059 ^ 0x0B2 ^ 0x091)

    def test_against_division(self):
        generator = random.Random(7)
        for _ in range(500):
            key = generator.getrandbits(44)
            for way, polynomial in enumerate(m.POLYNOMIALS):
                self.assertEqual(m.bucket_index(way, key), polynomial_remainder(key << 9, polynomial))

    def test_vlan_is_high(self):
        key = m.make_key(0x800, 0)
        self.assertEqual(key, 1 << 43)
        self.assertEqual(m.bucket_index(0, key), polynomial_remainder(1 << 52, 0x211))


class FormatTest(unittest.TestCase):

    def test_descriptor_fields(self):
        value = m.Descriptor(function=0x3F, vlan=0xABC, mac=0x123456789ABC, ipv4=0xC0A80001, tag=0x2345678).pack()
        self.assertEqual(value >> 122, 0x3F)
        self.assertEqual(value >> 110 & 0xFFF, 0xABC)
        self.assertEqual(value >> 62 & 0xFFFFFFFFFFFF, 0x123456789ABC)
        self.assertEqual(value >> 30 & 0xFFFFFFFF, 0xC0A80001)
        self.assertEqual(value & 0x3FFFFFFF, 0x2345678)
        self.assertEqual(m.Descriptor.unpack(value).pack(), value)

    def test_row_fields(self):
        key = m.make_key(0xABC, 0xC0A80001)
        binding = m.Binding(mac=0x123456789ABC, function=0x2A, static=True, age=2, move_count=9)
        row = m.pack_row(key, binding)
        self.assertEqual(row & 3, 3)
        self.assertEqual(row >> 2 & 0xFFFFFFFF, 0xC0A80001)
        self.assertEqual(row >> 34 & 0xFFF, 0xABC)
        self.assertEqual(row >> 94 & 0x3F, 0x2A)
        self.assertEqual(row >> 106, 0)
        self.assertEqual(m.unpack_row(row), (key, binding))
        self.assertIsNone(m.unpack_row(0))

    def test_verdict_bits(self):
        self.assertEqual(m.Verdict(m.SPOOF_DROP, hit=True, static=True).value, 0x3B)
        self.assertEqual(m.Verdict.decode(0xD2), m.Verdict(m.MOVED, hit=True, stash=True, event=True))


class VerdictTest(unittest.TestCase):

    def setUp(self):
        self.model = m.LifouModel()

    def test_learn_then_permit(self):
        self.assertEqual(self.model.process(descriptor(1)).value, 0x81)
        self.assertEqual(self.model.process(descriptor(1)).value, 0x10)
        self.assertEqual(self.model.counts[1], 1)
        self.assertEqual(self.model.pop_event(), m.event_word(m.EVENT_LEARN, 1, 0, descriptor(1).key))

    def test_same_key_next_cycle_uses_stash_copy(self):
        verdict, _ = self.model.judge(descriptor(1))
        self.assertEqual(verdict.action, m.LEARNED)
        verdict, _ = self.model.judge(descriptor(1))
        self.assertEqual(verdict.value, 0x50)
        self.assertEqual(self.model.counts[1], 1)

    def test_move(self):
        self.model.process(descriptor(1, function=1))
        verdict = self.model.process(descriptor(1, function=2))
        self.assertEqual(verdict.value, 0x92)
        self.assertEqual(self.model.table[descriptor(1).key].move_count, 1)
        self.assertEqual(self.model.counts[1:3], [0, 1])

    def test_mac_change_is_a_move(self):
        self.model.process(descriptor(1, mac=0xA0))
        self.assertEqual(self.model.process(descriptor(1, mac=0xA1)).action, m.MOVED)
        self.assertEqual(self.model.counts[1], 1)

    def test_spoof(self):
        self.model.static_insert(descriptor(1).key, 0xA0, 1)
        self.assertEqual(self.model.process(descriptor(1)).value, 0x30)
        self.assertEqual(self.model.process(descriptor(1, function=2)).value, 0x3B)
        self.assertEqual(self.model.process(descriptor(1, mac=0xBB)).value, 0x3B)
        self.assertEqual(self.model.counts[1], 0)
        self.assertEqual(self.model.counters["spoof_drop"], 2)

    def test_quota_drop_at_limit(self):
        self.model.write(m.LIMIT_BASE + 3, 1)
        self.model.process(descriptor(1, function=3))
        self.assertEqual(self.model.process(descriptor(2, function=3)).value, 0x0C)
        self.assertEqual(self.model.process(descriptor(1, function=4)).action, m.MOVED)
        self.assertEqual(self.model.process(descriptor(1, function=3)).value, 0x92)
        self.assertEqual(self.model.counters["stash_overflow"], 0)

    def test_mac_change_at_limit_is_dropped(self):
        self.model.write(m.LIMIT_BASE + 3, 1)
        self.model.process(descriptor(1, function=3, mac=0xA0))
        verdict = self.model.process(descriptor(1, function=3, mac=0xA1))
        self.assertEqual(verdict.value, 0x1C)

    def test_full_stash(self):
        self.assertEqual(self.model.process(descriptor(1), stash_full=True).value, 0x0C)
        self.assertEqual(self.model.counters["stash_overflow"], 1)
        self.assertEqual(self.model.counts[1], 0)
        self.assertEqual(len(self.model.events), 0)

    def test_full_stash_reuses_the_key_entry(self):
        self.model.judge(descriptor(1, function=1))
        verdict, _ = self.model.judge(descriptor(1, function=2), stash_full=True)
        self.assertEqual(verdict.action, m.MOVED)
        self.assertEqual(self.model.counts[1:3], [0, 1])

    def test_flap_lock_after_four_moves(self):
        for function in range(1, 6):
            self.model.process(descriptor(1, function=function))
        self.assertEqual(self.model.table[descriptor(1).key].move_count, 4)
        verdict = self.model.process(descriptor(1, function=6))
        self.assertEqual(verdict.value, 0x9D)
        self.assertEqual(self.model.counts[5:7], [1, 0])
        self.model.sweep_pass()
        self.assertEqual(self.model.process(descriptor(1, function=6)).action, m.MOVED)

    def test_move_count_saturates(self):
        self.model.write(m.FLAP_THRESHOLD, 15)
        for step in range(20):
            self.model.process(descriptor(1, function=1 + step % 2))
        self.assertEqual(self.model.table[descriptor(1).key].move_count, 15)

    def test_flap_threshold_zero_locks_every_mismatch(self):
        self.model.write(m.FLAP_THRESHOLD, 0)
        self.model.process(descriptor(1))
        self.assertEqual(self.model.process(descriptor(1, function=2)).action, m.FLAP_LOCKED)


class ReviewCaseTest(unittest.TestCase):

    def setUp(self):
        self.model = m.LifouModel()
        self.key = descriptor(1).key

    def test_move_replaces_pending_learn(self):
        self.model.judge(descriptor(1, function=1))
        verdict, _ = self.model.judge(descriptor(1, function=2))
        self.assertEqual(verdict.value, 0xD2)
        self.assertEqual(len(self.model.pending), 1)
        self.assertEqual(self.model.counts[1:3], [0, 1])
        self.model.commit()
        self.assertEqual(self.model.table[self.key], m.Binding(0xA0, 2, move_count=1))
        self.assertEqual(self.model.counts[1:3], [0, 1])

    def test_static_insert_replaces_pending_move(self):
        self.model.process(descriptor(1, function=1))
        self.model.judge(descriptor(1, function=2))
        self.model.static_insert(self.key, 0xA0, 1)
        self.assertEqual(self.model.counts[1:3], [0, 0])
        self.assertEqual(self.model.process(descriptor(1, function=2)).action, m.SPOOF_DROP)

    def test_static_insert_lands_among_moves(self):
        self.model.process(descriptor(1, function=1))
        self.assertEqual(self.model.judge(descriptor(1, function=2, mac=0xBB))[0].value, 0x92)
        self.assertEqual(self.model.read(m.COUNT_BASE + 2)[0], 1)
        self.model.static_insert(self.key, 0xA0, 1, commit=False)
        self.assertEqual(self.model.read(m.COUNT_BASE + 2)[0], 0)

        # the next move's descriptor leaves S6 as the insert lands and is judged against it
        verdict, entry = self.model.judge(descriptor(1, function=2, mac=0xCC))
        self.assertEqual(verdict.value, 0x7B)
        self.assertIsNone(entry)
        self.assertEqual(len(self.model.pending), 1)
        self.assertEqual(self.model.read(m.COUNT_BASE + 1)[0], 1)
        self.model.commit()
        self.assertEqual(self.model.table[self.key], m.Binding(0xA0, 1, static=True))
        self.assertEqual(self.model.counts[1:3], [0, 0])
        self.assertEqual(self.model.process(descriptor(1, function=2, mac=0xBB)).value, 0x3B)

    def test_static_insert_over_committed_move(self):
        self.model.process(descriptor(1, function=1))
        self.assertEqual(self.model.process(descriptor(1, function=2, mac=0xBB)).value, 0x92)
        self.assertEqual(self.model.counts[1:3], [0, 1])
        self.model.static_insert(self.key, 0xA0, 1)
        self.assertEqual(self.model.counts[1:3], [0, 0])
        self.assertEqual(self.model.process(descriptor(1, function=2, mac=0xBB)).value, 0x3B)
        self.assertEqual(self.model.counters["insert"], 3)

    def test_move_replaces_victim_entry(self):
        self.model.process(descriptor(1, function=1))
        self.model.fail_walk(self.key)
        self.assertEqual(self.model.pending[self.key].kind, m.KIND_VICTIM)
        self.assertEqual(self.model.counts[1], 1)

        # the victim's entry lands as this descriptor leaves S6
        verdict, _ = self.model.judge(descriptor(1, function=2, mac=0xBB))
        self.assertEqual(verdict.value, 0xD2)
        self.assertEqual(len(self.model.pending), 1)
        self.assertEqual(self.model.counts[1:3], [0, 1])
        self.model.commit()
        self.assertEqual(self.model.table[self.key], m.Binding(0xBB, 2, move_count=1))
        self.assertEqual(self.model.counters["relocation_fail"], 1)

    def test_learn_after_entry_removed(self):
        self.model.process(descriptor(1, function=1))
        self.model.judge(descriptor(1, function=2))
        self.assertEqual(self.model.delete(self.key), m.RESULT_DONE)

        # the delete removes the entry as this descriptor leaves S6
        self.assertEqual(self.model.process(descriptor(1, function=3)).value, 0x81)
        self.assertEqual(self.model.counts[1:4], [0, 0, 1])

    def test_failed_walk_drops_victim_with_move_entry(self):
        self.model.process(descriptor(1, function=1))
        self.model.judge(descriptor(1, function=2, mac=0xBB))
        self.model.fail_walk(self.key)
        self.assertNotIn(self.key, self.model.table)
        self.assertEqual(self.model.pending[self.key].kind, m.KIND_MOVE)
        self.assertEqual(self.model.counts[1:3], [0, 1])
        self.assertEqual(self.model.process(descriptor(1, function=2, mac=0xBB)).value, 0x50)
        self.assertEqual(self.model.process(descriptor(1, function=1)).value, 0xD2)
        self.assertEqual(self.model.counts[1:3], [1, 0])
        self.assertEqual(self.model.table[self.key], m.Binding(0xA0, 1, move_count=2))

    def test_failed_walk_drops_static_victim_with_insert_entry(self):
        self.model.static_insert(self.key, 0xA0, 1)
        self.model.static_insert(self.key, 0xA1, 2, commit=False)
        self.model.fail_walk(self.key)
        self.assertEqual(self.model.process(descriptor(1, function=1)).value, 0x7B)
        self.model.commit()
        self.assertEqual(self.model.table[self.key], m.Binding(0xA1, 2, static=True))
        self.assertEqual(self.model.counts[1:3], [0, 0])

    def test_static_over_learned_returns_count(self):
        self.model.write(m.LIMIT_BASE + 5, 4)
        keys = [descriptor(n, function=5).key for n in range(4)]
        for n in range(4):
            self.model.process(descriptor(n, function=5))
        self.assertEqual(self.model.counts[5], 4)
        self.assertEqual(self.model.process(descriptor(9, function=5)).action, m.QUOTA_DROP)
        for key in keys:
            self.model.static_insert(key, 0xA0, 5)
        self.assertEqual(self.model.counts[5], 0)
        self.assertEqual(self.model.process(descriptor(9, function=5)).action, m.LEARNED)

    def test_delete_of_static_keeps_count(self):
        self.model.process(descriptor(2, function=5))
        self.model.static_insert(self.key, 0xA0, 5)
        self.assertEqual(self.model.counts[5], 1)
        self.assertEqual(self.model.delete(self.key), m.RESULT_DONE)
        self.assertEqual(self.model.counts[5], 1)
        self.assertEqual(self.model.delete(self.key), m.RESULT_NOT_FOUND)
        self.assertEqual(self.model.delete(descriptor(2).key), m.RESULT_DONE)
        self.assertEqual(self.model.counts[5], 0)

    def test_delete_of_pending_move(self):
        self.model.process(descriptor(1, function=1))
        self.model.judge(descriptor(1, function=2))
        self.assertEqual(self.model.delete(self.key), m.RESULT_DONE)
        self.assertEqual(self.model.counts[1:3], [0, 0])
        self.assertNotIn(self.key, self.model.table)


class CountTest(unittest.TestCase):

    def test_counts_follow_dynamic_bindings(self):
        generator = random.Random(11)
        model = m.LifouModel()
        for function in range(8):
            model.write(m.LIMIT_BASE + function, 6)
        for _ in range(4000):
            choice = generator.random()
            number = generator.randrange(40)
            key = descriptor(number).key
            if choice < 0.6:
                model.judge(descriptor(number, function=generator.randrange(8), mac=generator.randrange(3)),
                            stash_full=generator.random() < 0.1)
            elif choice < 0.8:
                model.commit(generator.choice(list(model.pending)) if model.pending else None)
            elif choice < 0.87:
                model.static_insert(key, 0, generator.randrange(8), commit=generator.random() < 0.5)
            elif choice < 0.95:
                model.delete(key)
            else:
                model.sweep_pass()
            self.assertEqual(model.counts, dynamic_counts(model))
            self.assertTrue(all(count <= 6 for count in model.counts))
        model.commit()
        self.assertEqual(model.counts, dynamic_counts(model))
        self.assertEqual(model.pending, {})

    def test_counts_follow_bindings_with_failed_walks(self):
        generator = random.Random(13)
        model = m.LifouModel()
        for function in range(4):
            model.write(m.LIMIT_BASE + function, 3)
        for _ in range(4000):
            choice = generator.random()
            number = generator.randrange(12)
            key = descriptor(number).key
            if choice < 0.5:
                model.judge(descriptor(number, function=generator.randrange(4), mac=generator.randrange(2)))
            elif choice < 0.7:
                model.commit(generator.choice(list(model.pending)) if model.pending else None)
            elif choice < 0.82:
                if model.table:
                    model.fail_walk(generator.choice(list(model.table)))
            elif choice < 0.9:
                model.static_insert(key, 0, generator.randrange(4), commit=generator.random() < 0.5)
            elif choice < 0.97:
                model.delete(key)
            else:
                model.sweep_pass()
            self.assertEqual(model.counts, dynamic_counts(model))
            self.assertTrue(all(count <= 3 for count in model.counts))
        self.assertGreater(model.counters["relocation_fail"], 0)
        model.commit()
        self.assertEqual(model.counts, dynamic_counts(model))
        self.assertEqual(model.pending, {})


class SweepTest(unittest.TestCase):

    def setUp(self):
        self.model = m.LifouModel()
        self.model.process(descriptor(1))
        self.key = descriptor(1).key

    def test_expiry_on_fourth_pass(self):
        for age in (1, 2, 3):
            self.model.sweep_pass()
            self.assertEqual(self.model.table[self.key].age, age)
        self.model.sweep_pass()
        self.assertNotIn(self.key, self.model.table)
        self.assertEqual(self.model.counts[1], 0)
        self.assertEqual(self.model.counters["expire"], 1)
        self.assertEqual(len(self.model.events), 1)

    def test_permit_refreshes(self):
        for _ in range(3):
            self.model.sweep_pass()
        self.model.process(descriptor(1))
        self.assertEqual(self.model.table[self.key].age, 0)
        self.model.sweep_pass()
        self.assertIn(self.key, self.model.table)

    def test_lost_refresh_holds_two_passes(self):
        for _ in range(3):
            self.model.sweep_pass()
        self.model.process(descriptor(1), refresh_lost=True)
        self.assertEqual(self.model.read(m.STATUS)[0] >> 16 & 1, 1)
        self.model.sweep_pass()
        self.model.sweep_pass()
        self.assertEqual(self.model.table[self.key].age, 3)
        self.model.sweep_pass()
        self.assertNotIn(self.key, self.model.table)
        self.assertEqual(self.model.counters["refresh_lost"], 1)

    def test_key_with_stash_entry_is_kept(self):
        for _ in range(3):
            self.model.sweep_pass()
        self.model.judge(descriptor(1, function=2))
        self.model.sweep_pass()
        self.assertIn(self.key, self.model.table)
        self.model.commit()
        self.assertEqual(self.model.table[self.key].age, 0)
        self.assertEqual(self.model.counts[1:3], [0, 1])

    def test_static_never_expires(self):
        self.model.static_insert(self.key, 0xA0, 1)
        for _ in range(6):
            self.model.sweep_pass()
        self.assertTrue(self.model.table[self.key].static)
        self.assertEqual(self.model.counts[1], 0)


class EventTest(unittest.TestCase):

    def test_queue_fills_and_drops(self):
        model = m.LifouModel()
        for number in range(m.EVENT_QUEUE_DEPTH + 3):
            verdict = model.process(descriptor(number))
            self.assertEqual(verdict.event, number < m.EVENT_QUEUE_DEPTH)
        self.assertEqual(model.read(m.EVENT_LEVEL), (256, m.ACCESS_OK))
        self.assertEqual(model.read(0x096), (3, m.ACCESS_OK))
        high, _ = model.read(m.EVENT_POP)
        low, _ = model.read(m.EVENT_LOW)
        self.assertEqual(high << 32 | low, m.event_word(m.EVENT_LEARN, 1, 0, descriptor(0).key))
        self.assertEqual(model.read(m.EVENT_LEVEL)[0], 255)

    def test_empty_pop_returns_zero(self):
        model = m.LifouModel()
        self.assertEqual(model.read(m.EVENT_POP), (0, m.ACCESS_OK))
        self.assertEqual(model.read(m.EVENT_LOW), (0, m.ACCESS_OK))

    def test_move_and_flap_events(self):
        model = m.LifouModel()
        model.write(m.FLAP_THRESHOLD, 1)
        model.process(descriptor(1, function=3))
        model.process(descriptor(1, function=4))
        model.process(descriptor(1, function=7))
        key = descriptor(1).key
        self.assertEqual(list(model.events)[1:], [m.event_word(m.EVENT_MOVE, 4, 3, key),
                                                  m.event_word(m.EVENT_FLAP, 7, 4, key)])


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.model = m.LifouModel()

    def test_reset_values(self):
        self.assertEqual(self.model.read(0x000), (4096, m.ACCESS_OK))
        self.assertEqual(self.model.read(0x07F), (0, m.ACCESS_OK))
        self.assertEqual(self.model.read(m.FLAP_THRESHOLD), (4, m.ACCESS_OK))
        self.assertEqual(self.model.read(m.SWEEP_INTERVAL), (0, m.ACCESS_OK))
        for address in range(0x090, 0x09B):
            self.assertEqual(self.model.read(address), (0, m.ACCESS_OK))

    def test_masks_and_errors(self):
        self.assertEqual(self.model.write(0x3F, 0xFFFFFFFF), m.ACCESS_OK)
        self.assertEqual(self.model.read(0x3F)[0], 0x1FFF)
        self.assertEqual(self.model.write(m.FLAP_THRESHOLD, 0x37), m.ACCESS_OK)
        self.assertEqual(self.model.read(m.FLAP_THRESHOLD)[0], 7)
        self.assertEqual(self.model.write(0x040, 1), m.ACCESS_ERROR)
        self.assertEqual(self.model.read(0x040)[0], 0)
        self.assertEqual(self.model.write(m.STATUS, 1), m.ACCESS_ERROR)
        self.assertEqual(self.model.write(0x090, 1), m.ACCESS_ERROR)
        self.assertEqual(self.model.read(0x08C)[1], m.ACCESS_ERROR)
        self.assertEqual(self.model.read(0x09B)[1], m.ACCESS_ERROR)
        self.assertEqual(self.model.read(0x100)[1], m.ACCESS_ERROR)

    def test_host_commands(self):
        self.model.write(m.HOST_IPV4, 0x0A000001)
        self.model.write(m.HOST_VLAN, 5)
        self.model.write(m.HOST_MAC_LOW, 0xA0)
        self.model.write(m.HOST_FUNCTION, 1)
        self.model.write(m.HOST_CMD, 1)
        self.assertEqual(self.model.read(m.HOST_CMD)[0], m.RESULT_DONE)
        self.assertEqual(self.model.process(descriptor(1)).value, 0x30)
        self.model.write(m.HOST_CMD, 2)
        self.assertEqual(self.model.read(m.HOST_CMD)[0], m.RESULT_DONE)
        self.model.write(m.HOST_CMD, 2)
        self.assertEqual(self.model.read(m.HOST_CMD)[0], m.RESULT_NOT_FOUND)
        self.assertEqual(self.model.read(m.COUNT_BASE + 1)[0], 0)

    def test_not_ready_while_clearing(self):
        self.model.write(m.FLAP_THRESHOLD, 9)
        self.model.process(descriptor(1))
        self.model.core_reset()
        self.assertEqual(self.model.read(m.FLAP_THRESHOLD)[1], m.ACCESS_NOT_READY)
        self.assertEqual(self.model.write(m.FLAP_THRESHOLD, 2), m.ACCESS_NOT_READY)
        self.assertEqual(self.model.judge(descriptor(1)), (None, None))
        self.model.finish_clear()
        self.assertEqual(self.model.read(m.FLAP_THRESHOLD), (4, m.ACCESS_OK))
        self.assertEqual(self.model.read(m.STATUS), (0, m.ACCESS_OK))
        self.assertEqual(self.model.process(descriptor(1)).action, m.LEARNED)


class RingTest(unittest.TestCase):

    def setUp(self):
        self.core = m.LifouModel()
        self.node = m.RingNode(self.core)

    def frame(self, hop_count, write, address, data=0):
        header = self.node.word(1, 1, m.header_word(hop_count, write, address))
        return header, self.node.word(1, 0, data)

    def test_read_id_at_hop_zero(self):
        header, data = self.frame(0, False, 0x0, 0x12345678)
        self.assertEqual(header, (1, 1, 1 << 22 | m.RESPONSE_OK << 16))
        self.assertEqual(data, (1, 0, m.NODE_ID))

    def test_pass_with_hop_count_down(self):
        header, data = self.frame(3, False, 0x0, 0x55)
        self.assertEqual(header, (1, 1, m.header_word(2, False, 0x0)))
        self.assertEqual(data, (1, 0, 0x55))

    def test_served_frame_passes_unchanged(self):
        served = m.header_word(0, False, 0) | 1 << 22 | 1 << 16
        self.assertEqual(self.node.word(1, 1, served), (1, 1, served))
        self.assertEqual(self.node.word(1, 0, 0x77), (1, 0, 0x77))

    def test_unknown_register(self):
        header, data = self.frame(0, True, 0x0, 0x99)
        self.assertEqual(header[2] >> 16 & 3, m.RESPONSE_NO_REGISTER)
        self.assertEqual(data, (1, 0, 0x99))
        header, _ = self.frame(0, False, 0x6)
        self.assertEqual(header[2] >> 16 & 3, m.RESPONSE_NO_REGISTER)

    def test_idle_and_stray_words(self):
        self.assertEqual(self.node.word(0, 1, 0xFFFF), (0, 0, 0))
        self.assertEqual(self.node.word(1, 0, 0x42), (1, 0, 0x42))

    def test_window_access(self):
        self.frame(0, True, m.WIN_ADDR, m.FLAP_THRESHOLD)
        self.frame(0, True, m.WIN_WDATA, 6)
        self.frame(0, True, m.WIN_CTRL, 1)
        self.assertEqual(self.frame(0, False, m.WIN_STATUS)[1][2], 0b0010)
        self.frame(0, True, m.WIN_CTRL, 0)
        self.assertEqual(self.frame(0, False, m.WIN_RDATA)[1][2], 6)
        self.assertEqual(self.frame(0, False, m.WIN_CTRL)[1][2], 0)
        self.frame(0, True, m.WIN_ADDR, 0x0FF)
        self.frame(0, True, m.WIN_CTRL, 0)
        self.assertEqual(self.frame(0, False, m.WIN_STATUS)[1][2], 0b1010)
        self.core.core_reset()
        self.frame(0, True, m.WIN_CTRL, 0)
        self.assertEqual(self.frame(0, False, m.WIN_STATUS)[1][2], 0b0100)


if __name__ == "__main__":
    unittest.main()
