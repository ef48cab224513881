# Uplink air signal

from dataclasses import dataclass

import numpy as np

import lane
import longcode
import update

BLOCK_SAMPLES = 1024
CHIPS = 256

# DPDCH codes and branches of each node set (I = 0, Q = 1)
DPDCH_LAYOUT = {
    0: (),
    8: ((4, 1, 0), (4, 1, 1)),
    9: ((4, 1, 0), (4, 1, 1), (4, 3, 0), (4, 3, 1), (4, 2, 0), (4, 2, 1)),
}
for _set in range(1, 8):
    _sf = 1 << (_set + 1)
    DPDCH_LAYOUT[_set] = ((_sf, _sf // 4, 0),)


@dataclass
class Path:
    antenna: int
    delay: int
    gain: complex


@dataclass
class AirUser:
    user: int
    code_number: int
    frame_offset: int
    node_set: int
    slot_format: int
    beta_c: float
    beta_d: float
    paths: list

    def block_index(self, air_block):
        return (air_block + self.frame_offset) % longcode.FRAME_BLOCKS

    def state(self, air_block):
        return longcode.state_at_block(self.code_number, self.block_index(air_block))

    def estimate(self, path):
        """Channel estimate that the searcher would send for a path."""
        value = 2 * self.beta_c * path.gain
        return (int(np.clip(round(value.real), -127, 127)), int(np.clip(round(value.imag), -127, 127)))


def transmitted_chips(user, air_block, rng):
    """Complex chips of one block after scrambling."""
    block_index = user.block_index(air_block)
    pilot = update.is_pilot(block_index, user.slot_format)
    dpcch = 1.0 if pilot else float(rng.choice((-1.0, 1.0)))
    branch = [np.zeros(CHIPS), np.full(CHIPS, user.beta_c * dpcch)]
    for sf, code, side in DPDCH_LAYOUT[user.node_set]:
        symbols = rng.choice((-1.0, 1.0), CHIPS // sf)
        spread = np.repeat(symbols, sf) * np.tile(lane.ovsf_code(sf, code), CHIPS // sf)
        branch[side] = branch[side] + user.beta_d * spread

    x, y = user.state(air_block)
    c1_neg, s_neg, _, _ = longcode.block_code(x, y)
    c1 = 1 - 2 * np.array(c1_neg)
    s = 1 - 2 * np.array(s_neg)
    return (branch[0] + 1j * branch[1]) * c1 * (1 + 1j * s)


def received(users, blocks, noise, rng, scale=1.0):
    """Quantised samples of both antennas for air blocks 0..blocks-1, shape (blocks * 1024, 2)."""
    total = blocks * BLOCK_SAMPLES
    signal = np.zeros((total, 2), dtype=np.complex128)
    for user in users:
        chips = np.concatenate([transmitted_chips(user, block, rng) for block in range(blocks)])
        samples = np.repeat(chips, 4)
        for path in user.paths:
            shifted = np.zeros(total, dtype=np.complex128)
            shifted[path.delay:] = samples[:total - path.delay]
            signal[:, path.antenna] += path.gain * shifted
    signal *= scale
    signal += noise * (rng.standard_normal((total, 2)) + 1j * rng.standard_normal((total, 2)))
    quant_i = np.clip(np.round(signal.real), -128, 127).astype(np.int64)
    quant_q = np.clip(np.round(signal.imag), -128, 127).astype(np.int64)
    return quant_i, quant_q


def pack_beats(quant_i, quant_q):
    """32-bit beat data {ant1 Q, ant1 I, ant0 Q, ant0 I}."""
    data = ((quant_i[:, 0] & 0xFF)
            | (quant_q[:, 0] & 0xFF) << 8
            | (quant_i[:, 1] & 0xFF) << 16
            | (quant_q[:, 1] & 0xFF) << 24)
    return [int(v) for v in data]


def random_user(user, rng, node_set=None, delay_range=(0, 1800), strength=1.0):
    paths = []
    for antenna in (0, 1):
        base = int(rng.integers(*delay_range))
        for index in range(4):
            delay = base + int(rng.integers(0, 40)) + 8 * index
            magnitude = strength * float(rng.uniform(2.5, 6.0)) / (1 + index)
            phase = float(rng.uniform(0, 2 * np.pi))
            paths.append(Path(antenna, delay, magnitude * np.exp(1j * phase)))
    return AirUser(
        user=user,
        code_number=int(rng.integers(0, 1 << 24)),
        frame_offset=int(rng.integers(0, longcode.FRAME_BLOCKS)),
        node_set=int(rng.integers(0, 10)) if node_set is None else node_set,
        slot_format=int(rng.integers(0, 8)),
        beta_c=float(rng.uniform(1.5, 3.0)),
        beta_d=float(rng.uniform(1.0, 3.0)),
        paths=paths,
    )
