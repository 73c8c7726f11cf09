"""Checks of the reference model and of the committed bench cases."""

import os
import pathlib
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
from urm_model import (  # noqa: E402
    DISCARD, IDLE, IN_FRAME, STALE, CompletionQueue, Fragment, LanePlacement, TimingDependent,

    UrmModel, busiest_lane, data_word, frame_key, reader_cycles, uplink_run, write_slots, wrr_order,
    REG_AGED_DROPS, REG_CONTROL, REG_DROPS, REG_FRAMES, REG_ID, REG_MAX_FRAME, REG_STATUS,
    REG_WRR_WEIGHT, RESP_OKAY, RESP_SLVERR,
)


def fragment(channel, context, size, last, errored=False, key=None, offset=0, keeps=None):
    key = key if key is not None else frame_key(channel, context, 0)
    beats = (size + 3) // 4
    words = [data_word(key, offset + index) for index in range(beats)]
    if keeps is None:
        keeps = [0xF] * beats
        if size % 4:
            keeps[-1] = (1 << size % 4) - 1
    return Fragment(channel, context, last, errored, words, keeps)


def ready_model(contexts=(5,), channel=0):
    """A model whose contexts have had their stale first frame."""
    model = UrmModel()
    for context in contexts:
        assert model.fragment(fragment(channel, context, 16, True)) == "stale drop"
    model.settle()
    return model


class PayloadTest(unittest.TestCase):
    def test_header_and_hash(self):
        key = frame_key(2, 37, 5)
        self.assertEqual(key, 0x80000000 | 2 << 29 | 37 << 19 | 5)
        self.assertEqual(data_word(key, 0), key)
        for index in range(1, 64):
            self.assertEqual(data_word(key, index) >> 31, 0)
        self.assertNotEqual(data_word(key, 1), data_word(key, 2))


class StateTableTest(unittest.TestCase):
    def test_first_frame_after_reset_is_dropped(self):
        model = UrmModel()
        self.assertEqual(model.fragment(fragment(1, 9, 32, False)), "discarded")
        self.assertEqual(model.fragment(fragment(1, 9, 32, True)), "stale drop")
        self.assertEqual(model.drops, [0, 1, 0, 0])
        self.assertEqual(model.fragment(fragment(1, 9, 64, True)), "complete")
        model.settle()
        self.assertEqual(model.frames, [0, 1, 0, 0])
        self.assertEqual(model.bytes, [0, 64, 0, 0])

    def test_frame_is_joined_in_order(self):
        model = ready_model()
        key = frame_key(0, 5, 1)
        first = fragment(0, 5, 20, False, key=key)
        second = fragment(0, 5, 25, True, key=key, offset=5)
        model.fragment(first)
        self.assertEqual(model.contexts[5].state, IN_FRAME)
        model.fragment(second)
        model.settle()
        frame = model.delivered[0][-1]
        self.assertEqual(bytes(frame.data), bytes(first.payload() + second.payload()))
        self.assertEqual(len(frame.data), 45)

    def test_errored_fragment_drops_once(self):
        for errored_at, final_state in ((0, IDLE), (1, IDLE), (2, IDLE)):
            model = ready_model()
            outcomes = [model.fragment(fragment(0, 5, 32, index == 2, errored=index == errored_at))
                        for index in range(3)]
            self.assertEqual(model.drops[0], 2, outcomes)
            self.assertEqual(model.contexts[5].state, final_state)
            model.settle()
            self.assertEqual(model.frames[0], 0)
            self.assertEqual(model.free_pages(), 123)

    def test_keep_rules(self):
        self.assertTrue(fragment(0, 5, 30, False).bad_input)
        self.assertFalse(fragment(0, 5, 30, True).bad_input)
        self.assertTrue(fragment(0, 5, 8, True, keeps=[0xF, 0x5]).bad_input)
        self.assertTrue(fragment(0, 5, 8, True, keeps=[0xF, 0x0]).bad_input)
        self.assertTrue(fragment(0, 5, 8, True, keeps=[0x7, 0xF]).bad_input)
        self.assertEqual(fragment(0, 5, 8, True, keeps=[0xF, 0x5]).byte_count, 6)

    def test_orphans_cannot_be_told(self):
        model = ready_model()
        self.assertEqual(model.fragment(fragment(0, 5, 40, True, offset=9)), "complete")
        self.assertEqual(model.fragment(fragment(0, 5, 16, False, offset=3)), "open")
        self.assertEqual(model.fragment(fragment(0, 5, 16, True)), "complete")
        model.settle()
        self.assertEqual([len(frame.data) for frame in model.delivered[0]], [40, 32])

    def test_discard_until_last_fragment(self):
        model = ready_model()
        model.fragment(fragment(0, 5, 16, False, errored=True))
        self.assertEqual(model.contexts[5].state, DISCARD)
        self.assertEqual(model.fragment(fragment(0, 5, 16, False)), "discarded")
        self.assertEqual(model.fragment(fragment(0, 5, 16, True)), "discard end")
        self.assertEqual(model.drops[0], 2)

    def test_over_length(self):
        model = ready_model(contexts=(5, 6, 7))
        self.assertEqual(model.fragment(fragment(0, 5, 2000, True)), "complete")
        self.assertEqual(model.fragment(fragment(0, 6, 2001, True)), "over length")
        model.settle()
        model.fragment(fragment(0, 7, 1024, False))
        self.assertEqual(model.fragment(fragment(0, 7, 1024, False)), "over length")
        self.assertEqual(model.contexts[7].state, DISCARD)
        model.settle()
        self.assertEqual(model.free_pages(), 123)

    def test_queue_holds_what_the_pool_holds(self):
        model = ready_model()
        for _ in range(100):
            self.assertEqual(model.fragment(fragment(0, 5, 64, True)), "complete")
        self.assertEqual((len(model.queues[0]), model.free_pages()), (100, 23))
        model.settle()
        self.assertEqual((model.frames[0], model.drops[0], model.free_pages()), (100, 1, 123))



