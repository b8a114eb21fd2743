"""Quasi-cyclic parity-check matrix of the Junebug-LDPC code and GF(2) helpers."""

from pathlib import Path

import numpy as np

# CODE SIZES
Z = 128
ROWS = 6
COLUMNS = 96
PAYLOAD_COLUMNS = 90
PARITY_COLUMNS = COLUMNS - PAYLOAD_COLUMNS
N = Z * COLUMNS
K = Z * PAYLOAD_COLUMNS
CHECKS = Z * ROWS
RATE = K / N

SHIFT_FILE = Path(__file__).with_name("shift_table.txt")


def load_shift(path=SHIFT_FILE):
    table = np.loadtxt(path, dtype=np.int64, ndmin=2)
    if table.shape != (ROWS, COLUMNS):
        raise ValueError(f"{path}: expected {ROWS}x{COLUMNS} shifts, found {table.shape}")
    return table


# 4-CYCLES

def four_cycles(shift):
    """Return every (r1, r2, c1, c2) with r1 < r2, c1 < c2 that closes a 4-cycle."""
    shift = np.asarray(shift, dtype=np.int64)
    found = []
    for r1 in range(shift.shape[0]):
        for r2 in range(r1 + 1, shift.shape[0]):
            diff = (shift[r1] - shift[r2]) % Z
            same = np.nonzero(diff[:, None] == diff[None, :])
            for c1, c2 in zip(*same):
                if c1 < c2:
                    found.append((r1, r2, int(c1), int(c2)))
    return found


# PARITY-CHECK MATRIX

def check_index(shift, column):
    """Check index (ROWS x Z) fed by lane i of a column, per block row."""
    lanes = np.arange(Z)
    return np.array([r * Z + (lanes - shift[r, column]) % Z for r in range(shift.shape[0])])


def dense_h(shift, columns=range(COLUMNS)):
    columns = list(columns)
    h = np.zeros((CHECKS, Z * len(columns)), dtype=np.uint8)
    lanes = np.arange(Z)
    for position, column in enumerate(columns):
        for r in range(ROWS):
            h[r * Z + (lanes - shift[r, column]) % Z, position * Z + lanes] = 1
    return h


def syndrome(shift, bits):
    """Parity of every check (..., CHECKS) for codewords of shape (..., N)."""
    bits = np.asarray(bits, dtype=np.uint8)
    blocks = bits.reshape(bits.shape[:-1] + (COLUMNS, Z))
    lanes = (np.arange(Z)[None, None, :] + np.asarray(shift)[:, :, None]) % Z
    gathered = blocks[..., np.arange(COLUMNS)[None, :, None], lanes]
    parity = np.bitwise_xor.reduce(gathered, axis=-2)
    return parity.reshape(bits.shape[:-1] + (CHECKS,))


# GF(2) ELIMINATION

def pack_rows(matrix):
    return np.packbits(np.asarray(matrix, dtype=np.uint8), axis=1, bitorder="little")


def gf2_reduce(matrix, pivot_columns=None):
    """Row-reduce a 0/1 matrix; return (reduced packed rows, pivot columns).

    Pivots are searched only in the first pivot_columns columns, so an
    identity appended on the right records the row operations.
    """
    rows = pack_rows(matrix).view(np.uint8).copy()
    height, width = matrix.shape
    pivots = []
    top = 0
    for column in range(width if pivot_columns is None else pivot_columns):
        if top == height:
            break
        byte, bit = divmod(column, 8)
        hits = np.nonzero((rows[top:, byte] >> bit) & 1)[0]
        if hits.size == 0:
            continue
        pick = top + hits[0]
        if pick != top:
            rows[[top, pick]] = rows[[pick, top]]
        others = np.nonzero((rows[:, byte] >> bit) & 1)[0]
        others = others[others != top]
        rows[others] ^= rows[top]
        pivots.append(column)
        top += 1
    return rows, pivots


def gf2_rank(matrix):
    return len(gf2_reduce(np.asarray(matrix, dtype=np.uint8))[1])


def parity_rank(shift):
    return gf2_rank(dense_h(shift, range(PAYLOAD_COLUMNS, COLUMNS)))
