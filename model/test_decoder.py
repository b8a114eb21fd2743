#!/usr/bin/env python3
"""Checks of the encoder, the channel quantizer and the bit-exact decoder."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import channel  # noqa: E402
import decoder  # noqa: E402
import encoder  # noqa: E402
import ldpc_code as code  # noqa: E402
from test_code import run  # noqa: E402

SHIFT = code.load_shift()
ENCODER = encoder.Encoder(SHIFT)
DECODER = decoder.Decoder(SHIFT)


def random_codewords(count, seed):
    rng = np.random.default_rng(seed)
    return ENCODER.encode(rng.integers(0, 2, (count, code.K), dtype=np.uint8))


def test_encoder_gives_codewords():
    words = random_codewords(32, 1)
    assert not code.syndrome(SHIFT, words).any()
    assert not words[:, ENCODER.free_variables].any()


def test_encoder_free_bits():
    assert ENCODER.free_variables.tolist() == [11775, 11903, 12031, 12159, 12287]


def test_syndrome_matches_dense_matrix():
    rng = np.random.default_rng(2)
    bits = rng.integers(0, 2, (2, code.N), dtype=np.uint8)
    dense = code.dense_h(SHIFT).astype(np.int64) @ bits.T.astype(np.int64) % 2
    assert np.array_equal(dense.T, code.syndrome(SHIFT, bits))


def test_quantizer_range_and_sign():
    rng = np.random.default_rng(3)
    words = random_codewords(4, 3)
    llr = channel.llrs(words, 4.0, rng)
    assert llr.min() >= -8 and llr.max() <= 7
    assert ((llr < 0) == words.astype(bool)).mean() > 0.95


def test_vector_visit_matches_scalar():
    rng = np.random.default_rng(4)
    for visit in (0, 7, 23):
        acc = rng.integers(-64, 64, (1, code.COLUMNS, code.Z)).astype(np.int16)
        acc[0, :, :4] = [-64, 63, -1, 0]
        sent = rng.integers(0, 2, (1, code.COLUMNS, code.Z), dtype=np.uint8)
        parity = rng.integers(0, 2, (1, code.CHECKS), dtype=np.uint8)
        scalar = (acc[0].tolist(), sent[0].tolist(), parity[0].tolist())

        state = decoder.State(acc.copy(), sent.copy(), parity.copy())
        DECODER.visit(state, visit)
        decoder.visit_scalar(*scalar, SHIFT.tolist(), visit)
        assert np.array_equal(state.acc[0], np.array(scalar[0]))
        assert np.array_equal(state.sent[0], np.array(scalar[1]))
        assert np.array_equal(state.parity[0], np.array(scalar[2]))


def test_parity_tracks_sent_bits():
    rng = np.random.default_rng(5)
    words = random_codewords(3, 5)
    state = DECODER.init_pass(channel.llrs(words, 5.0, rng))
    for visit in range(decoder.VISITS):
        DECODER.visit(state, visit)
        assert np.array_equal(state.parity, code.syndrome(SHIFT, state.sent.reshape(3, code.N)))


def test_clean_frame_converges_after_init():
    words = random_codewords(2, 6)
    llr = np.where(words == 1, -3, 5).astype(np.int8)
    result = DECODER.decode(llr)
    assert result.converged.all() and (result.iterations == 0).all()
    assert np.array_equal(result.payload, words[:, : code.K])


def test_noisy_frames_recover_payload():
    rng = np.random.default_rng(7)
    words = random_codewords(8, 7)
    result = DECODER.decode(channel.llrs(words, 6.5, rng))
    assert result.converged.all() and (result.iterations > 0).any()
    assert np.array_equal(result.payload, words[:, : code.K])


def test_batch_equals_single_frames():
    rng = np.random.default_rng(8)
    words = random_codewords(6, 8)
    llr = np.concatenate([channel.llrs(words[:3], 5.5, rng), channel.llrs(words[3:], 8.0, rng)])
    batch = DECODER.decode(llr)
    assert len(set(batch.iterations.tolist())) > 1
    for frame in range(len(llr)):
        alone = DECODER.decode(llr[frame : frame + 1])
        assert np.array_equal(alone.sent[0], batch.sent[frame])
        assert alone.iterations[0] == batch.iterations[frame]
        assert alone.converged[0] == batch.converged[frame]


def test_ceiling_frames_report_max_iterations():
    rng = np.random.default_rng(9)
    words = random_codewords(2, 9)
    result = decoder.Decoder(SHIFT, max_iterations=3).decode(channel.llrs(words, 3.0, rng))
    assert not result.converged.any() and (result.iterations == 3).all()


if __name__ == "__main__":
    sys.exit(1 if run(dict(globals())) else 0)
