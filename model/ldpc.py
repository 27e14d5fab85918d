# LDPC code, encoder and decoder

import sys
from pathlib import Path

import numpy as np

CIRCULANT = 127
BLOCK_COLUMNS = 59
CODEWORD_BITS = CIRCULANT * BLOCK_COLUMNS
PUNCTURED = 5
BLOCK_LLRS = CODEWORD_BITS - PUNCTURED
MAGNITUDE_LIMIT = 31
TABLES = Path(__file__).resolve().parent / "tables"

# Layers and systematic columns of each rate
RATES = {"04": (35, 24), "06": (23, 36), "08": (11, 48)}

# MODE rate field to table name (3 acts as 2)
RATE_NAMES = {0: "04", 1: "06", 2: "08", 3: "08"}


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        rows.append(tuple(int(field) for field in line.split()))
    return rows


class LdpcCode:
    def __init__(self, rate, tables=TABLES):
        self.rate = rate
        self.layers, self.systematic_columns = RATES[rate]
        self.systematic_bits = CIRCULANT * self.systematic_columns

        # Load circulants in table order
        layers = [[] for _ in range(self.layers)]
        for layer, column, shift in read_table(tables / f"code_rate{rate}.txt"):
            layers[layer].append((column, shift))
        self.circulants = layers

        # Take the processing order from the schedule when there is one
        schedule_path = tables / f"schedule_rate{rate}.txt"
        if schedule_path.exists():
            self.order = self.read_schedule(schedule_path)
            self.order_source = schedule_path.name
        else:
            print(f"warning: {schedule_path.name} not found, decoding rate 0.{rate[1]} "
                  f"in code table order", file=sys.stderr)
            self.order = [list(layer) for layer in layers]
            self.order_source = f"code_rate{rate}.txt"

        # Bit index of every edge, one (d, 127) array a layer
        rows = np.arange(CIRCULANT)
        self.edges = []
        for layer in self.order:
            self.edges.append(np.array(
                [CIRCULANT * column + (rows + shift) % CIRCULANT for column, shift in layer]))

    def read_schedule(self, path):
        placed = [dict() for _ in range(self.layers)]
        for layer, position, column, shift, _stall in read_table(path):
            if not 0 <= layer < self.layers or position in placed[layer]:
                raise ValueError(f"{path.name}: bad layer or repeated position at layer {layer}")
            placed[layer][position] = (column, shift)
        order = []
        for layer in range(self.layers):
            positions = sorted(placed[layer])
            if positions != list(range(len(positions))):
                raise ValueError(f"{path.name}: layer {layer} positions are not 0 to d-1")
            entries = [placed[layer][p] for p in positions]
            if sorted(entries) != sorted(self.circulants[layer]):
                raise ValueError(f"{path.name}: layer {layer} does not match the code table")
            order.append(entries)
        return order

    def encode(self, systematic):
        systematic = np.asarray(systematic, dtype=np.uint8)
        columns = systematic.reshape(self.systematic_columns, CIRCULANT)
        parity = np.zeros((self.layers, CIRCULANT), dtype=np.uint8)

        # Solve each layer for its diagonal parity column
        for layer in range(self.layers):
            total = np.zeros(CIRCULANT, dtype=np.uint8)
            for column, shift in self.circulants[layer]:
                if column < self.systematic_columns:
                    total ^= np.roll(columns[column], -shift)
                elif column == self.systematic_columns + layer - 1:
                    total ^= np.roll(parity[layer - 1], -shift)
            parity[layer] = total
        return np.concatenate([systematic, parity.reshape(-1)])

    def syndrome(self, codeword):
        codeword = np.asarray(codeword, dtype=np.uint8)
        checks = []
        for layer in self.edges:
            checks.append(np.bitwise_xor.reduce(codeword[layer], axis=0))
        return np.concatenate(checks)

    def codeword_to_llr_order(self, codeword):
        # Drop the punctured bits K to K + 4
        k = self.systematic_bits
        return np.concatenate([codeword[..., :k], codeword[..., k + PUNCTURED:]], axis=-1)

    def decode(self, llrs, iterations=7, post_width=7):
        return (self.posteriors(llrs, iterations, post_width) < 0).astype(np.uint8)

    def posteriors(self, llrs, iterations=7, post_width=7):
        llrs = np.asarray(llrs, dtype=np.int32)
        limit = 2 ** (post_width - 1) - 1
        batch = llrs.shape[:-1]
        k = self.systematic_bits

        # Load posteriors, punctured bits at 0
        posterior = np.zeros(batch + (CODEWORD_BITS,), dtype=np.int32)
        posterior[..., :k] = llrs[..., :k]
        posterior[..., k + PUNCTURED:] = llrs[..., k:]
        messages = [np.zeros(batch + edges.shape, dtype=np.int32) for edges in self.edges]

        for _ in range(max(iterations, 1)):
            for layer, edges in enumerate(self.edges):
                degree = edges.shape[0]

                # Form variable-to-check values
                q = np.clip(posterior[..., edges] - messages[layer], -limit, limit)
                magnitude = np.minimum(np.abs(q), MAGNITUDE_LIMIT)
                negative = q < 0

                # Find min1, its first position, and min2
                first = np.argmin(magnitude, axis=-2)[..., None, :]
                min1 = np.take_along_axis(magnitude, first, axis=-2)
                others = magnitude.copy()
                np.put_along_axis(others, first, MAGNITUDE_LIMIT + 1, axis=-2)
                min2 = others.min(axis=-2, keepdims=True)

                # Normalize by 0.75 and apply signs
                n1 = min1 - (min1 >> 2)
                n2 = min2 - (min2 >> 2)
                at_first = np.arange(degree)[:, None] == first
                message = np.where(at_first, n2, n1)
                parity = np.bitwise_xor.reduce(negative, axis=-2, keepdims=True)
                message = np.where(negative != parity, -message, message)

                # Write back messages and posteriors
                messages[layer] = message
                posterior[..., edges] = np.clip(q + message, -limit, limit)

        return posterior


_codes = {}


def code(rate):
    if rate not in _codes:
        _codes[rate] = LdpcCode(rate)
    return _codes[rate]