class HeldPageTest(unittest.TestCase):
    def test_fragments_fill_their_frame_pages(self):
        model = ready_model()
        key = frame_key(0, 5, 1)
        pieces = [fragment(0, 5, 16, index == 124, key=key, offset=4 * index) for index in range(125)]
        for piece in pieces[:124]:
            self.assertEqual(model.fragment(piece), "open")
        # 496 words fill 31 pages exactly, so nothing is held
        self.assertEqual((model.free_pages(), model.held_pages()), (92, 0))
        self.assertEqual(model.fragment(pieces[124]), "complete")
        model.settle()
        frame = model.delivered[0][-1]
        self.assertEqual((frame.pages, len(frame.data)), (32, 2000))
        self.assertEqual(bytes(frame.data), b"".join(bytes(piece.payload()) for piece in pieces))
        self.assertEqual(model.free_pages(), 123)

    def test_held_page_is_not_linked_but_used(self):
        model = ready_model()
        self.assertEqual(model.fragment(fragment(0, 5, 20, False)), "open")
        self.assertEqual((model.contexts[5].linked, model.holds[0].fill), (False, 5))
        self.assertEqual(model.free_pages(), 122)
        # the next fragment fills the page to 15 words and holds it again
        model.fragment(fragment(0, 5, 40, False, offset=5))
        self.assertEqual((model.contexts[5].linked, model.holds[0].fill), (False, 15))
        # and this one moves on to a second page, which it holds
        model.fragment(fragment(0, 5, 8, False, offset=15))
        self.assertEqual((model.contexts[5].pages, model.holds[0].fill, model.free_pages()), (1, 1, 121))

    def test_lf_fragment_that_ends_a_page(self):
        model = ready_model()
        model.fragment(fragment(0, 5, 20, False))
        self.assertEqual(model.fragment(fragment(0, 5, 44, True, offset=5)), "complete")
        self.assertIsNone(model.holds[0])
        model.settle()
        self.assertEqual((model.delivered[0][-1].pages, model.free_pages()), (1, 123))

    def test_fragment_from_another_channel_drops_the_frame(self):
        model = ready_model(contexts=(5, 6))
        self.assertEqual(model.fragment(fragment(1, 5, 20, False)), "open")
        self.assertEqual(model.fragment(fragment(2, 5, 24, True)), "moved")
        self.assertEqual(model.drops, [2, 0, 1, 0])
        self.assertEqual(model.fragment(fragment(2, 5, 20, False)), "open")
        self.assertEqual(model.fragment(fragment(2, 5, 20, True, offset=5)), "complete")
        model.settle()
        self.assertEqual((model.frames[2], model.free_pages()), (1, 122))
        # channel 1 still holds the first frame's page, and the next frame there continues it
        self.assertEqual(model.fragment(fragment(1, 5, 20, False)), "stale hold")
        self.assertEqual(model.fragment(fragment(1, 5, 20, True, offset=5)), "discard end")
        self.assertEqual(model.drops, [2, 1, 1, 0])
        model.settle()
        self.assertEqual(model.free_pages(), 123)
        # a frame that filled its page leaves nothing held
        model.fragment(fragment(1, 6, 64, False))
        self.assertEqual(model.fragment(fragment(3, 6, 16, False)), "moved")
        self.assertEqual(model.fragment(fragment(3, 6, 16, True, offset=4)), "discard end")
        self.assertEqual(model.fragment(fragment(1, 6, 16, True)), "complete")

    def test_flush_joins_the_open_frame(self):
        model = ready_model()
        first = fragment(0, 5, 20, False)
        last = fragment(0, 5, 44, True, offset=5)
        model.fragment(first)
        self.assertEqual(model.age_pass(), 0)
        self.assertEqual(model.age_pass(), 1)
        self.assertEqual((model.contexts[5].pages, model.free_pages()), (1, 122))
        # the rest starts a fresh page behind the part-filled one
        self.assertEqual(model.fragment(last), "complete")
        model.settle()
        frame = model.delivered[0][-1]
        self.assertEqual((frame.pages, bytes(frame.data)), (2, bytes(first.payload() + last.payload())))
        self.assertEqual(model.free_pages(), 123)

    def test_use_keeps_an_entry(self):
        model = ready_model()
        model.fragment(fragment(0, 5, 20, False))
        model.age_pass()
        model.fragment(fragment(0, 5, 20, False, offset=5))
        self.assertEqual(model.age_pass(), 0)
        self.assertEqual(model.age_pass(), 1)

    def test_flush_after_a_move_releases_the_page(self):
        model = ready_model(contexts=(5,))
        model.fragment(fragment(1, 5, 20, False))
        model.fragment(fragment(2, 5, 20, True))
        model.age_pass()
        model.age_pass()
        model.settle()
        self.assertEqual((model.held_pages(), model.free_pages()), (0, 123))
        self.assertEqual(model.fragment(fragment(1, 5, 20, False)), "open")
        self.assertEqual(model.fragment(fragment(1, 5, 20, True, offset=5)), "complete")
        self.assertEqual(model.drops, [1, 0, 1, 0])

    def test_another_context_releases_the_held_page(self):
        contexts = (5, 6, 7)
        model = ready_model(contexts=contexts)
        for context in contexts:
            model.fragment(fragment(0, context, 20, False))
        # each fragment's page went to its frame when the next context came
        self.assertEqual(model.holds[0].context, 7)
        self.assertEqual([model.contexts[context].pages for context in contexts], [1, 1, 0])
        self.assertEqual(model.free_pages(), 120)
        for context in contexts:
            model.fragment(fragment(0, context, 20, False, offset=5))
        self.assertEqual([model.contexts[context].pages for context in contexts], [2, 2, 1])
        self.assertEqual(model.free_pages(), 117)
        # the same context again goes on in the held page
        model.fragment(fragment(0, 7, 20, False, offset=10))
        self.assertEqual((model.holds[0].fill, model.contexts[7].pages, model.free_pages()), (10, 1, 117))

    def test_ageing_a_frame_that_is_not_linked(self):
        model = ready_model()
        model.fragment(fragment(0, 5, 20, False))
        model.age_mark()
        self.assertEqual(model.age_expire(), 1)
        model.settle()
        self.assertEqual((model.aged_drops, model.drops[0], model.free_pages()), (1, 1, 122))
        model.age_pass()
        self.assertEqual(model.age_pass(), 1)
        model.settle()
        self.assertEqual((model.contexts[5].state, model.free_pages()), (DISCARD, 123))

    def test_continued_bad_fragments(self):
        model = ready_model(contexts=(5, 6, 7))
        model.fragment(fragment(0, 5, 20, False))
        self.assertEqual(model.fragment(fragment(0, 5, 20, False, errored=True)), "errored")
        self.assertEqual(model.holds[0].fill, 10)
        self.assertEqual(model.fragment(fragment(0, 5, 20, True)), "discard end")
        model.registers.write(REG_MAX_FRAME, 256, 0xF, model)
        for index in range(12):
            self.assertEqual(model.fragment(fragment(0, 6, 20, False, offset=5 * index)), "open")
            model.fragment(fragment(0, 7, 20, False, offset=5 * index))
        self.assertEqual(model.fragment(fragment(0, 6, 16, True, offset=60)), "complete")
        self.assertEqual(model.fragment(fragment(0, 7, 17, True, offset=60)), "over length")
        model.settle()
        self.assertEqual((model.drops[0], model.free_pages()), (5, 123))
        self.assertEqual(len(model.delivered[0][-1].data), 256)

    def test_truncated_fragment_holds_nothing(self):
        model = ready_model(contexts=(5, 6, 7))
        model.registers.write(REG_MAX_FRAME, 4096, 0xF, model)
        for index in range(61):
            model.fragment(fragment(0, 5, 64, False))
            model.fragment(fragment(2, 7, 64, False))
        model.fragment(fragment(1, 6, 20, False))
        self.assertEqual(model.fragment(fragment(1, 6, 128, False, offset=5)), "truncated")
        self.assertIsNone(model.holds[1])
        model.settle()
        self.assertEqual(model.free_pages(), 1)


