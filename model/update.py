# Channel estimate and early-late loop

PILOT_BITS = (6, 5, 4, 8, 5, 4, 3, 7)
SLOT_FORMAT_NAMES = ("0", "0A", "0B", "1", "2", "2A", "2B", "3")
ACC_LIMIT = 4096
DELAY_MAX = 2047


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def is_pilot(block_index, slot_format):
    return block_index % 10 < PILOT_BITS[slot_format]


def update_estimate(h_i, h_q, p_i, p_q, block_index, slot_format):
    if not is_pilot(block_index, slot_format):
        return h_i, h_q

    # turn P by -j, since DPCCH is on the Q branch
    r_i = p_q >> 8
    r_q = -(p_i >> 8)

    # decide the pilot's sign against the running estimate
    sign = 1 if r_i * h_i + r_q * h_q >= 0 else -1
    m_i = sat(sign * r_i, 8)
    m_q = sat(sign * r_q, 8)
    return h_i + ((m_i - h_i) >> 2), h_q + ((m_q - h_q) >> 2)


def update_timing(delay, acc, e_i, e_q, l_i, l_q):
    early = (e_i >> 8) ** 2 + (e_q >> 8) ** 2
    late = (l_i >> 8) ** 2 + (l_q >> 8) ** 2
    total = sat(acc + ((early - late) >> 4), 16)
    if total >= ACC_LIMIT:
        return max(delay - 1, 0), 0
    if total <= -ACC_LIMIT:
        return min(delay + 1, DELAY_MAX), 0
    return delay, total
