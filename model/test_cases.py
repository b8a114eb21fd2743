#!/usr/bin/env python3
"""Read the committed case sets back and check them against the decoder model."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import decoder  # noqa: E402
import ldpc_code as code  # noqa: E402
import make_cases  # noqa: E402
import schedule  # noqa: E402
from test_code import run  # noqa: E402


def read_hex(folder, name):
    lines = (folder / name).read_text().splitlines()
    assert lines[0] == make_cases.HEADER.strip()
    return [int(line, 16) for line in lines[1:]]


def read_set(name):
    folder = make_cases.CASES / name
    count = read_hex(folder, "frames.hex")[0]
    beats = read_hex(folder, "llr.hex")
    words = read_hex(folder, "payload.hex")
    status = read_hex(folder, "status.hex")
    assert len(beats) == 192 * count and len(words) == 180 * count and len(status) == count

    # LLR BEATS
    llr = np.zeros((count, code.COLUMNS, code.Z), dtype=np.int8)
    for frame in range(count):
        for beat in range(192):
            value = beats[192 * frame + beat]
            for k in range(64):
                nibble = value >> (4 * k) & 0xF
                llr[frame, beat // 2, 64 * (beat % 2) + k] = nibble - 16 if nibble & 8 else nibble

    # PAYLOAD BEATS
    payload = np.zeros((count, code.K), dtype=np.uint8)
    for frame in range(count):
        for beat in range(180):
            value = words[180 * frame + beat]
            payload[frame, 64 * beat : 64 * beat + 64] = [value >> k & 1 for k in range(64)]
    return llr.reshape(count, code.N), payload, status


def check_set(name):
    llr, payload, status = read_set(name)
    result = decoder.Decoder(code.load_shift()).decode(llr)
    assert np.array_equal(result.payload, payload)
    for frame, byte in enumerate(status):
        assert byte & 1 == result.converged[frame]
        assert byte >> 1 & 0xF == result.iterations[frame]
        assert byte >> 5 == frame % 8
    return llr, result


def test_workload_runs_at_ceiling():
    llr, result = check_set("workload")
    assert len(llr) >= 16
    assert not result.converged.any() and (result.iterations == 8).all()


def test_clean_frames_converge_after_init():
    llr, result = check_set("clean")
    assert len(llr) >= 10
    assert result.converged.all() and (result.iterations == 0).all()


def test_mixed_has_early_frames_behind_ceiling_frames():
    llr, result = check_set("mixed")
    assert len(llr) >= 20
    ceiling = ~result.converged
    assert (ceiling[:-2] & result.converged[1:-1] & result.converged[2:]).any()
    assert (result.converged & (result.iterations == 0)).any()
    assert (result.converged & (result.iterations == 8)).any()


def test_mixed_set_schedule():
    _, result = check_set("mixed")
    passes = [int(i) if c else None for i, c in zip(result.iterations, result.converged)]
    for ready in (None, schedule.stalled_pattern(5, 1)):
        timing = schedule.Schedule(passes, pay_ready=ready).run()
        assert timing.check() == []
        assert [f.iterations for f in timing.frames] == result.iterations.tolist()
        assert [f.converged for f in timing.frames] == result.converged.tolist()


if __name__ == "__main__":
    sys.exit(1 if run(dict(globals())) else 0)