class PoolTest(unittest.TestCase):
    def test_truncation_when_the_pool_is_empty(self):
        model = ready_model(contexts=(5, 6, 7))
        model.registers.write(REG_MAX_FRAME, 4096, 0xF, model)
        for index in range(123):
            model.fragment(fragment(2 * (index % 2), 5 + 2 * (index % 2), 64, False))
        self.assertEqual(model.free_pages(), 0)
        self.assertEqual(model.fragment(fragment(1, 6, 16, False)), "open")
        # the held page has room for 12 more words
        self.assertEqual(model.fragment(fragment(1, 6, 48, False)), "open")
        self.assertEqual(model.fragment(fragment(1, 6, 8, False)), "truncated")
        self.assertEqual(model.contexts[6].state, DISCARD)
        model.settle()
        self.assertEqual((model.free_pages(), model.spare[1]), (0, True))

    def test_refuses_a_race_with_a_release(self):
        model = ready_model(contexts=(5, 6, 7))
        model.registers.write(REG_MAX_FRAME, 4096, 0xF, model)
        for index in range(122):
            model.fragment(fragment(2 * (index % 2), 5 + 2 * (index % 2), 64, False))
        model.fragment(fragment(1, 6, 16, True))
        with self.assertRaises(TimingDependent):
            model.fragment(fragment(1, 6, 128, True))

    def test_ageing(self):
        model = ready_model(contexts=(5, 6))
        model.fragment(fragment(0, 5, 64, False))
        model.fragment(fragment(0, 6, 64, False))
        model.settle()
        model.age_mark()
        model.fragment(fragment(0, 6, 16, False))
        self.assertEqual(model.age_expire(), 1)
        self.assertEqual(model.contexts[5].state, DISCARD)
        self.assertEqual(model.contexts[6].state, IN_FRAME)
        model.settle()
        self.assertEqual((model.aged_drops, model.drops[0]), (1, 2))
        self.assertEqual(model.free_pages(), 121)


