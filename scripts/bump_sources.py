#!/usr/bin/env python3
"""Write the bump points of the top's IR analysis into its sign-off configuration.

Each rail has a bump array on a 50 um pitch. A bump is a 16 um pad over the M9 straps of its
rail, and it feeds every strap of that rail under the pad at three points along it. The strap
positions are read from the routed DEF, so the points always lie on straps of their own rail.
"""

import argparse
import re
import sys

BEGIN = "# BUMP POINTS (written by scripts/bump_sources.py)"
END = "# END OF BUMP POINTS"


def m9_straps(def_path):
    """Centre x (um) of each vertical M9 strap, by net."""
    straps = {"VDD": set(), "VSS": set()}
    net = None
    units = 1000.0
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                shape = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
                if shape and net in straps:
                    x0, _, x1, _ = (int(value) for value in shape.groups())
                    if x0 == x1:
                        straps[net].add(x0 / units)
    return {net: sorted(xs) for net, xs in straps.items()}


def points(straps, first_x, first_y, width, height, pitch, pad, along):
    result = []
    x = first_x
    while x < width:
        y = first_y
        while y < height:
            for strap in straps:
                if abs(strap - x) <= pad / 2:
                    for offset in along:
                        result.append((strap, y + offset))
            y += pitch
        x += pitch
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--vdd", type=float, nargs=2, required=True, help="centre of the first VDD bump, um")
    parser.add_argument("--vss", type=float, nargs=2, required=True, help="centre of the first VSS bump, um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    args = parser.parse_args()

    straps = m9_straps(args.def_path)
    along = (-6.0, 0.0, 6.0)
    lines = [BEGIN]
    for net, first in (("VDD", args.vdd), ("VSS", args.vss)):
        found = points(straps[net], first[0], first[1], args.width, args.height, args.pitch, args.pad, along)
        if not found:
            print(f"no {net} strap under any bump", file=sys.stderr)
            return 1
        lines.append(f"sources.{net} = [")
        for index in range(0, len(found), 6):
            row = ", ".join(f'["M9", {x:.2f}, {y:.1f}]' for x, y in found[index:index + 6])
            lines.append(f"  {row},")
        lines.append("]")
        print(f"{net}: {len(found)} points on {len(straps[net])} straps")
    lines.append(END)

    text = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        print(f"{args.config} has no bump point block", file=sys.stderr)
        return 1
    text = pattern.sub(lambda _: "\n".join(lines), text)
    with open(args.config, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
