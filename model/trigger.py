from dataclasses import dataclass, field

BLOCK_MASK = (1 << 66) - 1
COUNT_MAXIMUM = 31


@dataclass
class Comparator:
    pattern: int = 0
    mask: int = 0

    def matches(self, block):
        return ((block ^ self.pattern) & self.mask & BLOCK_MASK) == 0


@dataclass
class TriggerConfig:
    comparators: list = field(default_factory=list)
    compare_enable: int = 0
    sequence_length: int = 1
    sequence_steps: tuple = (0, 0, 0, 0)
    arm: bool = True
    count_enable: bool = False
    uncorrectable_enable: bool = False
    count_threshold: int = 8

    @classmethod
    def from_registers(cls, comparators, compare_enable, sequence, event_control, control):
        """Configuration from the register values of SEQUENCE, EVENT_CONTROL and CONTROL."""
        return cls(
            comparators=list(comparators),
            compare_enable=compare_enable,
            sequence_length=(sequence & 0x3) + 1,
            sequence_steps=tuple((sequence >> (4 + 4 * step)) & 0xF for step in range(4)),
            arm=bool(control & 1),
            count_enable=bool(event_control & 1),
            uncorrectable_enable=bool((event_control >> 1) & 1),
            count_threshold=(event_control >> 8) & 0x1F,
        )


def comparator_match(config, number, block):
    """A step naming a comparator that does not exist never matches."""
    if number >= len(config.comparators):
        return False
    if not (config.compare_enable >> number) & 1:
        return False
    return config.comparators[number].matches(block)


@dataclass
class BlockHit:
    codeword: int
    index: int
    beat: int
    position: int


class Sequencer:
    def __init__(self, config):
        self.config = config
        self.step = 0

    def configure(self, config):
        """New register values between block beats. A changed SEQUENCE starts again at step 0."""
        changed = (config.sequence_length, config.sequence_steps) != (
            self.config.sequence_length, self.config.sequence_steps)
        self.config = config
        if changed:
            self.step = 0

    def block(self, block):
        """One block in order; True when it completes the sequence."""
        if not self.config.arm:
            self.step = 0
            return False
        if not comparator_match(self.config, self.config.sequence_steps[self.step], block):
            return False
        self.step += 1
        if self.step == self.config.sequence_length:
            self.step = 0
            return True
        return False


def block_hits(config, block_beats):
    """Sequencer over block beats, position 0 then position 1 of each beat.

    block_beats holds (codeword, index of position 0, block 0, block 1) tuples.
    """
    sequencer = Sequencer(config)
    hits = []
    for beat, (codeword, index, block_0, block_1) in enumerate(block_beats):
        for position, block in enumerate((block_0, block_1)):
            if sequencer.block(block):
                hits.append(BlockHit(codeword, index + position, beat, position))
    return hits


@dataclass
class FecEvent:
    codeword: int
    count: int
    uncorrectable: bool
    cause: int


def fec_event(config, codeword, root_count, uncorrectable):
    """The FEC strobe for one decoded codeword, or None.

    The cause bits give both conditions as they hold, whichever of them is enabled.
    """
    count = min(root_count, COUNT_MAXIMUM)
    at_threshold = count >= config.count_threshold
    raised = config.arm and ((config.count_enable and at_threshold) or (config.uncorrectable_enable and uncorrectable))
    if not raised:
        return None
    cause = int(at_threshold) | (int(uncorrectable) << 1)
    return FecEvent(codeword, count, uncorrectable, cause)
