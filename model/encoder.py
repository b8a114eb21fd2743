"""Systematic encoder: payload in columns 0..89, parity solved in columns 90..95."""

import numpy as np

import ldpc_code as code


class Encoder:
    def __init__(self, shift):
        self.shift = np.asarray(shift)
        parity_h = code.dense_h(self.shift, range(code.PAYLOAD_COLUMNS, code.COLUMNS))

        # RECORD THE ROW OPERATIONS
        augmented = np.concatenate([parity_h, np.eye(code.CHECKS, dtype=np.uint8)], axis=1)
        rows, pivots = code.gf2_reduce(augmented, pivot_columns=code.CHECKS)
        reduced = np.unpackbits(rows, axis=1, count=augmented.shape[1], bitorder="little")
        self.pivots = np.array(pivots)
        self.transform = reduced[: len(pivots), code.CHECKS:].astype(np.int64)

        # Parity bits without a pivot stay zero.
        self.free_bits = np.setdiff1d(np.arange(code.CHECKS), self.pivots)
        self.free_variables = code.K + self.free_bits

    def encode(self, payload):
        """Codewords (..., N) for payload bits (..., K)."""
        payload = np.asarray(payload, dtype=np.uint8)
        padded = np.zeros(payload.shape[:-1] + (code.N,), dtype=np.uint8)
        padded[..., : code.K] = payload
        target = code.syndrome(self.shift, padded).astype(np.int64)
        padded[..., code.K + self.pivots] = (target @ self.transform.T) % 2
        return padded
