#!/usr/bin/env python3
"""Sum the static IR drop of the slice and the top, from each level's sign-off report."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=report.json=SHARE_PCT")
    parser.add_argument("--total-pct", type=float, required=True)
    args = parser.parse_args()

    total = 0.0
    for entry in args.level:
        try:
            name, path, share = entry.split("=")
            share = float(share)
            with open(path) as handle:
                report = json.load(handle)
            drop = float(report["figures"]["ir_drop_pct"])
        except (ValueError, OSError, KeyError, TypeError) as error:
            print(f"FAIL IR: no ir_drop_pct for {entry} ({error})")
            return 1
        total += drop
        # Each level's own limit is judged by the sign-off run. It is shown here beside the sum.
        print(f"{name}: {drop:.2f}% (its share {share:.1f}%, verdict {report.get('verdict', 'unknown')})")

    print(f"sum over the levels {total:.2f}% (limit {args.total_pct:.1f}%)")
    if total > args.total_pct:
        print("FAIL IR sum")
        return 1
    print("PASS IR sum")
    return 0


if __name__ == "__main__":
    sys.exit(main())
