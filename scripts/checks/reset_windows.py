#!/usr/bin/env python3
"""Fails when a timing check of the simulator's report names a watched register after the sweep starts."""

import argparse
import collections
import re
import sys

HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="timing check report of the simulation")
    parser.add_argument("--log", required=True, help="simulation log with the line 'sweep starts at N ps'")
    parser.add_argument("--scope", required=True, help="instance path of the design in the testbench")
    parser.add_argument("--watch", nargs="+", required=True, help="instance name prefixes inside the design")
    args = parser.parse_args()

    start = re.search(r"^sweep starts at (\d+) ps$", open(args.log).read(), re.M)
    if not start:
        sys.exit(f"FAIL reset windows: no sweep start in {args.log}")
    start = int(start.group(1))

    lines = open(args.report).read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit(f"FAIL reset windows: {args.report} has no timing check header")
    prefix = args.scope + "."
    counted = 0
    hits = collections.Counter()
    examples = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[1].startswith(prefix):
            sys.exit(f"FAIL reset windows: line {number} of {args.report} can't be read: {line}")
        if int(fields[0]) < start:
            continue
        counted += 1
        name = fields[1][len(prefix):]
        watched = next((pattern for pattern in args.watch if name.startswith(pattern)), None)
        if watched:
            hits[watched] += 1
            examples.setdefault(watched, f"{name} {fields[3]} at {fields[0]} ps, short by {fields[7]} ps")

    print(f"timing checks after {start} ps: {counted} violations, {sum(hits.values())} on watched registers")
    for pattern in args.watch:
        print(f"  {pattern}: {hits[pattern]}" + (f", first {examples[pattern]}" if hits[pattern] else ""))
    if hits:
        print("FAIL reset windows: the core reset reaches registers without reset inside their setup or hold window")
        sys.exit(1)
    print("PASS reset windows")


if __name__ == "__main__":
    main()
