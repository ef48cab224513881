# Uplink long scrambling code

REG_BITS = 25
REG_MASK = (1 << REG_BITS) - 1
FRAME_CHIPS = 38400
FRAME_BLOCKS = 150
BLOCK_CHIPS = 256
Z2_SHIFT = 16777232

# Taps of z2 on the current state, the code shifted by Z2_SHIFT chips
Z2_TAPS_X = (4, 7, 18)
Z2_TAPS_Y = (4, 6, 17)


def parity(value):
    return bin(value).count("1") & 1


def taps_mask(taps):
    mask = 0
    for tap in taps:
        mask |= 1 << tap
    return mask


Z2_MASK_X = taps_mask(Z2_TAPS_X)
Z2_MASK_Y = taps_mask(Z2_TAPS_Y)


def step_x(x):
    feedback = ((x >> 3) ^ x) & 1
    return (x >> 1) | (feedback << 24)


def step_y(y):
    feedback = ((y >> 3) ^ (y >> 2) ^ (y >> 1) ^ y) & 1
    return (y >> 1) | (feedback << 24)


def frame_start(code_number):
    return (1 << 24) | (code_number & 0xFFFFFF), REG_MASK


# GF(2) matrices: row i is the mask of state bits that sum to new bit i

def matrix_of(step):
    columns = [step(1 << j) for j in range(REG_BITS)]
    rows = []
    for i in range(REG_BITS):
        row = 0
        for j, column in enumerate(columns):
            row |= ((column >> i) & 1) << j
        rows.append(row)
    return tuple(rows)


def mat_apply(rows, state):
    result = 0
    for i, row in enumerate(rows):
        result |= parity(row & state) << i
    return result


def mat_mul(a, b):
    rows = []
    for row_a in a:
        row = 0
        j = 0
        while row_a:
            if row_a & 1:
                row ^= b[j]
            row_a >>= 1
            j += 1
        rows.append(row)
    return tuple(rows)


IDENTITY = tuple(1 << i for i in range(REG_BITS))


def mat_pow(rows, exponent):
    result = IDENTITY
    base = rows
    while exponent:
        if exponent & 1:
            result = mat_mul(result, base)
        base = mat_mul(base, base)
        exponent >>= 1
    return result


STEP_X = matrix_of(step_x)
STEP_Y = matrix_of(step_y)
BLOCK_X = mat_pow(STEP_X, BLOCK_CHIPS)
BLOCK_Y = mat_pow(STEP_Y, BLOCK_CHIPS)

# The x sequence has period 2^25 - 1, so this power steps x back by one frame.
FRAME_WRAP_J = mat_pow(STEP_X, (1 << REG_BITS) - 1 - FRAME_CHIPS)


def z2_masks_from_shift():
    # Read the z2 taps off row 0 of the shift matrices
    return mat_pow(STEP_X, Z2_SHIFT)[0], mat_pow(STEP_Y, Z2_SHIFT)[0]


def chip_bits(x, y):
    z1 = (x ^ y) & 1
    z2 = parity(x & Z2_MASK_X) ^ parity(y & Z2_MASK_Y)
    return z1, z2


def block_code(x, y):
    """Return c1_neg and s_neg for chips 0..255 and the state 256 chips on."""
    c1_neg = []
    s_neg = []
    z2_even = 0
    for chip in range(BLOCK_CHIPS):
        z1, z2 = chip_bits(x, y)
        c1_neg.append(z1)

        # odd chips reuse the z2 of the chip before with the sign inverted
        if chip % 2 == 0:
            z2_even = z2
            s_neg.append(z2_even)
        else:
            s_neg.append(z2_even ^ 1)

        x = step_x(x)
        y = step_y(y)
    return c1_neg, s_neg, x, y


def advance_block(x, y):
    return mat_apply(BLOCK_X, x), mat_apply(BLOCK_Y, y)


def write_back_state(x, y, block_index):
    """State written back after a user's block, with the frame wrap after block 149."""
    x_next, y_next = advance_block(x, y)
    if block_index == FRAME_BLOCKS - 1:
        return mat_apply(FRAME_WRAP_J, x_next), REG_MASK
    return x_next, y_next


def state_at_block(code_number, block_index):
    x, y = frame_start(code_number)
    x = mat_apply(mat_pow(STEP_X, BLOCK_CHIPS * block_index), x)
    y = mat_apply(mat_pow(STEP_Y, BLOCK_CHIPS * block_index), y)
    return x, y
