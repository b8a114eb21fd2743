#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF or netlist."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
INSTANCE = re.compile(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+\S")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    found = []
    with open(path) as handle:
        if path.endswith(".def"):
            inside = False
            for line in handle:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    return found
                elif inside:
                    match = COMPONENT.match(line)
                    if match:
                        found.append(match.group(2))
            raise ValueError("no COMPONENTS section")
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                found.append(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="one DEF or netlist for each level")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    failed = False
    for path in args.files:
        try:
            names = masters(path)
        except (OSError, ValueError) as error:
            print(f"FAIL SLVT: {path}: {error}")
            failed = True
            continue
        cells = [name for name in names if re.search(r"_ASAP7_75t_(R|L|SL)$", name) and not PHYSICAL.match(name)]
        if not cells:
            print(f"FAIL SLVT: {path}: no standard cells")
            failed = True
            continue
        slvt = sum(1 for name in cells if name.endswith("_SL"))
        share = 100.0 * slvt / len(cells)
        verdict = "ok" if share <= args.limit_pct else "over"
        print(f"{path}: {slvt} SLVT of {len(cells)} cells, {share:.1f}% (limit {args.limit_pct:.0f}%) {verdict}")
        failed |= share > args.limit_pct
    print("FAIL SLVT share" if failed else "PASS SLVT share")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
