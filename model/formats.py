# Words, packets and reports

from dataclasses import dataclass, replace

TYPE_NOP = 0
TYPE_USER = 1
TYPE_FINGER = 2
TYPE_QUERY = 3
TYPE_STATUS = 4
TYPE_INTERVAL = 5

ERR_TYPE = 1
ERR_USER = 2
ERR_SHORT = 3
ERR_LONG = 4
ERR_FIELD = 5
ERR_LATE = 6


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


@dataclass(frozen=True)
class FingerContext:
    delay: int = 0
    antenna: int = 0
    est_i: int = 0
    est_q: int = 0
    acc: int = 0
    slot_format: int = 0
    valid: int = 0

    def word(self):
        return (self.delay
                | self.antenna << 11
                | unsigned(self.est_i, 8) << 12
                | unsigned(self.est_q, 8) << 20
                | unsigned(self.acc, 16) << 28
                | self.slot_format << 44
                | self.valid << 47)

    def setup_word(self):
        return (self.delay
                | self.antenna << 11
                | unsigned(self.est_i, 8) << 12
                | unsigned(self.est_q, 8) << 20
                | self.slot_format << 28
                | self.valid << 31)

    @staticmethod
    def from_setup(word):
        return FingerContext(
            delay=field(word, 0, 11),
            antenna=field(word, 11, 1),
            est_i=signed(field(word, 12, 8), 8),
            est_q=signed(field(word, 20, 8), 8),
            acc=0,
            slot_format=field(word, 28, 3),
            valid=field(word, 31, 1),
        )

    def with_update(self, **changes):
        return replace(self, **changes)


@dataclass(frozen=True)
class UserContext:
    x: int = 0
    y: int = 0
    block_index: int = 0
    node_set: int = 0
    valid: int = 0

    def word(self):
        return (self.x
                | self.y << 25
                | self.block_index << 50
                | self.node_set << 58
                | self.valid << 62)

    @staticmethod
    def from_word(word):
        return UserContext(
            x=field(word, 0, 25),
            y=field(word, 25, 25),
            block_index=field(word, 50, 8),
            node_set=field(word, 58, 4),
            valid=field(word, 62, 1),
        )


def header(kind, user=0, finger=0, block=0, low=0):
    return (kind << 60) | (user << 52) | (finger << 49) | (block << 41) | low


def parse_header(word):
    return field(word, 60, 4), field(word, 52, 8), field(word, 49, 3), field(word, 41, 8)


def finger_report(user, finger, block, context_word):
    first = (1 << 28) | (user << 20) | (finger << 17) | (block << 9)
    return [first, context_word & 0xFFFFFFFF, context_word >> 32]


def error_report(reason, kind, user, block):
    return [(2 << 28) | (reason << 24) | (kind << 20) | (user << 12) | (block << 4)]


def status_report(dropped, refused, overruns, late):
    return [(3 << 28) | dropped, (refused << 16) | (overruns << 8) | late]


def interval_report(dropped, refused, overruns, late):
    return [(5 << 28) | dropped, (refused << 16) | (overruns << 8) | late]


def sample_reset_report():
    return [4 << 28]


def symbol_header(user, block_index, cell_block, node_set, count, drop_flag, drop_count):
    return ((user << 56) | (block_index << 48) | (cell_block << 40) | (node_set << 36)
            | (count << 28) | (drop_flag << 27) | drop_count)


def entry_word(value_i, value_q):
    return (unsigned(value_q, 16) << 16) | unsigned(value_i, 16)


def symmetric(values):
    """Soft symbols as they leave from release 1.5 on: -32,768 becomes -32,767."""
    return [max(int(value), -32767) for value in values]


def symbol_packet(head, entries_i, entries_q, symmetric_symbols=False):
    if symmetric_symbols:
        entries_i, entries_q = symmetric(entries_i), symmetric(entries_q)
    words = [entry_word(int(i), int(q)) for i, q in zip(entries_i, entries_q)]
    if len(words) % 2:
        words.append(0)
    beats = [head]
    for k in range(0, len(words), 2):
        beats.append(words[k] | (words[k + 1] << 32))
    return beats
