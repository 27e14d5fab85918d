# Transmitter and chip reference model

import numpy as np

import bch
import ldpc
import qam
import stream

FRAME_SYMBOLS = 3744

# Noise scale of each channel state, erased symbols being the noisiest
NOISE_SCALE = np.array([4.0, 2.0, 1.4, 1.0])


def mode_fields(mode):
    axis_bits = qam.AXIS_BITS[mode & 3]
    rate = ldpc.RATE_NAMES[(mode >> 2) & 3]
    return axis_bits, rate


def iteration_count(iter_value):
    return max(iter_value & 0xF, 1)


def split_subblocks(bits, length):
    return np.asarray(bits, dtype=np.uint8).reshape(-1, length)


def transmit_frame(rng, mode):
    """Encode one frame of random packets.

    Returns the I and Q values, the systematic bits of each block and the
    packets.
    """
    axis_bits, rate = mode_fields(mode)
    code = ldpc.code(rate)
    scrambler = stream.Scrambler()
    blocks = []
    sent = []
    packets = []

    for _ in range(axis_bits):
        # Scramble the packets of the block
        block_packets = stream.random_packets(rng, stream.PACKETS_PER_BLOCK[rate])
        packets.append(block_packets)
        info = scrambler.apply(stream.bytes_to_bits(block_packets))

        # Add BCH parity, then LDPC parity
        systematic = np.concatenate(
            [bch.encode(part) for part in split_subblocks(info, bch.INFO_BITS)])
        sent.append(systematic)
        codeword = code.encode(systematic)
        blocks.append(code.codeword_to_llr_order(codeword))

    i, q = qam.map_bits(np.concatenate(blocks), axis_bits)
    return i, q, sent, np.concatenate(packets)


def channel(rng, i, q, axis_bits, snr_db, csi_weights):
    """Add Gaussian noise, quantize to 6 bits and draw a channel state for each symbol."""
    count = len(i)
    if snr_db is None:
        return np.asarray(i), np.asarray(q), np.full(count, 3)
    csi = rng.choice(4, size=count, p=np.asarray(csi_weights) / np.sum(csi_weights))
    sigma = np.sqrt(qam.symbol_energy(axis_bits) / (2 * 10 ** (snr_db / 10)))
    scale = sigma * NOISE_SCALE[csi]
    noisy_i = np.rint(i + rng.normal(0, 1, count) * scale)
    noisy_q = np.rint(q + rng.normal(0, 1, count) * scale)
    noisy_i = np.clip(noisy_i, -32, 31).astype(np.int32)
    noisy_q = np.clip(noisy_q, -32, 31).astype(np.int32)
    return noisy_i, noisy_q, csi


class Receiver:
    """The chip from the deinterleaver output to the transport stream."""

    def __init__(self, post_width=7, discard=()):
        """discard holds (frame, block) pairs, counted from 0, of blocks that the
        chip loses whole, such as a block that finds the LLR ring full. The
        model cannot tell which block that is, because the chip's timing
        decides it."""
        self.post_width = post_width
        self.discard = set(discard)
        self.counts = dict(frames=0, blocks=0, bch_corrected=0, bch_failed=0,
                           packets=0, sync_errors=0)
        self.output = []
        self.block_log = []
        self.scrambler = stream.Scrambler()

    def receive(self, words, marks, modes, iters):
        """Take deinterleaved symbols with their frame marks.

        modes and iters hold one value for each frame mark, in order.
        """
        words = np.asarray(words)
        starts = list(np.flatnonzero(marks))
        if len(starts) != len(modes) or len(starts) != len(iters):
            raise ValueError("one MODE and ITER value is needed for each frame mark")
        if len(words) and (not starts or starts[0] != 0):
            raise ValueError("the stream must begin at a frame mark")
        ends = starts[1:] + [len(words)]
        for frame, (start, end) in enumerate(zip(starts, ends)):
            self.frame(words[start:end], modes[frame], iters[frame])

    def frame(self, words, mode, iter_value):
        frame_index = self.counts["frames"]
        self.counts["frames"] += 1
        axis_bits, rate = mode_fields(mode)
        code = ldpc.code(rate)

        # Demap, keeping only whole blocks
        i, q, csi = qam.unpack_symbol(words)
        llrs = qam.demap(i, q, csi, axis_bits)
        blocks = len(llrs) // ldpc.BLOCK_LLRS
        if blocks == 0:
            return
        llrs = llrs[:blocks * ldpc.BLOCK_LLRS].reshape(blocks, ldpc.BLOCK_LLRS)

        # Decode the frame's blocks together
        decoded = code.decode(llrs, iteration_count(iter_value), self.post_width)
        self.scrambler.restart()
        for block in range(blocks):
            # Step the descrambler over a lost block, which still counts in its frame
            if (frame_index, block) in self.discard:
                info_bits = code.systematic_bits // bch.SUBBLOCK_BITS * bch.INFO_BITS
                self.scrambler.apply(np.zeros(info_bits, dtype=np.uint8))
                continue
            self.block(decoded[block, :code.systematic_bits], rate)

    def block(self, systematic, rate):
        self.counts["blocks"] += 1
        info = []
        corrected = 0
        failed = 0

        # Correct each sub-block
        for part in split_subblocks(systematic, bch.SUBBLOCK_BITS):
            fixed, result = bch.decode(part)
            corrected += result == "corrected"
            failed += result == "failed"
            info.append(fixed[:bch.INFO_BITS])
        self.counts["bch_corrected"] += corrected
        self.counts["bch_failed"] += failed

        # Descramble and send the packets
        data = stream.bits_to_bytes(self.scrambler.apply(np.concatenate(info)))
        packets = data.reshape(-1, stream.PACKET_BYTES)
        for packet in packets:
            self.counts["packets"] += 1
            self.counts["sync_errors"] += int(packet[0] != stream.SYNC_BYTE)
            self.output.append((1, int(packet[0])))
            self.output.extend((0, int(byte)) for byte in packet[1:])
        self.block_log.append(dict(rate=rate, systematic=systematic,
                                   corrected=corrected, failed=failed))
