#!/usr/bin/env python3
"""Checks of the schedule model: ceiling throughput, drain order and back-pressure."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import schedule  # noqa: E402
from test_code import run  # noqa: E402

LATE_FRAME = [None, 0, 0, 1, None, 0, 8, 2, None, None, 0, 0]


def test_ceiling_reaches_216():
    result = schedule.ceiling_run(40)
    assert result.frame_cycles() == 216
    assert result.check() == []


def test_ceiling_spacing_repeats_every_five_frames():
    starts = schedule.ceiling_run(40).starts()
    gaps = [b - a for a, b in zip(starts, starts[1:])][schedule.WARM_UP:]
    assert all(gaps[k] == gaps[k + 5] for k in range(len(gaps) - 5))
    assert sum(gaps[:5]) == 5 * 216 and min(gaps) >= schedule.PAYLOAD_BEATS


def test_sixteen_frame_workload_measures_216():
    assert schedule.ceiling_run(16).frame_cycles() == 216


def test_late_frame_keeps_order_under_back_pressure():
    for ready in (schedule.stalled_pattern(7, 2), schedule.stalled_pattern(3000, 200), None):
        result = schedule.Schedule(LATE_FRAME, pay_ready=ready).run()
        assert result.check() == []
        assert result.frames[1].drain_pass > result.frames[0].drain_pass


def test_retired_frames_wait_in_their_slots():
    result = schedule.Schedule(LATE_FRAME).run()
    early = result.frames[1]
    assert early.retired(early.init_pass + 2, schedule.MAX_ITERATIONS)
    assert not early.retired(early.init_pass + 1, schedule.MAX_ITERATIONS)
    assert early.drain_pass == result.frames[0].drain_pass + 1


def test_status_follows_convergence():
    result = schedule.Schedule(LATE_FRAME).run()
    status = [(frame.iterations, frame.converged) for frame in result.frames]
    assert status[:4] == [(8, False), (0, True), (0, True), (1, True)]
    assert status[6] == (8, True)


def test_out_of_order_drain_is_caught():
    result = schedule.Schedule(LATE_FRAME, pay_ready=schedule.stalled_pattern(7, 2), in_order=False).run()
    assert "frames left out of arrival order" in result.check()


if __name__ == "__main__":
    sys.exit(1 if run(dict(globals())) else 0)