class WrrTest(unittest.TestCase):
    def test_runs_follow_weights(self):
        order = wrr_order([20, 20, 20, 20], [3, 0, 2, 5])
        self.assertEqual(order[:11], [0, 0, 0, 1, 2, 2, 3, 3, 3, 3, 3])
        self.assertEqual(order[11:22], order[:11])

    def test_empty_channel_is_skipped(self):
        self.assertEqual(wrr_order([2, 0, 1, 0], [1, 1, 1, 1], start=3), [0, 2, 0])


class CompletionQueueTest(unittest.TestCase):
    @staticmethod
    def short_behind_long():
        """Channel 0 finishes a 64-byte frame every 20 cycles, channels 1 to 3
        a 2,000-byte frame each just after channel 0's turn."""
        finishes = [(20 * index, 0, 64) for index in range(50)]
        finishes += [(621, 1, 2000), (622, 2, 2000), (623, 3, 2000)]
        return finishes

    def test_short_frames_behind_long_ones(self):
        self.assertEqual(uplink_run(self.short_behind_long(), CompletionQueue()), (18, 97))

    def test_every_channel_behind_long_frames(self):
        # 64-byte frames at 8 Gb/s on every channel after three 2,000-byte frames
        finishes = [(0, 1, 2000), (1, 2, 2000), (2, 3, 2000)]
        finishes += [(5 + 5 * channel + 20 * index, channel, 64) for channel in range(4) for index in range(100)]
        self.assertEqual(uplink_run(finishes, CompletionQueue()), (75, 96))

    def test_long_frames_at_two_gigabits_a_channel(self):
        # the cq_share run: each channel at 2 Gb/s, channels 1 to 3 start a
        # 2,000-byte frame together, channel 0 joins as they finish
        finishes = [(622, channel, 2000) for channel in (1, 2, 3)]
        finishes += [(622 + 20 * (index + 1) + channel, channel, 64) for channel in (1, 2, 3) for index in range(22)]
        finishes += [(620 + 20 * (index + 1), 0, 64) for index in range(22)]
        self.assertEqual(uplink_run(finishes, CompletionQueue()), (74, 96))

    def test_one_channel_takes_any_number(self):
        queue = CompletionQueue()
        for _ in range(123):
            queue.push(2, 64)
        self.assertEqual((queue.levels(), queue.pages()), ([0, 0, 123, 0], 123))


