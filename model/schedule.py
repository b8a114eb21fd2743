#!/usr/bin/env python3
"""Cycle-level model of the five-slot schedule, the frame buffers and the packer."""

import argparse
from dataclasses import dataclass, field

PASS_CYCLES = 120
SLOTS = 5
VISITS = 24
MAX_ITERATIONS = 8
LLR_BEATS = 192
PAYLOAD_WORDS = 45
BEATS_PER_WORD = 4
PAYLOAD_BEATS = PAYLOAD_WORDS * BEATS_PER_WORD
LLR_BUFFERS = 2
DECISION_BUFFERS = 2
PREFETCH_WORDS = 2
WARM_UP = 5


class Deadlock(RuntimeError):
    pass


@dataclass
class Frame:
    converge_pass: int | None  # syndrome zero after this pass (0 is the init pass), None for never
    sequence: int = -1
    staged: int = -1  # cycle of the last LLR beat
    slot: int = -1
    init_pass: int = -1
    drain_pass: int = -1
    buffer: int = -1
    iterations: int = -1
    converged: bool = False
    word_written: list = field(default_factory=list)
    first_beat: int = -1
    last_beat: int = -1

    def retired(self, pass_index, max_iterations):
        """Retirement as seen by the decision made before pass_index."""
        completed = pass_index - 1 - self.init_pass
        if self.converge_pass is not None and self.converge_pass < max_iterations:
            if pass_index >= self.init_pass + self.converge_pass + 2:
                return True
        return completed >= max_iterations

    def final_status(self, max_iterations):
        if self.converge_pass is not None and self.converge_pass <= max_iterations:
            return self.converge_pass, True
        return max_iterations, False


@dataclass
class PassRecord:
    index: int
    modes: list
    inits: int = 0
    drains: int = 0


