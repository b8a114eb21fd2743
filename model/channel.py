"""BPSK over AWGN and 4-bit LLR quantization."""

import numpy as np

import ldpc_code as code

ALPHA = 0.5
LLR_MIN = -8
LLR_MAX = 7


def noise_sigma(ebn0_db, rate=code.RATE):
    return np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0)))


def transmit(codewords, ebn0_db, rng):
    """Received samples for bits mapped 0 -> +1, 1 -> -1."""
    sigma = noise_sigma(ebn0_db)
    symbols = 1.0 - 2.0 * np.asarray(codewords, dtype=np.float64)
    return symbols + sigma * rng.standard_normal(symbols.shape)


def quantize(received, ebn0_db, alpha=ALPHA):
    channel_llr = 2.0 * received / noise_sigma(ebn0_db) ** 2
    return np.clip(np.rint(alpha * channel_llr), LLR_MIN, LLR_MAX).astype(np.int8)


def llrs(codewords, ebn0_db, rng, alpha=ALPHA):
    return quantize(transmit(codewords, ebn0_db, rng), ebn0_db, alpha)