class RegisterTest(unittest.TestCase):
    def test_map(self):
        model = UrmModel()
        registers = model.registers
        self.assertEqual(registers.read(REG_ID, model), (0x55524D01, RESP_OKAY))
        self.assertEqual(registers.write(REG_MAX_FRAME, 5000, 0xF, model), RESP_OKAY)
        self.assertEqual(registers.read(REG_MAX_FRAME, model)[0], 4096)
        registers.write(REG_MAX_FRAME, 64, 0xF, model)
        registers.write(REG_MAX_FRAME, 0x555, 0x1, model)
        self.assertEqual(registers.read(REG_MAX_FRAME, model)[0], 0x055)
        registers.write(REG_WRR_WEIGHT, 0x00AA0000, 0x4, model)
        self.assertEqual(registers.read(REG_WRR_WEIGHT, model)[0], 0x01AA0101)
        self.assertEqual(registers.write(REG_ID, 0, 0xF, model), RESP_OKAY)
        self.assertEqual(registers.read(REG_ID, model)[0], 0x55524D01)
        self.assertEqual(registers.read(0x10C, model)[1], RESP_SLVERR)
        self.assertEqual(registers.write(0x020, 1, 0xF, model), RESP_SLVERR)
        self.assertEqual(registers.read(REG_STATUS, model)[0], 0x37B)

    def test_counter_clear(self):
        model = ready_model()
        model.fragment(fragment(0, 5, 64, True))
        model.settle()
        registers = model.registers
        self.assertEqual(registers.read(REG_FRAMES, model)[0], 1)
        registers.write(REG_CONTROL, 1, 0x0, model)
        self.assertEqual(registers.read(REG_DROPS, model)[0], 1)
        registers.write(REG_CONTROL, 1, 0xF, model)
        for address in (REG_FRAMES, REG_DROPS, REG_AGED_DROPS):
            self.assertEqual(registers.read(address, model)[0], 0)


