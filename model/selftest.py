#!/usr/bin/env python3
# Reference model self-test

import sys

import numpy as np

import bch
import chepstow_model as model
import deinterleaver
import ldpc
import qam
import stream

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}", flush=True)
    if not passed:
        failures.append(name)


def reference_decode(code, llrs, iterations, post_width):
    """Edge-by-edge transcription of the decoding algorithm, for one block.

    Returns the posteriors.
    """
    limit = 2 ** (post_width - 1) - 1
    k = code.systematic_bits
    posterior = [0] * ldpc.CODEWORD_BITS
    for index, value in enumerate(llrs):
        posterior[index if index < k else index + ldpc.PUNCTURED] = int(value)
    messages = {}

    for _ in range(iterations):
        for layer, circulants in enumerate(code.order):
            for row in range(ldpc.CIRCULANT):
                bits = [ldpc.CIRCULANT * c + (row + s) % ldpc.CIRCULANT for c, s in circulants]
                old = [messages.get((layer, row, e), 0) for e in range(len(bits))]
                q = [max(-limit, min(limit, posterior[b] - r)) for b, r in zip(bits, old)]
                m = [min(abs(value), 31) for value in q]
                signs = [int(value < 0) for value in q]
                min1 = min(m)
                first = m.index(min1)
                min2 = min(m[e] for e in range(len(m)) if e != first)
                n1 = min1 - (min1 >> 2)
                n2 = min2 - (min2 >> 2)
                parity = sum(signs) % 2
                for e, b in enumerate(bits):
                    r = n2 if e == first else n1
                    if signs[e] != parity:
                        r = -r
                    messages[(layer, row, e)] = r
                    posterior[b] = max(-limit, min(limit, q[e] + r))
    return np.array(posterior)


def test_round_trip():
    rng = np.random.default_rng(11)
    for constellation in (0, 1, 2):
        for rate_field, rate in ((0, "04"), (1, "06"), (2, "08")):
            mode = constellation | rate_field << 2
            i, q, systematic, packets = model.transmit_frame(rng, mode)
            code = ldpc.code(rate)
            syndromes = sum(int(code.syndrome(code.encode(bits)).any()) for bits in systematic)
            words = qam.pack_symbol(i, q, np.full(len(i), 3))
            marks = np.zeros(len(words), dtype=bool)
            marks[0] = True
            for post_width in (7, 8):
                receiver = model.Receiver(post_width)
                receiver.receive(words, marks, [mode], [7])
                received = np.array([byte for _, byte in receiver.output], dtype=np.uint8)
                counts = receiver.counts
                passed = (syndromes == 0 and np.array_equal(received, packets.reshape(-1))
                          and counts["bch_corrected"] == 0 and counts["bch_failed"] == 0
                          and counts["sync_errors"] == 0
                          and counts["blocks"] == qam.AXIS_BITS[constellation])
                check(f"round trip {qam.NAMES[qam.AXIS_BITS[constellation]]} rate 0.{rate[1]} "
                      f"width {post_width}", passed,
                      f"{counts['blocks']} blocks, {counts['packets']} packets")


def test_decoder_arithmetic():
    rng = np.random.default_rng(12)
    # Near threshold, and far above it where magnitudes reach the clip at 31
    for rate, mode, snr, post_width in (("08", 0x0A, 17.0, 6), ("04", 0x02, 10.0, 7),
                                        ("06", 0x06, 14.0, 8), ("04", 0x02, 25.0, 8)):
        code = ldpc.code(rate)
        i, q, _, _ = model.transmit_frame(rng, mode)
        i, q, csi = model.channel(rng, i, q, 3, snr, (0.1, 0.1, 0.2, 0.6))
        llrs = qam.demap(i, q, csi, 3)[:ldpc.BLOCK_LLRS]
        fast = code.posteriors(llrs, 3, post_width)
        slow = reference_decode(code, llrs, 3, post_width)
        check(f"decoder matches edge-by-edge form, rate 0.{rate[1]} width {post_width}",
              np.array_equal(fast, slow), f"{int(np.sum(fast != slow))} posteriors differ")


