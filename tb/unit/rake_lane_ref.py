#!/usr/bin/env python3
"""Write stimulus and expected values for the lane unit testbench.

The expected values come straight from the slice specification: sample
positions, descrambling, weighting, direct OVSF correlation over the code
chips of TS 25.213, node sets and entry numbering, and the correlator sums.
"""

import random
import sys
from pathlib import Path

CHIPS = 256
LANES_UNDER_TEST = 2


def ovsf(spreading, code):
    """Chips of C(spreading, code) in the tree ordering of TS 25.213."""
    if spreading == 1:
        return [1]
    parent = ovsf(spreading // 2, code // 2)
    if code % 2 == 0:
        return parent + parent
    return parent + [-value for value in parent]


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def sat8(value):
    return max(-128, min(127, value))


def node_list(nodeset):
    """DPDCH codes of a node set as (spreading factor, code) in entry order."""
    if 1 <= nodeset <= 7:
        spreading = 2 ** (nodeset + 1)
        return [(spreading, spreading // 4)]
    if nodeset == 8:
        return [(4, 1)]
    if nodeset == 9:
        return [(4, 1), (4, 3), (4, 2)]
    return []


def despread(weighted, spreading, code, group):
    chips = ovsf(spreading, code)
    start = group * spreading
    total_i = sum(weighted[start + k][0] * chips[k] for k in range(spreading))
    total_q = sum(weighted[start + k][1] * chips[k] for k in range(spreading))
    return total_i, total_q


def make_buffer(rng):
    return [[[(rng.randrange(256), rng.randrange(256)) for _ in range(16)] for _ in range(256)]
            for _ in range(2)]


def sample(buffer, antenna, index):
    word, position = divmod(index % 4096, 16)
    i_byte, q_byte = buffer[antenna][word][position]
    return signed8(i_byte), signed8(q_byte)


def descramble(value, c1_neg, s_neg):
    x_i, x_q = value
    c1 = 1 - 2 * c1_neg
    s = 1 - 2 * s_neg
    return c1 * (x_i + s * x_q), c1 * (x_q - s * x_i)


def run_pass(buffer, finger, code_bits):
    early, prompt, late = [], [], []
    for chip in range(CHIPS):
        prompt_index = 1024 * finger["block_sel"] + 4 * chip + finger["delay"]
        c1_neg, s_neg = code_bits[chip]
        early.append(descramble(sample(buffer, finger["antenna"], prompt_index - 2), c1_neg, s_neg))
        prompt.append(descramble(sample(buffer, finger["antenna"], prompt_index), c1_neg, s_neg))
        late.append(descramble(sample(buffer, finger["antenna"], prompt_index + 2), c1_neg, s_neg))

    if finger["finger_valid"]:
        h_i, h_q = finger["est_i"], finger["est_q"]
    else:
        h_i, h_q = 0, 0
    weighted = []
    for y_i, y_q in prompt:
        z_i = y_i * h_i + y_q * h_q
        z_q = y_q * h_i - y_i * h_q
        weighted.append((sat8((z_i + 128) >> 8), sat8((z_q + 128) >> 8)))

    outputs = []
    if finger["user_valid"]:
        outputs.append((0,) + despread(weighted, 256, 0, 0))
        for rank, (spreading, code) in enumerate(node_list(finger["nodeset"])):
            for group in range(CHIPS // spreading):
                entry = 1 + rank * (CHIPS // spreading) + group
                outputs.append((entry,) + despread(weighted, spreading, code, group))

    sums = []
    for series in (early, prompt, late):
        sums.append(sum(value[0] for value in series))
        sums.append(sum(value[1] for value in series))
    return outputs, sums


def main():
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(seed)
    print(f"lane reference: seed {seed}, writing {folder}")

    # Cover every node set and the delay window edges, with a few invalid
    # fingers and users, and gaps that move the pass start against the slots.
    # Delay 17 puts chip 0 in the last chip of its word, so the first read is
    # due soonest; passes 4 and 7 steal the even lane's first slot with it.
    delays = [[0, 1, 2, 3, 17, 2046, 2045, 17, 4, 5, 1023, 1024, 14, 2047],
              [2047, 2044, 5, 4, 16, 17, 2047, 2046, 0, 1, 3, 2, 15, 1024]]
    passes = []
    count = 14
    for index in range(count):
        gap = 260
        if index == 5:
            gap = 261
        elif index == 9:
            gap = 611
        lanes = []
        for lane in range(LANES_UNDER_TEST):
            if seed == 1:
                delay = delays[lane][index]
            else:
                delay = rng.randrange(2048)
            lanes.append({
                "delay": delay,
                "antenna": rng.randrange(2),
                "est_i": rng.choice([-128, 127, rng.randrange(-128, 128)]),
                "est_q": rng.choice([-128, 127, rng.randrange(-128, 128)]),
                "finger_valid": 0 if (index, lane) == (3, 1) else 1,
            })
        common = {
            "block_sel": rng.randrange(4),
            "nodeset": index % 10 if index < 10 else rng.choice([7, 9, 1]),
            "user_valid": 0 if index == 11 else 1,
            "user": rng.randrange(128),
            "user_block": rng.randrange(150),
            "cell_block": rng.randrange(150),
            "first": index % 2 == 0,
            "last": index % 2 == 1,
        }
        for finger in lanes:
            finger.update(common)
        code_bits = [(rng.randrange(2), rng.randrange(2)) for _ in range(CHIPS)]
        steal = index % 3 == 1
        passes.append({"gap": gap, "lanes": lanes, "code": code_bits, "steal": steal})

    buffer = make_buffer(rng)
    with open(folder / "buffer.hex", "w") as out:
        for antenna in range(2):
            for word in buffer[antenna]:
                value = 0
                for position, (i_byte, q_byte) in enumerate(word):
                    value |= (q_byte << 8 | i_byte) << (16 * position)
                out.write(f"{value:064x}\n")

    fields = ["delay", "antenna", "est_i", "est_q", "finger_valid", "block_sel", "nodeset",
              "user_valid", "user", "user_block", "cell_block", "first", "last"]
    with open(folder / "passes.txt", "w") as out:
        out.write(f"{len(passes)}\n")
        for entry in passes:
            out.write(f"{entry['gap']} {int(entry['steal'])}\n")
            for finger in entry["lanes"]:
                out.write(" ".join(str(int(finger[name])) for name in fields) + "\n")
            out.write(" ".join(f"{c1}{s}" for c1, s in entry["code"]) + "\n")

    with open(folder / "expected.txt", "w") as out:
        total = 0
        for entry in passes:
            for finger in entry["lanes"]:
                outputs, sums = run_pass(buffer, finger, entry["code"])
                out.write(f"{len(outputs)}\n")
                for value in outputs:
                    out.write(" ".join(str(number) for number in value) + "\n")
                out.write(" ".join(str(number) for number in sums) + "\n")
                total += len(outputs)
    print(f"lane reference: {len(passes)} passes, {total} expected outputs")


if __name__ == "__main__":
    main()
