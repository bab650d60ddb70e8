"""Unit tests of the reference model."""

import random
import unittest
from collections import Counter
from dataclasses import replace

import harq_model as model

# Workload code block: K 5,184, F 0, full buffer
WORKLOAD = model.Descriptor(k=5184, f=0, e=43200, ncb=15648, rv=0, newtx=True, first=True,
                            shift=0, c_init=0, base=0)

PERMUTATION = [0, 16, 8, 24, 4, 20, 12, 28, 2, 18, 10, 26, 6, 22, 14, 30,
               1, 17, 9, 25, 5, 21, 13, 29, 3, 19, 11, 27, 7, 23, 15, 31]


def direct_gold(c_init, length):
    """c(n) straight from the recurrences of TS 36.211 clause 7.2."""
    total = 1600 + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> bit) & 1 for bit in range(31)]
    for n in range(total - 31):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def direct_circular_buffer(k, f, ncb):
    """Buffer w of TS 36.212 clause 5.1.4.1.1, entries (stream, natural index) or None."""
    d = k + 4
    rows = -(-d // 32)
    kpi = 32 * rows
    dummies = kpi - d
    streams = []
    for stream in range(3):
        y = [None] * dummies + [(stream, n) for n in range(d)]
        if stream < 2:
            for n in range(f):
                y[dummies + n] = None
            matrix = [y[row * 32:(row + 1) * 32] for row in range(rows)]
            permuted = [[matrix[row][PERMUTATION[column]] for column in range(32)]
                        for row in range(rows)]
            v = [permuted[row][column] for column in range(32) for row in range(rows)]
        else:
            v = [y[(PERMUTATION[index // rows] + 32 * (index % rows) + 1) % kpi]
                 for index in range(kpi)]
        streams.append(v)
    w = list(streams[0])
    for index in range(kpi):
        w.append(streams[1][index])
        w.append(streams[2][index])
    return w[:ncb], kpi


def direct_selection(w, k0, count):
    positions = []
    offset = 0
    while len(positions) < count:
        position = (k0 + offset) % len(w)
        if w[position] is not None:
            positions.append(position)
        offset += 1
    return positions


def k0_of(k, ncb, rv):
    rows = -(-(k + 4) // 32)
    return rows * (2 * -(-ncb // (8 * rows)) * rv + 2)


class GoldSequenceTest(unittest.TestCase):

    def test_first_bits_match_direct_recurrence(self):
        # PDSCH seed: RNTI 61, codeword 0, subframe 2, cell 101
        c_init = 61 * 2 ** 14 + 0 * 2 ** 13 + 2 * 2 ** 9 + 101
        self.assertEqual(model.GoldSequence(c_init).bits(256), direct_gold(c_init, 256))

    def test_seeds_at_the_edges(self):
        for c_init in (0, 1, 0x7FFFFFFF, 0x2AAAAAAA):
            self.assertEqual(model.GoldSequence(c_init).bits(64), direct_gold(c_init, 64))

    def test_sequence_continues_across_calls(self):
        sequence = model.GoldSequence(12345)
        bits = sequence.bits(13) + sequence.bits(3) + sequence.bits(1000)
        self.assertEqual(bits, direct_gold(12345, 1016))

    def test_cleared_state_gives_zeros(self):
        sequence = model.GoldSequence(999)
        sequence.clear()
        self.assertEqual(sequence.bits(100), [0] * 100)


class LlrArithmeticTest(unittest.TestCase):

    def test_descramble(self):
        self.assertEqual(model.descramble(5, 0), 5)
        self.assertEqual(model.descramble(5, 1), -5)
        self.assertEqual(model.descramble(-32, 0), -32)
        self.assertEqual(model.descramble(-32, 1), 31)
        self.assertEqual(model.descramble(31, 1), -31)

    def test_rescale_every_input(self):
        for shift in range(4):
            for llr in range(-32, 32):
                magnitude = min(int(abs(llr) / 2 ** shift + 0.5), 7)
                expected = -magnitude if llr < 0 else magnitude
                self.assertEqual(model.rescale(llr, shift), expected, (llr, shift))

    def test_rescale_rounds_half_away_from_zero(self):
        self.assertEqual(model.rescale(3, 1), 2)
        self.assertEqual(model.rescale(-3, 1), -2)
        self.assertEqual(model.rescale(2, 2), 1)
        self.assertEqual(model.rescale(-2, 2), -1)
        self.assertEqual(model.rescale(1, 2), 0)
        self.assertEqual(model.rescale(-32, 0), -7)
        self.assertEqual(model.rescale(31, 3), 4)

    def test_llr_packing(self):
        llrs = [-32, -1, 0, 1, 31, 7, -7, 12]
        data = model.pack_llrs(llrs)
        self.assertEqual(data & 0x3F, 0x20)
        self.assertEqual(model.unpack_llrs(data), llrs)


class DescriptorTest(unittest.TestCase):

    def test_validity(self):
        self.assertTrue(WORKLOAD.is_valid())
        self.assertTrue(replace(WORKLOAD, k=40, ncb=64, f=7).is_valid())
        self.assertFalse(replace(WORKLOAD, k=40, ncb=64, f=8).is_valid())
        self.assertFalse(replace(WORKLOAD, k=40, ncb=64, f=39).is_valid())
        self.assertTrue(replace(WORKLOAD, k=6144, ncb=18528).is_valid())
        self.assertFalse(replace(WORKLOAD, k=6152, ncb=18528).is_valid())
        self.assertFalse(replace(WORKLOAD, k=5188).is_valid())
        self.assertFalse(replace(WORKLOAD, f=5184).is_valid())
        self.assertFalse(replace(WORKLOAD, ncb=5215).is_valid())
        self.assertFalse(replace(WORKLOAD, ncb=15649).is_valid())
        self.assertFalse(replace(WORKLOAD, e=0).is_valid())
        self.assertFalse(model.Descriptor().is_valid())

    def test_filler_limit_at_each_step(self):
        # K, largest valid F
        steps = [(40, 7), (504, 7), (512, 15), (1016, 15), (1024, 31), (2040, 31), (2048, 63), (6144, 63)]
        for k, largest in steps:
            kpi = 32 * -(-(k + 4) // 32)
            descriptor = replace(WORKLOAD, k=k, ncb=kpi, f=largest)
            self.assertTrue(descriptor.is_valid(), (k, largest))
            self.assertFalse(replace(descriptor, f=largest + 1).is_valid(), (k, largest + 1))


class CircularBufferTest(unittest.TestCase):

    def test_workload_geometry(self):
        buffer = model.CircularBuffer(5184, 0, 15648, 0)
        self.assertEqual(buffer.rows, 163)
        self.assertEqual(buffer.dummies, 28)
        self.assertEqual(buffer.kpi, 5216)
        self.assertEqual(buffer.ncb, 3 * buffer.kpi)
        self.assertEqual(buffer.k0, 326)
        self.assertEqual(buffer.non_null, 15564)

    def test_k0_for_every_rv(self):
        figures = {0: 326, 1: 4238, 2: 8150, 3: 12062}
        for rv, k0 in figures.items():
            self.assertEqual(model.CircularBuffer(5184, 0, 15648, rv).k0, k0)

    def test_k0_stays_below_ncb_for_valid_descriptors(self):
        for k in range(40, 6145, 8):
            kpi = 32 * -(-(k + 4) // 32)
            for ncb in (kpi, kpi + 1, 2 * kpi + 7, 3 * kpi):
                for rv in range(4):
                    self.assertLess(k0_of(k, ncb, rv), ncb, (k, ncb, rv))

    def test_workload_nulls_are_the_dummies(self):
        buffer = model.CircularBuffer(5184, 0, 15648, 0)
        self.assertEqual(sum(buffer.null), 3 * 28)
        self.assertEqual(buffer.null[326], 1)
        self.assertEqual(buffer.null[327], 0)

    def test_walk_matches_direct_interleaver(self):
        cases = [(5184, 0, 15648), (40, 0, 64), (40, 39, 64), (40, 7, 133),
                 (480, 12, 1000), (2016, 63, 6144), (6144, 20, 18528), (1000, 5, 2500)]
        for k, f, ncb in cases:
            w, kpi = direct_circular_buffer(k, f, ncb)
            for rv in range(4):
                buffer = model.CircularBuffer(k, f, ncb, rv)
                self.assertEqual(buffer.k0, k0_of(k, ncb, rv))
                self.assertEqual(bytes(buffer.null), bytes(1 if entry is None else 0 for entry in w))
                count = 2 * buffer.non_null + 11
                expected = direct_selection(w, buffer.k0, count)
                walk = buffer.walk(count)
                self.assertEqual([position for position, _ in walk], expected, (k, f, ncb, rv))
                self.assertEqual([first for _, first in walk],
                                 [index < buffer.non_null for index in range(count)])

    def test_natural_positions_match_direct_interleaver(self):
        for k, f, ncb in [(5184, 0, 15648), (40, 3, 64), (480, 9, 1440), (2016, 0, 6144)]:
            full = 3 * 32 * -(-(k + 4) // 32)
            w, _ = direct_circular_buffer(k, f, full)
            where = {entry: position for position, entry in enumerate(w) if entry is not None}
            buffer = model.CircularBuffer(k, f, ncb, 0)
            for n in range(k + 4):
                positions = buffer.natural_positions(n)
                for stream in range(3):
                    if stream < 2 and n < f:
                        continue
                    self.assertEqual(positions[stream], where[(stream, n)], (k, f, n, stream))

    def test_first_pass_ends_at_k0_not_at_wrap(self):
        buffer = model.CircularBuffer(5184, 0, 15648, 0)
        walk = buffer.walk(43200)
        wrap = next(index for index in range(1, len(walk)) if walk[index][0] < walk[index - 1][0])
        self.assertEqual(walk[wrap - 1], (15646, True))
        self.assertEqual(walk[wrap], (1, True))
        self.assertEqual(walk[15563], (325, True))
        self.assertEqual(walk[15564], (327, False))

    def test_workload_wraps_more_than_twice(self):
        buffer = model.CircularBuffer(5184, 0, 15648, 0)
        hits = Counter(position for position, _ in buffer.walk(43200))
        self.assertGreater(43200, 2 * 15564)
        self.assertEqual(max(hits.values()), 3)
        self.assertEqual(len(hits), 15564)


class AddressTest(unittest.TestCase):

    def test_word_mapping(self):
        self.assertEqual(model.word_address(0, 322), 20)
        self.assertEqual(model.split_address(20), (0, 1, 1))
        self.assertEqual(model.split_address(0x3FFF), (3, 3, 1023))
        self.assertEqual(model.lane_address(20), 5)
        self.assertEqual(model.word_address(16380, 100), 2)

    def test_memory_banks(self):
        memory = model.SoftMemory(initial=0)
        memory.write(20, 3, -5)
        self.assertEqual(memory.banks[0 * 4 + 1][1][3], -5)
        memory.write(16384 + 21, 15, 7)
        self.assertEqual(memory.banks[1 * 4 + 1][1][15], 7)
        self.assertEqual(memory.word_bits(20), 0xB << 12)
        self.assertEqual(memory.word_bits(21), 0x7 << 60)


class BeatTest(unittest.TestCase):

    def run_beats(self, descriptor, beats):
        block = model.HarqBlock()
        block.write_descriptor(0, descriptor)
        self.assertTrue(block.launch(0))
        results = []
        for index in range(beats):
            results.append(block.push_beat([0] * 8, first=index == 0))
        return block, results

    def test_beat_1945_of_new_transmission(self):
        block, results = self.run_beats(WORKLOAD, 1946)
        updates = results[1945].updates
        self.assertEqual(len(updates), 1)
        update = updates[0]
        self.assertEqual(update.address, 20)
        self.assertEqual(update.slots(), [2, 3, 4, 5, 7, 8, 9, 10])
        self.assertEqual(update.over_mask, 0b0000_0000_0011_1100)
        self.assertEqual(update.slot_mask, 0b0000_0111_1011_1100)
        self.assertEqual((update.lane, update.lane_address), (0, 5))

    def test_beat_1945_with_a_base(self):
        _, results = self.run_beats(replace(WORKLOAD, base=16375), 1946)
        self.assertEqual([update.address for update in results[1945].updates], [11])

    def test_retransmission_only_adds(self):
        _, results = self.run_beats(replace(WORKLOAD, rv=2, newtx=False), 200)
        self.assertTrue(all(update.over_mask == 0 for result in results for update in result.updates))
        self.assertEqual(results[0].updates[0].address, 8150 >> 4)

    def test_workload_beats_need_one_update_per_lane(self):
        for rv, two_word_beats in ((0, 2213), (2, 2208)):
            descriptor = replace(WORKLOAD, rv=rv, newtx=rv == 0, base=rv + 1)
            packet = model.Packet(0, descriptor)
            sequence = model.GoldSequence(0)
            counts = Counter()
            for _ in range(5400):
                updates = packet.take([0] * 8, sequence)
                counts[len(updates)] += 1
                lanes = [update.lane for update in updates]
                self.assertEqual(len(lanes), len(set(lanes)))
            self.assertEqual(counts, Counter({1: 5400 - two_word_beats, 2: two_word_beats}))

    def test_grouping_keeps_slots_rising(self):
        entries = [(9, 3, 1, True), (9, 4, 2, True), (9, 3, 3, False), (10, 0, 4, False)]
        updates = model.group_updates(entries, 1)
        self.assertEqual([(update.address, update.slots(), update.over_mask) for update in updates],
                         [(9, [3, 4], 0b11000), (9, [3], 0), (10, [0], 0)])
        self.assertEqual([update.llrs for update in updates], [[1, 2], [3], [4]])

    def test_soft_value_repeats_combine_in_the_wrap_beat(self):
        # The smallest valid buffer (K 40, F 7, NCB 64) holds 37 LLRs, so a soft value
        # comes round again only in a later beat, here the fifth.
        descriptor = model.Descriptor(k=40, f=7, e=40, ncb=64, newtx=True, first=True)
        block = model.HarqBlock(model.SoftMemory(initial=0))
        block.write_descriptor(0, descriptor)
        self.assertTrue(block.launch(0))
        llrs = [(5 * index) % 15 - 7 for index in range(40)]
        results = block.run_packet(llrs)
        self.assertEqual([result.status for result in results], ["accepted"] * 5)
        self.assertEqual([(update.address, update.slots(), update.over_mask) for update in results[4].updates],
                         [(3, [13, 14, 15], 0xE000), (0, [1, 3, 5, 7, 9], 0b1010)])
        sequence = model.GoldSequence(0).bits(40)
        values = [model.descramble(llr, bit) for llr, bit in zip(llrs, sequence)]
        self.assertEqual(block.memory.read(0, 5), model.saturate(values[0] + values[37]))
        self.assertEqual(block.memory.read(0, 9), model.saturate(values[2] + values[39]))
        self.assertEqual(block.memory.read(0, 3), values[36])
        self.assertFalse(block.error[0])

        # F 39 at K 40 would have met one soft value twice in a beat
        block.write_descriptor(1, replace(descriptor, f=39))
        self.assertFalse(block.launch(1))


class CombineTest(unittest.TestCase):

    def expected_buffer(self, memory_before, descriptor, llrs, bits_offset=0):
        """Per-position result computed from the direct interleaver and recurrences."""
        w, _ = direct_circular_buffer(descriptor.k, descriptor.f, descriptor.ncb)
        k0 = k0_of(descriptor.k, descriptor.ncb, descriptor.rv)
        non_null = sum(entry is not None for entry in w)
        positions = direct_selection(w, k0, len(llrs))
        bits = direct_gold(descriptor.c_init, bits_offset + len(llrs))[bits_offset:]
        values = dict(memory_before)
        if descriptor.newtx and descriptor.e < descriptor.ncb:
            for position in range(16 * -(-descriptor.ncb // 16)):
                values[position] = 0
        for index, (position, llr, bit) in enumerate(zip(positions, llrs, bits)):
            if bit:
                llr = 31 if llr == -32 else -llr
            magnitude = abs(llr)
            if descriptor.shift:
                magnitude = (magnitude * 2 + 2 ** descriptor.shift) // 2 ** (descriptor.shift + 1)
            soft = min(magnitude, 7) * (-1 if llr < 0 else 1)
            if descriptor.newtx and index < non_null:
                values[position] = soft
            else:
                values[position] = max(-7, min(7, values[position] + soft))
        return values

    def buffer_of(self, memory, descriptor):
        words = -(-descriptor.ncb // 16)
        return {16 * offset + slot: memory.read(descriptor.base + offset, slot)
                for offset in range(words) for slot in range(16)}

    def test_workload_new_transmission_then_retransmission(self):
        generator = random.Random(7)
        block = model.HarqBlock()
        first = replace(WORKLOAD, c_init=0x1F2E3D4, shift=2, base=4096)
        second = replace(first, rv=2, newtx=False, c_init=0x0ABCDEF)
        before = self.buffer_of(block.memory, first)
        for slot, descriptor in enumerate((first, second)):
            llrs = [generator.randrange(-32, 32) for _ in range(descriptor.e)]
            block.write_descriptor(slot, descriptor)
            self.assertTrue(block.launch(slot))
            results = block.run_packet(llrs)
            self.assertTrue(all(result.status == "accepted" for result in results))
            self.assertEqual(len(results), 5400)
            self.assertTrue(block.done[slot] and not block.error[slot] and not block.busy[slot])
            expected = self.expected_buffer(before, descriptor, llrs)
            actual = self.buffer_of(block.memory, descriptor)
            w, _ = direct_circular_buffer(descriptor.k, descriptor.f, descriptor.ncb)
            for position, entry in enumerate(w):
                if entry is not None:
                    self.assertEqual(actual[position], expected[position], position)
            before = actual

    def test_new_transmission_clears_a_short_buffer(self):
        descriptor = model.Descriptor(k=480, f=0, e=700, ncb=1000, newtx=True, first=True,
                                      c_init=77, base=300)
        block = model.HarqBlock(model.SoftMemory(initial=5))
        block.write_descriptor(2, descriptor)
        block.launch(2)
        llrs = [3] * 700
        block.run_packet(llrs)
        w, _ = direct_circular_buffer(480, 0, 1000)
        written = set(direct_selection(w, k0_of(480, 1000, 0), 700))
        for position in range(16 * 63):
            value = block.memory.read(300 + (position >> 4), position & 15)
            if position in written:
                self.assertIn(value, (3, -3))
            else:
                self.assertEqual(value, 0, position)
        self.assertEqual(block.memory.word(299), [5] * 16)
        self.assertEqual(block.memory.word(300 + 63), [5] * 16)

    def test_full_new_transmission_leaves_nulls_alone(self):
        block = model.HarqBlock(model.SoftMemory(initial=5))
        block.write_descriptor(0, replace(WORKLOAD, e=15648))
        block.launch(0)
        block.run_packet([0] * 15648)
        self.assertFalse(block.error[0])
        self.assertEqual(block.memory.read(20, 6), 5)
        self.assertEqual(block.memory.read(20, 7), 0)


class PacketTest(unittest.TestCase):

    descriptor = model.Descriptor(k=40, f=0, e=100, ncb=192, newtx=True, first=True, c_init=5)

    def start(self, memory_initial=0, e=100):
        block = model.HarqBlock(model.SoftMemory(initial=memory_initial))
        block.write_descriptor(1, replace(self.descriptor, e=e))
        block.launch(1)
        return block

    def test_exact_packet(self):
        block = self.start()
        results = block.run_packet([4] * 100)
        self.assertEqual(results[-1].status, "accepted")
        self.assertTrue(block.done[1] and not block.error[1])

    def test_short_packet(self):
        block = self.start(memory_initial=6)
        block.run_packet([4] * 60)
        self.assertTrue(block.done[1] and block.error[1])
        buffer = model.CircularBuffer(40, 0, 192, 0)
        reached = {position for position, _ in buffer.walk(60)}
        missed = [position for position, _ in buffer.walk(100) if position not in reached]
        self.assertTrue(missed)
        for position in missed:
            self.assertEqual(block.memory.read(position >> 4, position & 15), 0)

    def test_long_packet_combines_first_e(self):
        block = self.start()
        results = block.run_packet([4] * 120)
        self.assertTrue(block.done[1] and block.error[1])
        self.assertEqual(sum(len(update.llrs) for result in results for update in result.updates), 100)

    def test_exact_count_without_last_is_cut_by_next_first(self):
        block = self.start(e=104)
        for index in range(13):
            block.push_beat([4] * 8, first=index == 0)
        self.assertTrue(block.busy[1])
        result = block.push_beat([4] * 8, first=True)
        self.assertEqual(result.status, "wait")
        self.assertTrue(block.done[1] and block.error[1] and not block.busy[1])

    def test_long_packet_advances_sequence_by_e_only(self):
        block = self.start()
        block.run_packet([4] * 120)
        follower = replace(self.descriptor, first=False, base=100, e=40)
        block.write_descriptor(2, follower)
        block.launch(2)
        block.run_packet([4] * 40)
        bits = direct_gold(5, 140)[100:]
        buffer = model.CircularBuffer(40, 0, 192, 0)
        for (position, _), bit in zip(buffer.walk(40), bits):
            self.assertEqual(block.memory.read(100 + (position >> 4), position & 15), -4 if bit else 4)

    def test_beats_outside_a_packet_are_discarded(self):
        block = model.HarqBlock()
        self.assertEqual(block.push_beat([1] * 8).status, "discarded")
        self.assertEqual(block.push_beat([1] * 8, first=True).status, "wait")

    def test_last_beat_count(self):
        for count, error in ((0, False), (9, False), (15, False), (8, False), (4, True)):
            block = self.start(e=104)
            for index in range(12):
                block.push_beat([4] * 8, first=index == 0)
            block.push_beat([4] * 8, last=True, count=count)
            self.assertTrue(block.done[1], count)
            self.assertEqual(block.error[1], error, count)
            self.assertEqual(block.packet, None)


class CodewordTest(unittest.TestCase):

    def test_sequence_runs_on_across_partial_last_beats(self):
        for first_e in (170, 172, 174):
            block = model.HarqBlock(model.SoftMemory(initial=0))
            leader = model.Descriptor(k=64, f=0, e=first_e, ncb=288, newtx=True, first=True,
                                      c_init=0x51A7, base=0)
            follower = replace(leader, e=100, first=False, base=64, c_init=0)
            block.write_descriptor(0, leader)
            block.write_descriptor(1, follower)
            block.launch(0)
            block.launch(1)
            block.run_packet([9] * first_e)
            block.run_packet([9] * 100)
            bits = direct_gold(0x51A7, first_e + 100)[first_e:]
            buffer = model.CircularBuffer(64, 0, 288, 0)
            self.assertEqual(buffer.non_null, 204)
            for (position, _), bit in zip(buffer.walk(100), bits):
                self.assertEqual(block.memory.read(64 + (position >> 4), position & 15),
                                 -7 if bit else 7, (first_e, position))


class ResetTest(unittest.TestCase):

    descriptor = model.Descriptor(k=40, f=0, e=100, ncb=192, newtx=True, first=True, c_init=5)

    def test_core_reset_ends_busy_slots_with_error(self):
        block = model.HarqBlock(model.SoftMemory(initial=0))
        for slot in (0, 1):
            block.write_descriptor(slot, self.descriptor)
            block.launch(slot)
        block.push_beat([1] * 8, first=True)
        block.reset_core()
        self.assertEqual(block.busy[:2], [False, False])
        self.assertEqual(block.error[:2], [True, True])
        self.assertEqual(block.push_beat([1] * 8).status, "discarded")

    def test_core_reset_clears_the_sequence(self):
        block = model.HarqBlock(model.SoftMemory(initial=0))
        block.write_descriptor(1, replace(self.descriptor, base=200))
        block.launch(1)
        block.run_packet([3] * 100)
        block.reset_core()
        block.write_descriptor(0, replace(self.descriptor, first=False))
        block.launch(0)
        block.run_packet([3] * 100)
        buffer = model.CircularBuffer(40, 0, 192, 0)
        for position, _ in buffer.walk(100):
            self.assertEqual(block.memory.read(position >> 4, position & 15), 3)
        self.assertIn(-3, [block.memory.read(200 + (position >> 4), position & 15)
                           for position, _ in buffer.walk(100)])

    def test_apb_reset_keeps_started_packet(self):
        block = model.HarqBlock(model.SoftMemory(initial=0))
        for slot in (0, 1):
            block.write_descriptor(slot, self.descriptor)
            block.launch(slot)
        block.push_beat([2] * 8, first=True)
        block.reset_apb()
        for index in range(1, 12):
            self.assertEqual(block.push_beat([2] * 8).status, "accepted")
        block.push_beat([2] * 4, last=True, count=4)
        self.assertEqual(block.busy + block.done + block.error, [False] * 24)
        self.assertEqual(block.push_beat([2] * 8, first=True).status, "wait")


class ReadoutTest(unittest.TestCase):

    def check_readout(self, k, f, ncb, seed):
        generator = random.Random(seed)
        d = k + 4
        natural = [[generator.randrange(-7, 8) for _ in range(d)] for _ in range(3)]
        w, _ = direct_circular_buffer(k, f, ncb)
        k0 = k0_of(k, ncb, 0)
        count = sum(entry is not None for entry in w)
        positions = direct_selection(w, k0, count)
        bits = direct_gold(0x3C3C, count)
        llrs = []
        for position, bit in zip(positions, bits):
            stream, n = w[position]
            value = natural[stream][n]
            llrs.append(-value if bit else value)

        descriptor = model.Descriptor(k=k, f=f, e=count, ncb=ncb, newtx=True, first=True,
                                      c_init=0x3C3C, base=generator.randrange(16384))
        block = model.HarqBlock()
        block.write_descriptor(3, descriptor)
        block.launch(3)
        block.run_packet(llrs)
        beats = block.read_out(3)

        present = {w[position] for position in range(ncb) if w[position] is not None}
        expected = []
        for n in range(d):
            expected.append(tuple(natural[stream][n] if (stream, n) in present else 0
                                  for stream in range(3)))
        triples = [triple for beat in beats for triple in beat.triples[:beat.count]]
        self.assertEqual(triples, expected)
        self.assertEqual(len(beats), -(-d // 8))
        self.assertEqual([beat.last for beat in beats], [False] * (len(beats) - 1) + [True])
        self.assertEqual(beats[-1].count, d % 8 or 8)
        return beats

    def test_natural_order(self):
        self.check_readout(40, 0, 132, 1)
        self.check_readout(40, 7, 64, 2)
        self.check_readout(480, 7, 1111, 3)
        self.check_readout(2016, 31, 6144, 4)
        self.check_readout(2048, 63, 6144, 7)
        self.check_readout(6144, 0, 18528, 5)

    def test_workload_block_beats(self):
        beats = self.check_readout(5184, 0, 15648, 6)
        self.assertEqual(len(beats), 649)
        self.assertEqual(beats[-1].count, 4)
        self.assertEqual(beats[-1].data >> 48, 0)

    def test_beat_packing(self):
        beat = model.ReadoutBeat(triples=[(1, -1, 7)] + [(0, 0, 0)] * 7, count=1, last=True)
        self.assertEqual(beat.data, 0x7F1)

    def test_invalid_descriptor(self):
        block = model.HarqBlock()
        beats = block.read_out(5)
        self.assertEqual(len(beats), 1)
        self.assertEqual((beats[0].count, beats[0].last, beats[0].data), (0, True, 0))

    def test_busy_slot_waits(self):
        block = model.HarqBlock()
        block.write_descriptor(0, WORKLOAD)
        block.launch(0)
        with self.assertRaises(model.RequestWaits):
            block.read_out(0)


class RegisterTest(unittest.TestCase):

    def test_launch_and_write_refusals(self):
        block = model.HarqBlock()
        self.assertFalse(block.launch(0))
        self.assertTrue(block.write_descriptor(0, WORKLOAD))
        self.assertTrue(block.launch(0))
        self.assertFalse(block.launch(0))
        self.assertFalse(block.write_descriptor(0, replace(WORKLOAD, k=40)))
        self.assertEqual(block.descriptors[0], WORKLOAD)

    def test_clear_register(self):
        block = model.HarqBlock()
        block.done[2] = block.error[2] = block.done[5] = True
        block.clear_flags(done_mask=1 << 2, error_mask=1 << 5)
        self.assertEqual((block.done[2], block.error[2], block.done[5]), (False, True, True))


if __name__ == "__main__":
    unittest.main()