class ResetTest(unittest.TestCase):
    def test_each_reset_alone(self):
        model = ready_model()
        model.registers.write(REG_MAX_FRAME, 3000, 0xF, model)
        model.fragment(fragment(0, 5, 64, True))
        model.settle()
        model.cfg_reset()
        self.assertEqual(model.registers.read(REG_MAX_FRAME, model)[0], 2000)
        self.assertEqual((model.frames[0], model.drops[0]), (1, 1))
        model.core_reset()
        self.assertEqual((model.frames[0], model.drops[0]), (0, 0))
        self.assertEqual(model.fragment(fragment(0, 5, 64, True)), "stale drop")
        self.assertEqual(model.contexts[5].state, IDLE)
        self.assertEqual(model.context(6).state, STALE)

    def test_writes_across_resets(self):
        model = ready_model()
        registers = model.registers
        model.fragment(fragment(0, 5, 64, True))
        model.settle()
        registers.write(REG_WRR_WEIGHT, 0x02030405, 0xF, model)
        registers.write(REG_CONTROL, 1, 0x1, model)
        model.cfg_reset()
        self.assertEqual((model.frames[0], model.bytes[0], model.drops[0]), (0, 0, 0))
        self.assertEqual(registers.read(REG_WRR_WEIGHT, model)[0], 0x01010101)
        registers.write(REG_MAX_FRAME, 1800, 0xF, model)
        model.core_reset()
        registers.write(REG_WRR_WEIGHT, 0x04030201, 0xF, model)
        registers.write(REG_CONTROL, 1, 0x1, model)
        self.assertEqual(registers.read(REG_MAX_FRAME, model)[0], 1800)
        self.assertEqual(registers.weights(), [1, 2, 3, 4])
        self.assertEqual(model.fragment(fragment(0, 5, 64, True)), "stale drop")
        self.assertEqual(model.drops[0], 1)