class Schedule:
    def __init__(self, converge_passes, pay_ready=None, llr_valid=None, max_iterations=MAX_ITERATIONS,
                 in_order=True):
        self.in_order = in_order
        self.frames = [Frame(converge) for converge in converge_passes]
        self.pay_ready = pay_ready or (lambda cycle: True)
        self.llr_valid = llr_valid or (lambda cycle: True)
        self.max_iterations = max_iterations
        self.passes = []
        self.outputs = []

    # LLR INPUT

    def _accept_beat(self, cycle):
        if self.next_input == len(self.frames) or not self.llr_valid(cycle):
            return
        if self.filling is None:
            if not self.free_llr_buffers:
                return
            self.filling = [self.free_llr_buffers.pop(0), 0]
        self.filling[1] += 1
        if self.filling[1] == LLR_BEATS:
            frame = self.frames[self.next_input]
            frame.sequence = self.next_input
            frame.staged = cycle
            self.staged.append((frame, self.filling[0]))
            self.next_input += 1
            self.filling = None

    # PASS DECISIONS

    def _decide(self, pass_index, cycle):
        record = PassRecord(pass_index, ["idle"] * SLOTS)
        self.passes.append(record)
        undrained = [frame for frame in self.slots if frame is not None]
        drain_slot = None

        # DRAIN IN ARRIVAL ORDER
        if not self.in_order:
            undrained = [frame for frame in undrained if frame.retired(pass_index, self.max_iterations)]
        if undrained:
            oldest = min(undrained, key=lambda frame: frame.sequence)
            free = [b for b, until in enumerate(self.decision_free_at) if until is not None and until <= cycle]
            if oldest.retired(pass_index, self.max_iterations) and free:
                oldest.buffer = free[0]
                self.decision_free_at[free[0]] = None
                oldest.drain_pass = pass_index
                oldest.iterations, oldest.converged = oldest.final_status(self.max_iterations)
                drain_slot = oldest.slot
                self.slots[drain_slot] = None
                record.modes[drain_slot] = "drain"
                record.drains += 1
                self._plan_drain(oldest, pass_index)

        # INIT INTO THE LOWEST USABLE SLOT
        ready = [entry for entry in self.staged if entry[0].staged < cycle]
        targets = [slot for slot in range(SLOTS) if self.slots[slot] is None]
        if ready and targets:
            frame, buffer = ready[0]
            self.staged.remove(ready[0])
            slot = targets[0]
            frame.slot = slot
            frame.init_pass = pass_index
            self.slots[slot] = frame
            record.modes[slot] = "drain+init" if slot == drain_slot else "init"
            record.inits += 1
            self.llr_release.append((pass_index * PASS_CYCLES + (VISITS - 1) * SLOTS + slot + 1, buffer))

        for slot, frame in enumerate(self.slots):
            if frame is not None and record.modes[slot] == "idle" and frame.init_pass != pass_index:
                record.modes[slot] = "retired" if frame.retired(pass_index, self.max_iterations) else "iterate"

    def _plan_drain(self, frame, pass_index):
        # Words 2j and 2j+1 are written at E+4 and E+5 of visit j, one write port per buffer.
        frame.word_written = []
        for word in range(PAYLOAD_WORDS):
            issue = pass_index * PASS_CYCLES + SLOTS * (word // 2) + frame.slot
            frame.word_written.append(issue + 4 + word % 2)
        self.drain_queue.append(frame)
        self.writes.update((frame.buffer, when) for when in frame.word_written)

    # PACKER

    def _pack(self, cycle):
        if self.words and self.words[0][1] <= cycle:
            frame, _, beats = self.words[0]
            if self.pay_ready(cycle):
                beat = PAYLOAD_BEATS - beats - sum(w[2] for w in self.words[1:] if w[0] is frame) - self._unread(frame)
                if beat == 0:
                    frame.first_beat = cycle
                    self.outputs.append(frame)
                self.words[0][2] -= 1
                if self.words[0][2] == 0:
                    self.words.pop(0)
                if beat == PAYLOAD_BEATS - 1:
                    frame.last_beat = cycle
                    self.decision_free_at[frame.buffer] = cycle + 1

        # READ AHEAD
        if not self.drain_queue or len(self.words) >= PREFETCH_WORDS:
            return
        frame = self.drain_queue[0]
        word = self.read_word
        if frame.word_written[word] < cycle and (frame.buffer, cycle) not in self.writes:
            self.words.append([frame, cycle + 1, BEATS_PER_WORD])
            self.read_word += 1
            if self.read_word == PAYLOAD_WORDS:
                self.drain_queue.pop(0)
                self.read_word = 0

    def _unread(self, frame):
        if self.drain_queue and self.drain_queue[0] is frame:
            return (PAYLOAD_WORDS - self.read_word) * BEATS_PER_WORD
        if frame in self.drain_queue:
            return PAYLOAD_BEATS
        return 0

    # RUN

    def run(self, limit_cycles=None):
        limit_cycles = limit_cycles or (len(self.frames) + 20) * 20 * PASS_CYCLES
        self.slots = [None] * SLOTS
        self.staged = []
        self.filling = None
        self.free_llr_buffers = list(range(LLR_BUFFERS))
        self.llr_release = []
        self.next_input = 0
        self.decision_free_at = [0] * DECISION_BUFFERS
        self.drain_queue = []
        self.writes = set()
        self.words = []
        self.read_word = 0

        for cycle in range(limit_cycles):
            for entry in [e for e in self.llr_release if e[0] == cycle]:
                self.llr_release.remove(entry)
                self.free_llr_buffers.append(entry[1])
            if cycle % PASS_CYCLES == 0:
                self._decide(cycle // PASS_CYCLES, cycle)
            self._accept_beat(cycle)
            self._pack(cycle)
            if self.frames and self.frames[-1].last_beat >= 0:
                self.cycles = cycle + 1
                return self
        done = sum(frame.last_beat >= 0 for frame in self.frames)
        raise Deadlock(f"{done} of {len(self.frames)} frames out after {limit_cycles} cycles")

    # RESULTS

    def starts(self):
        return [frame.first_beat for frame in self.outputs]

    def frame_cycles(self, warm_up=WARM_UP):
        starts = self.starts()
        rotations = (len(starts) - 1 - warm_up) // SLOTS
        if rotations < 1:
            raise ValueError("too few output frames for one rotation after the warm-up")
        span = SLOTS * rotations
        return (starts[warm_up + span] - starts[warm_up]) / span

    def check(self):
        """Rule violations of the finished run, as a list of strings."""
        faults = []
        if [frame.sequence for frame in self.outputs] != list(range(len(self.frames))):
            faults.append("frames left out of arrival order")
        for record in self.passes:
            if record.inits > 1 or record.drains > 1:
                faults.append(f"pass {record.index}: {record.inits} inits, {record.drains} drains")
        for frame in self.frames:
            if frame.last_beat - frame.first_beat + 1 < PAYLOAD_BEATS:
                faults.append(f"frame {frame.sequence}: payload shorter than {PAYLOAD_BEATS} cycles")
        return faults


def ceiling_run(frames=40, pay_ready=None):
    return Schedule([None] * frames, pay_ready=pay_ready).run()


def stalled_pattern(period, ready_cycles):
    return lambda cycle: cycle % period < ready_cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frames", type=int, default=40)
    args = parser.parse_args()

    run = ceiling_run(args.frames)
    starts = run.starts()
    gaps = [b - a for a, b in zip(starts, starts[1:])]
    print(f"ceiling, {args.frames} frames: frame_cycles {run.frame_cycles():.1f}")
    print(f"  output spacing after warm-up: {gaps[WARM_UP:WARM_UP + SLOTS]}")
    print(f"  faults: {run.check() or 'none'}")

    pattern = [None, 0, 0, 1, None, 0, 8, 2, None, None, 0, 0]
    run = Schedule(pattern, pay_ready=stalled_pattern(7, 2)).run()
    print(f"late-frame case, pay_ready 2 of 7: {run.cycles} cycles, faults: {run.check() or 'none'}")
    for frame in run.frames:
        print(f"  frame {frame.sequence}: slot {frame.slot} init pass {frame.init_pass} "
              f"drain pass {frame.drain_pass} buffer {frame.buffer} first beat {frame.first_beat}")


if __name__ == "__main__":
    main()
