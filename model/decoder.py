"""Bit-exact model of the differential binary decoder."""

from dataclasses import dataclass

import numpy as np

import ldpc_code as code

SLICES = 4
VISITS = code.COLUMNS // SLICES
MAX_ITERATIONS = 8
LLR_SCALE = 4
ACC_MIN = -64
ACC_MAX = 63


@dataclass
class DecodeResult:
    sent: np.ndarray  # (frames, N) decision bits
    iterations: np.ndarray
    converged: np.ndarray

    @property
    def payload(self):
        return self.sent[:, : code.K]


class State:
    """Accumulators, sent bits and check parities of a batch of frames."""

    def __init__(self, acc, sent, parity):
        self.acc = acc  # (frames, COLUMNS, Z) int16
        self.sent = sent  # (frames, COLUMNS, Z) uint8
        self.parity = parity  # (frames, CHECKS) uint8


def check_indices(shift):
    """Flat parity index (COLUMNS, ROWS, Z) of the check fed by each lane."""
    shift = np.asarray(shift, dtype=np.int64)
    lanes = np.arange(code.Z)
    rows = np.arange(code.ROWS)[None, :, None]
    return rows * code.Z + (lanes[None, None, :] - shift.T[:, :, None]) % code.Z


class Decoder:
    def __init__(self, shift, max_iterations=MAX_ITERATIONS):
        self.shift = np.asarray(shift, dtype=np.int64)
        self.max_iterations = max_iterations
        self.index = check_indices(self.shift)

    # PASSES

    def init_pass(self, llr):
        llr = np.asarray(llr, dtype=np.int16).reshape(-1, code.COLUMNS, code.Z)
        acc = LLR_SCALE * llr
        sent = (acc < 0).astype(np.uint8)
        parity = code.syndrome(self.shift, sent.reshape(len(sent), code.N))
        return State(acc, sent, parity)

    def visit(self, state, visit, active=None):
        """One iteration visit j of every frame; all four columns read one snapshot."""
        columns = np.arange(SLICES * visit, SLICES * visit + SLICES)
        index = self.index[columns]
        sent = state.sent[:, columns]

        # VOTE
        errors = state.parity[:, index] ^ sent[:, :, None, :]
        ones = errors.sum(axis=2, dtype=np.int16)
        acc = np.clip(state.acc[:, columns] + code.ROWS - 2 * ones, ACC_MIN, ACC_MAX)
        new_sent = (acc < 0).astype(np.uint8)
        if active is not None:
            keep = ~active[:, None, None]
            acc = np.where(keep, state.acc[:, columns], acc)
            new_sent = np.where(keep, sent, new_sent)
        flips = new_sent ^ sent
        state.acc[:, columns] = acc
        state.sent[:, columns] = new_sent

        # MERGE FLIPS
        for position in range(SLICES):
            state.parity[:, index[position]] ^= flips[:, position, None, :]

    def iteration_pass(self, state, active=None):
        for visit in range(VISITS):
            self.visit(state, visit, active)

    # FRAMES

    def decode(self, llr):
        llr = np.atleast_2d(llr)
        frames = len(llr)
        state = self.init_pass(llr)
        iterations = np.full(frames, self.max_iterations, dtype=np.int64)
        converged = np.zeros(frames, dtype=bool)

        done = ~state.parity.any(axis=1)
        iterations[done] = 0
        converged |= done
        for iteration in range(1, self.max_iterations + 1):
            if converged.all():
                break
            self.iteration_pass(state, active=~converged)
            done = ~converged & ~state.parity.any(axis=1)
            iterations[done] = iteration
            converged |= done

        sent = state.sent.reshape(frames, code.N).copy()
        return DecodeResult(sent, iterations, converged)


def visit_scalar(acc, sent, parity, shift, visit):
    """Plain-Python iteration visit on one frame, updating the nested lists in place."""
    snapshot = list(parity)
    flips = []
    for column in range(SLICES * visit, SLICES * visit + SLICES):
        for lane in range(code.Z):
            ones = 0
            for row in range(code.ROWS):
                check = row * code.Z + (lane - shift[row][column]) % code.Z
                ones += snapshot[check] ^ sent[column][lane]
            value = max(ACC_MIN, min(ACC_MAX, acc[column][lane] + code.ROWS - 2 * ones))
            bit = 1 if value < 0 else 0
            if bit != sent[column][lane]:
                flips.append((column, lane))
            acc[column][lane] = value
            sent[column][lane] = bit
    for column, lane in flips:
        for row in range(code.ROWS):
            parity[row * code.Z + (lane - shift[row][column]) % code.Z] ^= 1
