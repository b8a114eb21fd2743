#!/usr/bin/env python3
"""Frame and bit error rates of the decoder model against Eb/N0."""

import argparse
from concurrent.futures import ProcessPoolExecutor

import numpy as np

import channel
import decoder
import encoder
import ldpc_code as code

BATCH = 100


def simulate(job):
    ebn0, seed, frames, alpha = job
    shift = code.load_shift()
    rng = np.random.default_rng(seed)
    words = encoder.Encoder(shift).encode(rng.integers(0, 2, (frames, code.K), dtype=np.uint8))
    result = decoder.Decoder(shift).decode(channel.llrs(words, ebn0, rng, alpha))
    wrong = result.payload != words[:, : code.K]
    return ebn0, int(wrong.any(axis=1).sum()), int(wrong.sum()), int(result.iterations.sum()), frames


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ebn0", type=float, nargs="+", default=[5.0, 5.25, 5.5, 5.75, 6.0, 6.25, 6.5, 7.0])
    parser.add_argument("--frames", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--alpha", type=float, default=channel.ALPHA)
    parser.add_argument("--processes", type=int, default=3)
    args = parser.parse_args()

    jobs = []
    for point, ebn0 in enumerate(args.ebn0):
        for batch in range(0, args.frames, BATCH):
            seed = [args.seed, point, batch]
            jobs.append((ebn0, seed, min(BATCH, args.frames - batch), args.alpha))

    totals = {ebn0: np.zeros(4, dtype=np.int64) for ebn0 in args.ebn0}
    with ProcessPoolExecutor(args.processes) as pool:
        for ebn0, frame_errors, bit_errors, iterations, frames in pool.map(simulate, jobs):
            totals[ebn0] += [frame_errors, bit_errors, iterations, frames]

    print(f"alpha {args.alpha}, {args.frames} frames per point, seed {args.seed}")
    print(f"{'Eb/N0 (dB)':>10} {'frames':>7} {'errors':>7} {'FER':>9} {'BER':>9} {'mean it':>8}")
    for ebn0 in args.ebn0:
        frame_errors, bit_errors, iterations, frames = totals[ebn0]
        print(f"{ebn0:>10.2f} {frames:>7} {frame_errors:>7} {frame_errors / frames:>9.2e} "
              f"{bit_errors / (frames * code.K):>9.2e} {iterations / frames:>8.2f}")


if __name__ == "__main__":
    main()
