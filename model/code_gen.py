#!/usr/bin/env python3
"""Test codes, random codewords and noisy sectors for the reference model."""

import hashlib
import os

import numpy as np

from groyne_model import CIRCULANT, COLUMNS, LAYERS, SECTOR_BITS, Code

CACHE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "build", "model")


# Weight-3 codes

def service_degrees():
    # 576 circulants over 21 layers
    return [28] * 9 + [27] * 12


def weight3_code(seed, degrees=None):
    """Every block column in exactly three layers, shifts chosen so that no two columns form a 4-cycle."""
    rng = np.random.default_rng(seed)
    degrees = degrees or service_degrees()
    assert sum(degrees) == 3 * COLUMNS

    # Taking the three layers with most room left keeps the assignment feasible to the end.
    room = np.array(degrees, dtype=np.float64)
    layers_of = np.zeros((COLUMNS, 3), dtype=np.int64)
    for column in rng.permutation(COLUMNS):
        chosen = np.argsort(-(room + rng.random(LAYERS)))[:3]
        layers_of[column] = chosen
        room[chosen] -= 1
    assert not room.any()

    shifts = {}
    for column in range(COLUMNS):
        own = [int(l) for l in layers_of[column]]
        for _ in range(10000):
            choice = {l: int(rng.integers(CIRCULANT)) for l in own}
            if not _four_cycle(column, choice, shifts, layers_of):
                break
        else:
            raise RuntimeError("no 4-cycle-free shifts")
        for l, s in choice.items():
            shifts[(l, column)] = s

    layers = [[] for _ in range(LAYERS)]
    for column in range(COLUMNS):
        for l in layers_of[column]:
            layers[int(l)].append((column, shifts[(int(l), column)]))
    for layer in layers:
        rng.shuffle(layer)
    return Code(layers)


def _four_cycle(column, choice, shifts, layers_of):
    own = list(choice)
    for other in range(column):
        common = [l for l in own if (l, other) in shifts]
        for a in range(len(common)):
            for b in range(a + 1, len(common)):
                la, lb = common[a], common[b]
                if (choice[la] - shifts[(la, other)] - choice[lb] + shifts[(lb, other)]) % CIRCULANT == 0:
                    return True
    return False


def family_code(seed, degrees):
    """A member of the family with the given layer degrees: each layer takes the columns with the lowest weight
    so far, ties broken at random, and random shifts."""
    rng = np.random.default_rng(seed)
    weight = np.zeros(COLUMNS)
    layers = []
    for degree in degrees:
        chosen = np.argsort(weight + rng.random(COLUMNS))[:degree]
        weight[chosen] += 1
        layers.append([(int(c), int(rng.integers(CIRCULANT))) for c in rng.permutation(chosen)])
    return Code(layers)


# Codewords

def _parity_matrix(code):
    """H as a dense 0/1 array, rows layer by layer."""
    rows = []
    for layer in code.layers:
        block = np.zeros((CIRCULANT, SECTOR_BITS), dtype=np.uint8)
        for column, shift in layer:
            r = np.arange(CIRCULANT)
            block[r, CIRCULANT * column + (r + shift) % CIRCULANT] = 1
        rows.append(block)
    return np.concatenate(rows)


def _pack(bits):
    pad = (-bits.shape[-1]) % 64
    if pad:
        bits = np.concatenate([bits, np.zeros(bits.shape[:-1] + (pad,), dtype=np.uint8)], axis=-1)
    return np.packbits(bits, axis=-1, bitorder="little").view(np.uint64)


class CodewordSolver:
    """Gauss-Jordan elimination over GF(2), bit-packed, on the parity part of H (the last block columns), kept
    with the row transform so that any syndrome can be cancelled on the pivot bits. The parity part grows until
    it spans H."""

    def __init__(self, code, parity_columns=24):
        self.code = code
        while True:
            key = hashlib.sha256(repr((code.layers, parity_columns)).encode()).hexdigest()[:16]
            path = os.path.join(CACHE, f"solver_{key}.npz")
            if os.path.exists(path):
                data = np.load(path)
                self.pivots, self.transform = data["pivots"], data["transform"]
            else:
                self._eliminate(parity_columns)
                os.makedirs(CACHE, exist_ok=True)
                np.savez_compressed(path, pivots=self.pivots, transform=self.transform)
            probe = np.random.default_rng(0).integers(0, 2, SECTOR_BITS, dtype=np.uint8)
            if not self.code.syndrome(self._solve(probe)).any():
                return
            if parity_columns >= COLUMNS:
                raise RuntimeError("elimination failed")
            parity_columns = min(2 * parity_columns, COLUMNS)

    def _eliminate(self, parity_columns):
        matrix = _parity_matrix(self.code)
        first = (COLUMNS - parity_columns) * CIRCULANT
        part = matrix[:, first:]
        height, width = part.shape
        augmented = _pack(np.concatenate([part, np.eye(height, dtype=np.uint8)], axis=1))
        pivots = []
        row = 0
        for column in range(width):
            word, bit = divmod(column, 64)
            mask = (augmented[row:, word] >> np.uint64(bit)) & np.uint64(1)
            hits = np.nonzero(mask)[0]
            if hits.size == 0:
                continue
            pick = row + hits[0]
            if pick != row:
                augmented[[row, pick]] = augmented[[pick, row]]
            pivot = augmented[row, word:].copy()
            others = np.nonzero((augmented[:, word] >> np.uint64(bit)) & np.uint64(1))[0]
            others = others[others != row]
            augmented[others, word:] ^= pivot
            pivots.append(first + column)
            row += 1
            if row == height:
                break

        # row transform, one row per pivot, over the syndrome bits
        words = (width + 63) // 64
        unpacked = np.unpackbits(augmented[:len(pivots)].view(np.uint8), axis=1, bitorder="little")
        self.pivots = np.array(pivots, dtype=np.int64)
        self.transform = _pack(unpacked[:, 64 * words:64 * words + height])

    def _solve(self, bits):
        bits = bits.copy()
        bits[self.pivots] = 0
        syndrome = _pack(self.code.syndrome(bits)[None, :])[0]
        products = np.bitwise_and(self.transform, syndrome[None, :])
        bits[self.pivots] = (np.bitwise_count(products).sum(axis=1) & 1).astype(np.uint8)
        return bits

    def codeword(self, rng):
        bits = self._solve(rng.integers(0, 2, SECTOR_BITS, dtype=np.uint8))
        if self.code.syndrome(bits).any():
            raise RuntimeError("not a codeword")
        return bits


# Channel

def channel(bits, sigma, rng, scale=4.0):
    """BPSK (bit 0 sent as +1) through AWGN, quantised to 4-bit LLRs."""
    signal = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    received = signal + sigma * rng.standard_normal(signal.shape)
    return np.clip(np.rint(received * scale), -8, 7).astype(np.int16)


def clean(bits, magnitude=7):
    return np.where(np.asarray(bits) == 1, -magnitude, magnitude).astype(np.int16)