def test_bch():
    rng = np.random.default_rng(13)
    info = rng.integers(0, 2, bch.INFO_BITS).astype(np.uint8)
    codeword = bch.encode(info)
    check("BCH codeword has zero syndrome", bch.remainder(codeword) == 0)

    # Flip every position once: information bits and parity bits alike
    wrong = []
    for position in range(bch.SUBBLOCK_BITS):
        received = codeword.copy()
        received[position] ^= 1
        fixed, result = bch.decode(received)
        if result != "corrected" or not np.array_equal(fixed, codeword):
            wrong.append(position)
    check("BCH corrects one error at each of the 762 positions", not wrong,
          f"{len(wrong)} positions wrong")

    # Find a double error whose syndrome lies beyond the shortened length
    failed = None
    for second in range(1, bch.SUBBLOCK_BITS):
        syndrome = int(bch.BIT_WEIGHTS[0] ^ bch.BIT_WEIGHTS[second])
        if syndrome not in bch.SYNDROME_POSITION:
            failed = second
            break
    received = codeword.copy()
    received[[0, failed]] ^= 1
    fixed, result = bch.decode(received)
    check("BCH passes an uncorrectable sub-block unchanged",
          result == "failed" and np.array_equal(fixed, received), f"bits 0 and {failed}")


def test_scrambler():
    first = "".join(str(bit) for bit in stream.scrambler_sequence(24))
    check("descrambler first bits", first.startswith("000000111111011"), first)
    scrambler = stream.Scrambler()
    whole = scrambler.apply(np.zeros(3000, dtype=np.uint8))
    scrambler.restart()
    parts = np.concatenate([scrambler.apply(np.zeros(1000, dtype=np.uint8)) for _ in range(3)])
    check("descrambler runs on across blocks", np.array_equal(whole, parts))


def test_demapper():
    # I = 28 and Q = -5 at 64QAM, channel states 3 and 1
    llrs = [int(llr) for llr in qam.demap(np.array([28, 28]), np.array([-5, -5]),
                                          np.array([3, 1]), 3)]
    expected = [15, -12, -4, -5, 11, -3,
                14, -6, -2, -3, 5, -2]
    check("demapper values and rounding", llrs == expected, str(llrs))
    for axis_bits in (1, 2, 3):
        bits = np.random.default_rng(14).integers(0, 2, 600 * axis_bits).astype(np.uint8)
        i, q = qam.map_bits(bits, axis_bits)
        hard = (qam.demap(i, q, np.full(len(i), 3), axis_bits) < 0).astype(np.uint8)
        check(f"{qam.NAMES[axis_bits]} mapping inverts", np.array_equal(hard, bits))


def test_deinterleaver():
    for depth in (240, 720):
        bases = [deinterleaver.branch_base(b, depth) for b in range(52)]
        lengths = [deinterleaver.branch_length(b, depth) for b in range(52)]
        contiguous = all(bases[b] + lengths[b] == bases[b + 1] for b in range(51))
        check(f"deinterleaver branches packed at M = {depth}",
              contiguous and bases[51] == 1326 * depth, f"top address {bases[51] - 1}")

    # Delay a symbol through branch 3 at M = 240
    memory = {}
    commutator = deinterleaver.Deinterleaver(240, memory)
    outputs = []
    for t in range(52 * 48 * 240 + 52):
        outputs.append(commutator.step(t + 1, t % (52 * 72) == 0))
    delay = outputs.index(4) - 3
    check("branch 3 delays by 48 M visits", delay == 52 * 48 * 240, f"{delay} symbols")


def main():
    for test in (test_round_trip, test_decoder_arithmetic, test_bch, test_scrambler,
                 test_demapper, test_deinterleaver):
        print(f"-- {test.__name__[5:].replace('_', ' ')}", flush=True)
        test()
    if failures:
        print(f"FAIL {len(failures)} checks")
        sys.exit(1)
    print("PASS model self-test")


if __name__ == "__main__":
    main()
