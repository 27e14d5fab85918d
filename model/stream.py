# Scrambler and transport packets

import numpy as np

PACKET_BYTES = 188
SYNC_BYTE = 0x47
SCRAMBLER_START = (1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0)

# Packets a block at rates 0.4, 0.6 and 0.8
PACKETS_PER_BLOCK = {"04": 2, "06": 3, "08": 4}


def scrambler_sequence(length):
    registers = list(SCRAMBLER_START)
    sequence = np.zeros(length, dtype=np.uint8)
    for n in range(length):
        bit = registers[13] ^ registers[14]
        sequence[n] = bit
        registers = [bit] + registers[:14]
    return sequence


class Scrambler:
    """Runs through the blocks of a frame and restarts at each frame."""

    PERIOD = 2 ** 15 - 1

    def __init__(self):
        self.sequence = scrambler_sequence(self.PERIOD)
        self.position = 0

    def restart(self):
        self.position = 0

    def apply(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        indices = (self.position + np.arange(len(bits))) % self.PERIOD
        self.position = (self.position + len(bits)) % self.PERIOD
        return bits ^ self.sequence[indices]


def random_packets(rng, count):
    packets = rng.integers(0, 256, size=(count, PACKET_BYTES), dtype=np.uint8)
    packets[:, 0] = SYNC_BYTE
    return packets


def bytes_to_bits(data):
    return np.unpackbits(np.asarray(data, dtype=np.uint8).reshape(-1))


def bits_to_bytes(bits):
    return np.packbits(np.asarray(bits, dtype=np.uint8))
