#!/usr/bin/env python3
"""Judge setup and hold slack of the flat design across the hierarchy, at one corner."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="output folder of the flat timing session")
    args = parser.parse_args()

    figures = {}
    try:
        with open(f"{args.dir}/timing.txt") as handle:
            for line in handle:
                key, value = line.split()
                figures[key] = value
        corner = figures["corner"]
        early = figures["stage"] == "early"
        setup = float(figures["setup_wns_ps"])
        hold = float(figures["hold_wns_ps"])
        total = float(figures["setup_tns_ps"])
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL flat slack: timing.txt unreadable ({error})")
        return 1

    print(f"flat timing at {corner}: setup WNS {setup:.1f} ps, TNS {total / 1000:.2f} ns, hold WNS {hold:.1f} ps")
    if early:
        print("note: placed netlists with ideal clocks and no parasitics, so these figures are estimates")
    if setup < 0 or hold < 0:
        print(f"FAIL flat slack at {corner}")
        return 1
    print(f"PASS flat slack at {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
