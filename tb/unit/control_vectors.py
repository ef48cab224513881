#!/usr/bin/env python3
"""Expected values for the CONTROL unit testbenches."""
import random
import sys
from pathlib import Path

FRAME_CHIPS = 150 * 256
MASK25 = (1 << 25) - 1


# long code
def step_x(x):
    return (((x >> 3) ^ x) & 1) << 24 | (x >> 1)


def step_y(y):
    return (((y >> 3) ^ (y >> 2) ^ (y >> 1) ^ y) & 1) << 24 | (y >> 1)


def bit(value, index):
    return (value >> index) & 1


def code_bits(x, y):
    """Return (c1_neg, s_neg) for chips 0..255 and the state 256 steps on."""
    bits = []
    z2_even = 0
    for chip in range(256):
        z1 = bit(x, 0) ^ bit(y, 0)
        z2 = bit(x, 4) ^ bit(x, 7) ^ bit(x, 18) ^ bit(y, 4) ^ bit(y, 6) ^ bit(y, 17)
        if chip % 2 == 0:
            s_neg = z2
            z2_even = z2
        else:
            s_neg = 1 - z2_even
        bits.append((z1, s_neg))
        x = step_x(x)
        y = step_y(y)
    return bits, x, y


def apply_matrix(rows, x):
    out = 0
    for i, row in enumerate(rows):
        out |= (bin(row & x).count("1") & 1) << i
    return out


def matrix_product(left, right):
    return [apply_matrix_rows(right, row) for row in left]


def apply_matrix_rows(right, row):
    # row of left times right: XOR of right's rows selected by row
    out = 0
    for j in range(25):
        if (row >> j) & 1:
            out ^= right[j]
    return out


def forward_power(steps):
    """Rows of the matrix of `steps` forward x steps, by repeated squaring."""
    base = [0] * 25
    for i in range(24):
        base[i] = 1 << (i + 1)
    base[24] = (1 << 3) | 1
    result = [1 << i for i in range(25)]
    while steps:
        if steps & 1:
            result = matrix_product(result, base)
        base = matrix_product(base, base)
        steps >>= 1
    return result


WRAP = forward_power((1 << 25) - 1 - FRAME_CHIPS)


def long_code_vectors(folder, rng):
    lines = []
    cases = []
    # a frame start, a wrap from a real frame, random states
    n = 0x3a5c71
    x0 = (1 << 24) | n
    y0 = MASK25
    x, y = x0, y0
    for _ in range(149 * 256):
        x, y = step_x(x), step_y(y)
    cases.append((x0, y0, 0, 1, 1))
    cases.append((x, y, 149, 1, 1))
    for _ in range(14):
        cases.append((rng.getrandbits(25), rng.getrandbits(25), rng.randrange(150),
                      rng.getrandbits(1), rng.getrandbits(1)))
    # the real wrap must land on the frame start
    bits, x256, _ = code_bits(cases[1][0], cases[1][1])
    assert apply_matrix(WRAP, x256) == x0, "frame wrap matrix does not return x to its start"
    for x, y, block, valid, last in cases:
        nodeset = rng.randrange(10)
        bits, x256, y256 = code_bits(x, y)
        if block == 149:
            x_next, y_next, block_next = apply_matrix(WRAP, x256), MASK25, 0
        else:
            x_next, y_next, block_next = x256, y256, block + 1
        seed = x | y << 25 | block << 50 | nodeset << 58 | valid << 62
        after = x_next | y_next << 25 | block_next << 50 | nodeset << 58 | valid << 62
        c1 = sum(b[0] << i for i, b in enumerate(bits))
        s = sum(b[1] << i for i, b in enumerate(bits))
        lines.append(f"{seed:016x} {last:x} {after:016x} {c1:064x} {s:064x}")
    (folder / "long_code.hex").write_text("\n".join(lines) + "\n")
    return len(lines)


# update unit
PILOT_BITS = [6, 5, 4, 8, 5, 4, 3, 7]


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def update(finger, corr, user_valid, block):
    delay = finger & 0x7FF
    antenna = bit(finger, 11)
    h_i = signed(finger >> 12, 8)
    h_q = signed(finger >> 20, 8)
    acc = signed(finger >> 28, 16)
    fmt = (finger >> 44) & 7
    valid = bit(finger, 47)
    e_i, e_q, p_i, p_q, l_i, l_q = corr
    write = user_valid and valid
    if block % 10 < PILOT_BITS[fmt]:
        r_i, r_q = p_q >> 8, -(p_i >> 8)
        d = 1 if r_i * h_i + r_q * h_q >= 0 else -1
        m_i, m_q = sat(d * r_i, 8), sat(d * r_q, 8)
        h_i = h_i + ((m_i - h_i) >> 2)
        h_q = h_q + ((m_q - h_q) >> 2)
    e = (e_i >> 8) ** 2 + (e_q >> 8) ** 2
    l = (l_i >> 8) ** 2 + (l_q >> 8) ** 2
    a = sat(acc + ((e - l) >> 4), 16)
    if a >= 4096:
        delay = max(0, delay - 1)
        acc = 0
    elif a <= -4096:
        delay = min(2047, delay + 1)
        acc = 0
    else:
        acc = a
    word = (delay | antenna << 11 | (h_i & 0xFF) << 12 | (h_q & 0xFF) << 20
            | (acc & 0xFFFF) << 28 | fmt << 44 | valid << 47)
    return int(write), word


def update_vectors(folder, rng, lanes=4):
    lines = []
    corner = [-(1 << 17), (1 << 17) - 1, 0, -1, 255, -256]
    for case in range(200):
        user_valid = int(case % 7 != 3)
        block = rng.randrange(150)
        fields = []
        for lane in range(lanes):
            if case < 20:
                corr = [rng.choice(corner) for _ in range(6)]
            elif case < 60:
                corr = [rng.randrange(-(1 << 17), 1 << 17) for _ in range(6)]
            else:
                scale = rng.choice([1 << 10, 1 << 12, 1 << 14, 1 << 16])
                corr = [rng.randrange(-scale, scale) for _ in range(6)]
            delay = rng.choice([0, 1, 2046, 2047, rng.randrange(2048)])
            acc = rng.choice([0, 4095, -4095, 32767, -32768, rng.randrange(-32768, 32768)])
            finger = (delay | rng.getrandbits(1) << 11 | rng.getrandbits(16) << 12
                      | (acc & 0xFFFF) << 28 | rng.randrange(8) << 44
                      | int(rng.random() > 0.15) << 47)
            write, word = update(finger, corr, user_valid, block)
            fields.append((finger, corr, write, word))
        head = f"{user_valid:x} {block:02x}"
        body = " ".join(
            f"{finger:012x} " + " ".join(f"{c & 0x3FFFF:05x}" for c in corr) + f" {write:x} {word:012x}"
            for finger, corr, write, word in fields)
        lines.append(head + " " + body)
    (folder / f"update_{lanes}.hex").write_text("\n".join(lines) + "\n")
    return len(lines)


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/unit")
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(20261219)
    print(f"long code: {long_code_vectors(folder, rng)} passes")
    for lanes in (2, 4, 8):
        print(f"update, LANES = {lanes}: {update_vectors(folder, rng, lanes)} passes")


if __name__ == "__main__":
    main()
