# BCH(762,752) encoder and decoder

import numpy as np

SUBBLOCK_BITS = 762
INFO_BITS = 752
PARITY_BITS = 10
GENERATOR = 0b10000001001

# Remainders of x^p mod g for p = 0 to 1,022
POWERS = np.zeros(1023, dtype=np.int32)
_value = 1
for _p in range(1023):
    POWERS[_p] = _value
    _value <<= 1
    if _value & (1 << PARITY_BITS):
        _value ^= GENERATOR
del _p, _value

# Position of each non-zero syndrome within the shortened code
SYNDROME_POSITION = {}
for _p in range(SUBBLOCK_BITS):
    SYNDROME_POSITION[int(POWERS[_p])] = _p
del _p

# Weight of bit i of a sub-block, which is the coefficient of x^(761 - i)
BIT_WEIGHTS = POWERS[SUBBLOCK_BITS - 1 - np.arange(SUBBLOCK_BITS)]


def remainder(bits):
    bits = np.asarray(bits, dtype=np.uint8)
    weights = BIT_WEIGHTS[SUBBLOCK_BITS - len(bits):]
    return int(np.bitwise_xor.reduce(weights[bits == 1], initial=0))


def encode(info):
    info = np.asarray(info, dtype=np.uint8)
    if len(info) != INFO_BITS:
        raise ValueError("a sub-block carries 752 information bits")
    shifted = np.concatenate([info, np.zeros(PARITY_BITS, dtype=np.uint8)])
    parity = remainder(shifted)
    parity_bits = [(parity >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)]
    return np.concatenate([info, np.array(parity_bits, dtype=np.uint8)])


def decode(subblock):
    """Return the corrected sub-block and "clean", "corrected" or "failed"."""
    subblock = np.array(subblock, dtype=np.uint8)
    syndrome = remainder(subblock)
    if syndrome == 0:
        return subblock, "clean"
    position = SYNDROME_POSITION.get(syndrome)
    if position is None:
        return subblock, "failed"
    subblock[SUBBLOCK_BITS - 1 - position] ^= 1
    return subblock, "corrected"
