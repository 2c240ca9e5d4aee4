DATA_BITS = 32
CHECK_BITS = 7
CODE_BITS = DATA_BITS + CHECK_BITS

# Data bit d stands at the d-th Hamming position that is not a power of two
# (3, 5, 6, 7, 9, ... 38), and check bit 32 + i covers the data bits whose
# position has bit i set. Bit 38 is the parity of bits 0 to 37.
POSITIONS = [p for p in range(3, 39) if p & (p - 1)]
CHECK_MASKS = [
    sum(1 << d for d in range(DATA_BITS) if POSITIONS[d] >> i & 1)
    for i in range(CHECK_BITS - 1)
]
SYNDROME_TO_DATA = {POSITIONS[d]: d for d in range(DATA_BITS)}

CLEAN = "clean"
CORRECTED = "corrected"
DOUBLE = "double"


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    data &= 0xFFFFFFFF
    word = data
    for i, mask in enumerate(CHECK_MASKS):
        word |= parity(data & mask) << (DATA_BITS + i)
    word |= parity(word) << (CODE_BITS - 1)
    return word


def syndrome(word):
    data = word & 0xFFFFFFFF
    value = 0
    for i, mask in enumerate(CHECK_MASKS):
        value |= (parity(data & mask) ^ (word >> (DATA_BITS + i) & 1)) << i
    return value


def decode(word):
    """Return (data, status) with status CLEAN, CORRECTED or DOUBLE."""
    data = word & 0xFFFFFFFF
    value = syndrome(word)
    overall = parity(word & ((1 << CODE_BITS) - 1))

    if value == 0 and overall == 0:
        return data, CLEAN
    if overall == 0:
        return data, DOUBLE

    # odd parity: one flipped bit, unless the syndrome names no position
    if value == 0 or value & (value - 1) == 0:
        return data, CORRECTED
    if value in SYNDROME_TO_DATA:
        return data ^ (1 << SYNDROME_TO_DATA[value]), CORRECTED
    return data, DOUBLE