def four_context_frames(rounds):
    """Each channel sends a 5-word fragment of each of four contexts in turn,
    4 fragments to a frame; returns the frames in the round-robin's order."""
    lanes = LanePlacement()
    finished = []
    for round_index in range(rounds):
        for channel in range(4):
            for index in range(4):
                frame = lanes.fragment(channel, 8 * channel + index, 5, round_index % 4 == 3)
                if frame is not None:
                    finished.append((round_index // 4, index, channel, frame))
    return [frame for _, _, _, frame in sorted(finished, key=lambda entry: entry[:3])]


class LaneTest(unittest.TestCase):
    def test_whole_frames_go_round_the_lanes(self):
        lanes = LanePlacement()
        frames = [lanes.fragment(0, 5, 17, True) for _ in range(16)]
        self.assertEqual(busiest_lane(frames[0]), 5)
        # 17 words take 5 beats each, and a read-ahead of 6 loses no cycle
        self.assertLessEqual(reader_cycles(frames, 6), 16 * 5 + 1)

    def test_four_contexts_crowd_one_lane(self):
        frames = four_context_frames(4)
        self.assertEqual(len(frames), 16)
        for frame in frames:
            self.assertEqual(len(frame), 20)
            self.assertEqual(busiest_lane(frame), 8)
        # The first four frames are crowded in one lane and the next four in another.
        self.assertEqual(max(range(4), key=frames[0].count), max(range(4), key=frames[3].count))
        self.assertNotEqual(max(range(4), key=frames[3].count), max(range(4), key=frames[4].count))

    def test_read_ahead_against_the_arrival_time(self):
        # 16 frames of 80 bytes arrive in 1,280 ns at 8,000 Mb/s, 99.5 cycles
        frames = four_context_frames(4)
        self.assertGreater(reader_cycles(frames, 6), 99.5)
        self.assertLessEqual(reader_cycles(frames, 24), 99.5)

    def test_read_ahead_must_hold_a_beat(self):
        lanes = LanePlacement()
        frame = lanes.fragment(0, 5, 5, False)
        frame = lanes.fragment(0, 6, 7, True)
        frame = lanes.fragment(0, 5, 5, True)
        with self.assertRaises(ValueError):
            reader_cycles([frame], 1)


def slots_a_cycle(sizes, repeats=40):
    """Write slots a cycle that four channels in step need at 8 Gb/s."""
    words = [(size + 3) // 4 for size in sizes] * repeats
    bytes_a_cycle = 8000e6 * 12.86e-9 / 8
    return 4 * len(write_slots(words)) / (4 * sum(sizes) * repeats / bytes_a_cycle)


class WritePortTest(unittest.TestCase):
    """Slots of fragments that each start a page, as the specification's
    table of the write port load counts them."""

    def test_a_whole_65_byte_frame_cannot_carry(self):
        # word 16 opens the frame's second page, so its end slot holds it alone
        self.assertEqual(write_slots([17] * 3), [4, 4, 4, 4, 1] * 3)
        self.assertAlmostEqual(slots_a_cycle([65]), 0.989, places=3)

    def test_in_step_20_byte_fragments_fill_every_slot(self):
        self.assertEqual(write_slots([5] * 16), [4] * 20)
        self.assertAlmostEqual(slots_a_cycle([20]), 0.804, places=3)

    def test_fragment_patterns_of_the_workload(self):
        self.assertAlmostEqual(slots_a_cycle([20, 20, 25]), 0.841, places=3)
        self.assertAlmostEqual(slots_a_cycle([16]), 0.804, places=3)
        self.assertAlmostEqual(slots_a_cycle([16, 16, 16, 17]), 0.841, places=3)

    def test_short_fragments_never_share_a_slot_end(self):
        # a fragment that starts in a slot cannot carry, and one end per slot
        self.assertEqual(write_slots([2, 3, 4, 2]), [2, 3, 4, 2])
        self.assertEqual(write_slots([5, 2, 5]), [4, 2, 4, 2])

    def test_a_full_last_page_costs_nothing(self):
        # 20 words: the slot that opens the second page holds its four words
        self.assertEqual(write_slots([20, 5]), [4, 4, 4, 4, 4, 4, 1])


class CaseFilesTest(unittest.TestCase):
    """The committed case files must be what make_cases.py writes today."""

    def test_cases_are_current(self):
        directory = pathlib.Path(os.environ.get("URM_CASES", ROOT / "tests" / "cases"))
        for name, build in make_cases.CASES.items():
            case = build(1)
            case.barrier()
            stimulus = [f"{value:032x}" for value in case.script] + [f"{make_cases.record(0):032x}"]
            expected = [f"{value:032x}" for value in case.expected()] + [f"{make_cases.record(0):032x}"]
            for suffix, lines in (("stimulus", stimulus), ("expected", expected)):
                path = directory / f"{name}_{suffix}.hex"
                text = path.read_text().split("\n")
                self.assertEqual(text[0], make_cases.HEADER, path)
                self.assertEqual([line for line in text[1:] if line], lines, f"{path} differs from the model")


if __name__ == "__main__":
    unittest.main()
