# QAM mapping and soft demapper

import numpy as np

# MODE constellation field to bits an axis (3 acts as 2)
AXIS_BITS = {0: 1, 1: 2, 2: 3, 3: 3}
NAMES = {1: "4QAM", 2: "16QAM", 3: "64QAM"}

# Axis magnitude from the bits after the sign, Gray coded
MAGNITUDES = {
    1: {(): 16},
    2: {(0,): 8, (1,): 24},
    3: {(0, 1): 4, (0, 0): 12, (1, 0): 20, (1, 1): 28},
}

# Channel state to weight
WEIGHTS = np.array([0, 2, 3, 4])
LLR_LIMIT = 15


def symbol_energy(axis_bits):
    values = np.array(list(MAGNITUDES[axis_bits].values()), dtype=float)
    return 2 * np.mean(values ** 2)


def map_bits(bits, axis_bits):
    """Map bits, I bits then Q bits of each symbol, to (I, Q) axis values."""
    bits = np.asarray(bits, dtype=np.uint8).reshape(-1, 2, axis_bits)
    table = np.zeros(2 ** (axis_bits - 1), dtype=np.int32)
    for key, value in MAGNITUDES[axis_bits].items():
        index = 0
        for bit in key:
            index = 2 * index + bit
        table[index] = value
    index = np.zeros(bits.shape[:2], dtype=np.int32)
    for position in range(1, axis_bits):
        index = 2 * index + bits[:, :, position]
    values = table[index]
    values = np.where(bits[:, :, 0] == 1, -values, values)
    return values[:, 0], values[:, 1]


def axis_metrics(x, axis_bits):
    x = np.asarray(x, dtype=np.int32)
    metrics = [x]
    if axis_bits >= 2:
        metrics.append(16 - np.abs(x))
    if axis_bits >= 3:
        metrics.append(8 - np.abs(16 - np.abs(x)))
    return np.stack(metrics, axis=-1)


def demap(i, q, csi, axis_bits):
    """Return the LLRs of each symbol, I bits then Q bits."""
    weight = WEIGHTS[np.asarray(csi)][:, None]
    metrics = np.concatenate([axis_metrics(i, axis_bits), axis_metrics(q, axis_bits)], axis=-1)
    llrs = (metrics * weight) >> 2
    return np.clip(llrs, -LLR_LIMIT, LLR_LIMIT).reshape(-1)


def pack_symbol(i, q, csi):
    return (np.asarray(i) & 0x3F) | ((np.asarray(q) & 0x3F) << 6) | ((np.asarray(csi) & 3) << 12)


def unpack_symbol(word):
    word = np.asarray(word, dtype=np.int32)
    i = word & 0x3F
    q = (word >> 6) & 0x3F
    i = np.where(i >= 32, i - 64, i)
    q = np.where(q >= 32, q - 64, q)
    return i, q, (word >> 12) & 3
