#!/usr/bin/env python3
"""Judge core_clk insertion delay and skew over every sink of the flat design, at one corner."""

import argparse
import sys


def read_pairs(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.strip().partition(" ")
            figures[key] = value
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="output folder of the flat timing session")
    parser.add_argument("--insertion-ps", type=float, required=True, help="top pin to any sink")
    parser.add_argument("--slice-pin-ps", type=float, required=True, help="top pin to a slice clock pin")
    parser.add_argument("--skew-ps", type=float, required=True, help="spread of arrivals over all sinks")
    args = parser.parse_args()

    try:
        stage = read_pairs(f"{args.dir}/timing.txt")
        corner = stage["corner"]
        early = stage["stage"] == "early"
        lines = open(f"{args.dir}/arrivals.txt").read().splitlines()
    except (OSError, KeyError) as error:
        print(f"FAIL clock: flat timing output unreadable ({error})")
        return 1

    # ARRIVALS
    sinks = []
    slice_pins = {}
    try:
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields[0].startswith("slice:"):
                slice_pins.setdefault(fields[0][6:], []).append(float(fields[2]))
            else:
                sinks.append((fields[0], fields[1], float(fields[2])))
    except (IndexError, ValueError):
        print(f"FAIL clock: unread line in arrivals.txt: '{line}'")
        return 1
    srams = [sink for sink in sinks if sink[1].startswith("fakeram")]
    if not sinks or not srams or len(slice_pins) != 4:
        print(f"FAIL clock: {len(sinks)} sinks, {len(srams)} SRAM clock pins, {len(slice_pins)} slice pins found")
        return 1

    latest = max(sinks, key=lambda sink: sink[2])
    earliest = min(sinks, key=lambda sink: sink[2])
    skew = latest[2] - earliest[2]
    inner = [sink for sink in sinks if sink[0].startswith("u_slice")]
    print(f"core_clk at {corner}: {len(sinks)} sinks ({len(srams)} SRAM clock pins, {len(inner)} inside slices)")
    print(f"  insertion {latest[2]:.1f} ps at {latest[0]} (limit {args.insertion_ps:.0f})")
    print(f"  skew {skew:.1f} ps, earliest {earliest[2]:.1f} ps at {earliest[0]} (limit {args.skew_ps:.0f})")
    worst_pin = 0.0
    for name, arrivals in sorted(slice_pins.items()):
        print(f"  {name} clock pin {min(arrivals):.1f} ps (limit {args.slice_pin_ps:.0f})")
        worst_pin = max(worst_pin, min(arrivals))

    if early:
        print("FAIL clock: not measured, the inputs are placed netlists with ideal clocks and no parasitics")
        return 1
    misses = []
    if latest[2] > args.insertion_ps:
        misses.append("insertion")
    if skew > args.skew_ps:
        misses.append("skew")
    if worst_pin > args.slice_pin_ps:
        misses.append("slice pin arrival")
    if misses:
        print(f"FAIL clock at {corner}: {', '.join(misses)} over the limit")
        return 1
    print(f"PASS clock at {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
