# Lane datapath

import numpy as np

CHIPS = 256
LEVELS = 8
PASS_CYCLES = 260
SAMPLES_PER_CHIP = 4
BLOCK_SAMPLES = 1024

# Node sets: (spreading factor, code) of each DPDCH in entry order
NODE_SETS = {
    0: (),
    1: ((4, 1),),
    2: ((8, 2),),
    3: ((16, 4),),
    4: ((32, 8),),
    5: ((64, 16),),
    6: ((128, 32),),
    7: ((256, 64),),
    8: ((4, 1),),
    9: ((4, 1), (4, 3), (4, 2)),
}


def symbol_count(node_set):
    return 1 + sum(CHIPS // sf for sf, _ in NODE_SETS[node_set])


def entry_nodes(node_set):
    """List (level, code, symbol) for every entry of a user-block; entry 0 is DPCCH."""
    entries = [(LEVELS, 0, 0)]
    for sf, code in NODE_SETS[node_set]:
        level = sf.bit_length() - 1
        for symbol in range(CHIPS // sf):
            entries.append((level, code, symbol))
    return entries


def saturate(values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(values, low, high)


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


# Fetch and sample select

def sample_offsets(delay):
    """Prompt, early and late sample offsets of chips 0..255 from the block's first sample."""
    chips = np.arange(CHIPS)
    prompt = SAMPLES_PER_CHIP * chips[None, :] + np.asarray(delay)[:, None]
    return prompt - 2, prompt, prompt + 2


# Descramble and weight

def descramble(x_i, x_q, c1_neg, s_neg):
    c1 = 1 - 2 * np.asarray(c1_neg, dtype=np.int64)
    s = 1 - 2 * np.asarray(s_neg, dtype=np.int64)
    y_i = c1 * (x_i + s * x_q)
    y_q = c1 * (x_q - s * x_i)
    return y_i, y_q


def weight(y_i, y_q, h_i, h_q, valid):
    h_i = np.asarray(h_i, dtype=np.int64)[:, None]
    h_q = np.asarray(h_q, dtype=np.int64)[:, None]
    z_i = y_i * h_i + y_q * h_q
    z_q = y_q * h_i - y_i * h_q
    w_i = saturate((z_i + 128) >> 8, 8)
    w_q = saturate((z_q + 128) >> 8, 8)
    keep = np.asarray(valid, dtype=bool)[:, None]
    return np.where(keep, w_i, 0), np.where(keep, w_q, 0)


def correlate(y_i, y_q):
    return y_i.sum(axis=1), y_q.sum(axis=1)


# Code tree, direct form

def tree_direct(w):
    """Node values per level: levels[L][batch, code, symbol], complex int64."""
    levels = [w[:, None, :]]
    for level in range(1, LEVELS + 1):
        prev = levels[-1]
        codes = prev.shape[1]
        pairs = prev.reshape(prev.shape[0], codes, -1, 2)
        even = pairs[..., 0]
        odd = pairs[..., 1]
        node = np.empty((prev.shape[0], 2 * codes, pairs.shape[2]), dtype=prev.dtype)
        node[:, 0::2, :] = even + odd
        node[:, 1::2, :] = even - odd
        levels.append(node)
    return levels


def ovsf_code(sf, code):
    """Channelisation code C(sf, code) in tree order, as +1/-1."""
    chips = np.ones(1, dtype=np.int64)
    level = sf.bit_length() - 1
    for bit in range(level - 1, -1, -1):
        sign = -1 if (code >> bit) & 1 else 1
        chips = np.concatenate([chips, sign * chips])
    return chips


def ovsf_correlate(w, sf, code):
    chips = ovsf_code(sf, code)
    groups = w.reshape(w.shape[0], -1, sf)
    return (groups * chips[None, None, :]).sum(axis=2)


# Code tree, cycle by cycle

class TreeLevel:
    """One radix-2 delay-feedback level with one output register."""

    def __init__(self, level, batch, rng=None):
        self.level = level
        self.half = 1 << (level - 1)
        fill = np.zeros((batch, self.half), dtype=np.complex128)
        if rng is not None:
            fill = rng.integers(-99, 99, (batch, self.half)) + 1j * rng.integers(-99, 99, (batch, self.half))
        self.line = fill
        self.pointer = 0
        self.position = 1 << 20
        self.out_value = np.zeros(batch, dtype=np.complex128)
        self.out_first = False
        self.out_position = -1

    def clock(self, value, first):
        # restart the group count at the pass's chip 0
        if first:
            self.position = 0
        phase = self.position % (2 * self.half)
        stored = self.line[:, self.pointer].copy()

        # store in the first half, butterfly in the second
        if phase < self.half:
            out = stored
            self.line[:, self.pointer] = value
        else:
            out = stored + value
            self.line[:, self.pointer] = stored - value

        self.pointer = (self.pointer + 1) % self.half
        self.out_value = out
        self.out_first = self.position == self.half
        self.out_position = self.position
        self.position += 1


def tree_cycles(w, next_pass=None, idle=None, rng=None):
    """Run one pass through eight levels cycle by cycle.

    w is the batch of weighted chips (complex). The four idle cycles and the next pass's chips
    follow it, so every level restarts while the one after it still drains. Returns, per level,
    the output stream keyed by position from the level's chip 0, with the cycle (from T) at which
    each value leaves the level.
    """
    batch = w.shape[0]
    if idle is None:
        idle = np.zeros((batch, PASS_CYCLES - CHIPS), dtype=np.complex128)
    if next_pass is None:
        next_pass = np.zeros((batch, CHIPS), dtype=np.complex128)
    stream = np.concatenate([w, idle, next_pass], axis=1)
    firsts = np.zeros(stream.shape[1], dtype=bool)
    firsts[0] = True
    firsts[PASS_CYCLES] = True

    levels = [TreeLevel(level, batch, rng) for level in range(1, LEVELS + 1)]
    outputs = [dict() for _ in range(LEVELS + 1)]
    first_cycle = [None] * (LEVELS + 1)
    last_position = [CHIPS + (1 << max(level - 1, 0)) for level in range(LEVELS + 1)]
    total = entry_input_cycle(LEVELS) + last_position[LEVELS] + 2

    tail = np.zeros((batch, max(total - stream.shape[1], 0)), dtype=np.complex128)
    stream = np.concatenate([stream, tail], axis=1)
    firsts = np.concatenate([firsts, np.zeros(tail.shape[1], dtype=bool)])

    for cycle in range(total):
        # registered outputs feed the next level in the following cycle
        inputs = [(stream[:, cycle], firsts[cycle])]
        for level in levels[:-1]:
            inputs.append((level.out_value, level.out_first))

        for level, (value, first) in zip(levels, inputs):
            if first and first_cycle[level.level] is None:
                first_cycle[level.level] = cycle
            level.clock(value, first)

            # the output register is visible from the next cycle on
            if first_cycle[level.level] is not None:
                position = cycle - first_cycle[level.level]
                if position < last_position[level.level]:
                    outputs[level.level][position] = (level.out_value.copy(), cycle + 1)
    return outputs, first_cycle


def tree_nodes_from_cycles(outputs):
    """Map each level's output stream to node values and exit cycles by the bit-reversed order."""
    nodes = [None] * (LEVELS + 1)
    exits = [None] * (LEVELS + 1)
    for level in range(1, LEVELS + 1):
        size = 1 << level
        half = size >> 1
        groups = CHIPS // size
        batch = next(iter(outputs[level].values()))[0].shape[0]
        values = np.zeros((batch, size, groups), dtype=np.complex128)
        cycles = np.zeros((size, groups), dtype=np.int64)
        for code in range(size):
            q = bitrev(code, level)
            for group in range(groups):
                if q < half:
                    position = group * size + half + q
                else:
                    position = (group + 1) * size + q - half
                value, cycle = outputs[level][position]
                values[:, code, group] = value
                cycles[code, group] = cycle
        nodes[level] = values
        exits[level] = cycles
    return nodes, exits


def entry_input_cycle(level):
    """Cycle, counted from T, in which chip 0 reaches a level's input."""
    return (1 << (level - 1)) - 1 + (level - 1)


def node_exit_cycle(level, code, symbol):
    """Cycle, counted from T, in which a node leaves its level's output register."""
    size = 1 << level
    half = size >> 1
    q = bitrev(code, level)
    position = symbol * size + half + q if q < half else (symbol + 1) * size + q - half
    return entry_input_cycle(level) + position + 1


def select_entries(levels, node_set):
    """Gather the entries of a user-block from node values (direct or cycle form)."""
    entries = entry_nodes(node_set)
    batch = levels[LEVELS].shape[0]
    out = np.zeros((batch, len(entries)), dtype=levels[LEVELS].dtype)
    for index, (level, code, symbol) in enumerate(entries):
        out[:, index] = levels[level][:, code, symbol]
    return out
