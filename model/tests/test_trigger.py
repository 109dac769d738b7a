import unittest

from model.trigger import Comparator, Sequencer, TriggerConfig, block_hits, comparator_match, fec_event

TYPE_MASK = 0xFF << 2 | 0b11


def control(type_value):
    return (type_value << 2) | 0b01


def config_for(steps, comparators, enable=None, **settings):
    return TriggerConfig(
        comparators=comparators,
        compare_enable=(1 << len(comparators)) - 1 if enable is None else enable,
        sequence_length=len(steps),
        sequence_steps=tuple(steps) + (0,) * (4 - len(steps)),
        **settings,
    )


def beats_of(blocks):
    return [(0, 2 * i, blocks[2 * i], blocks[2 * i + 1]) for i in range(len(blocks) // 2)]


class ComparatorTest(unittest.TestCase):
    def test_mask_and_pattern(self):
        comparator = Comparator(pattern=control(0x1E), mask=TYPE_MASK)
        self.assertTrue(comparator.matches(control(0x1E) | (0x1234 << 20)))
        self.assertFalse(comparator.matches(control(0x78)))
        self.assertFalse(comparator.matches((0x1E << 2) | 0b10))
        self.assertTrue(Comparator(pattern=0, mask=0).matches(0x3FFFFFFFFFFFFFFFF))
        self.assertTrue(Comparator(pattern=1 << 65, mask=1 << 65).matches(1 << 65))

    def test_enable_and_missing_comparator(self):
        config = config_for([0], [Comparator(), Comparator()], enable=0b10)
        self.assertFalse(comparator_match(config, 0, 5))
        self.assertTrue(comparator_match(config, 1, 5))
        self.assertFalse(comparator_match(config, 7, 5))


class SequencerTest(unittest.TestCase):
    def setUp(self):
        self.comparators = [Comparator(control(t), TYPE_MASK) for t in (0x78, 0x87, 0x4B, 0x1E)]
        self.idle = control(0x1E)
        self.start = control(0x78)
        self.terminate = control(0x87)
        self.ordered_set = control(0x4B)

    def test_single_comparator(self):
        config = config_for([1], self.comparators)
        blocks = [self.idle, self.terminate, self.terminate, self.idle]
        hits = block_hits(config, beats_of(blocks))
        self.assertEqual([(hit.index, hit.beat, hit.position) for hit in hits], [(1, 0, 1), (2, 1, 0)])

    def test_two_steps_in_one_beat(self):
        config = config_for([0, 1], self.comparators)
        hits = block_hits(config, beats_of([self.start, self.terminate]))
        self.assertEqual([(hit.index, hit.position) for hit in hits], [(1, 1)])

    def test_one_step_per_block(self):
        both = Comparator(0, 0)
        config = config_for([0, 1], [both, both])
        hits = block_hits(config, beats_of([self.idle, self.idle, self.idle, self.idle]))
        self.assertEqual([hit.index for hit in hits], [1, 3])

    def test_non_matching_blocks_keep_the_step(self):
        config = config_for([0, 2, 1], self.comparators)
        blocks = [self.start, self.idle, self.idle, self.terminate, self.ordered_set, self.idle,
                  self.start, self.terminate]
        hits = block_hits(config, beats_of(blocks))
        self.assertEqual([hit.index for hit in hits], [7])

    def test_restart_after_completion(self):
        config = config_for([0, 1], self.comparators)
        blocks = [self.start, self.terminate, self.terminate, self.idle, self.start, self.terminate]
        hits = block_hits(config, beats_of(blocks))
        self.assertEqual([hit.index for hit in hits], [1, 5])

    def test_sequence_change_starts_again(self):
        every = Comparator(0, 0)
        none = Comparator(3, 3)
        for old_steps, new_steps in (([0, 0, 1], [1]), ([0, 1], [1, 0])):
            sequencer = Sequencer(config_for(old_steps, [every, none]))
            for block in (self.idle, self.idle, self.idle):
                self.assertFalse(sequencer.block(block))
            sequencer.configure(config_for(new_steps, [every, none]))
            self.assertEqual(sequencer.step, 0)
            self.assertFalse(any(sequencer.block(self.idle) for _ in range(8)))

    def test_same_sequence_keeps_the_step(self):
        sequencer = Sequencer(config_for([0, 1], self.comparators))
        sequencer.block(self.start)
        sequencer.configure(config_for([0, 1], self.comparators))
        self.assertTrue(sequencer.block(self.terminate))

    def test_disarmed(self):
        config = config_for([3], self.comparators, arm=False)
        self.assertEqual(block_hits(config, beats_of([self.idle] * 4)), [])

    def test_from_registers(self):
        config = TriggerConfig.from_registers(self.comparators, 0xF, 0x2312_2, 0x0A03, 1)
        self.assertEqual(config.sequence_length, 3)
        self.assertEqual(config.sequence_steps, (2, 1, 3, 2))
        self.assertTrue(config.arm)
        self.assertTrue(config.count_enable)
        self.assertTrue(config.uncorrectable_enable)
        self.assertEqual(config.count_threshold, 10)


class FecEventTest(unittest.TestCase):
    def test_threshold(self):
        config = TriggerConfig(count_enable=True, count_threshold=3)
        self.assertIsNone(fec_event(config, 5, 2, False))
        event = fec_event(config, 5, 3, False)
        self.assertEqual((event.codeword, event.count, event.cause), (5, 3, 0b01))

    def test_uncorrectable(self):
        config = TriggerConfig(uncorrectable_enable=True, count_threshold=8)
        self.assertIsNone(fec_event(config, 1, 15, False))
        event = fec_event(config, 1, 40, True)
        self.assertEqual((event.count, event.cause), (31, 0b11))
        self.assertEqual(fec_event(config, 1, 3, True).cause, 0b10)

    def test_disarmed_and_disabled(self):
        self.assertIsNone(fec_event(TriggerConfig(arm=False, count_enable=True, count_threshold=0), 0, 4, True))
        self.assertIsNone(fec_event(TriggerConfig(count_threshold=0), 0, 4, True))
        self.assertIsNotNone(fec_event(TriggerConfig(count_enable=True, count_threshold=0), 0, 0, False))


if __name__ == "__main__":
    unittest.main()
