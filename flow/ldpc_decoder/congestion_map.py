#!/usr/bin/env python3
"""Picture of global-route demand from a guide file, as the share of each tile's tracks in use."""

import argparse
import subprocess
import sys

# Routing pitches of the kit across each layer's direction, in um.
PITCH = {"M2": 0.270 / 7, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = {"M2", "M4", "M6"}


def read_guides(path):
    guides = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                guides.append((*[int(value) for value in fields[:4]], fields[4]))
    return guides


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width, um")
    parser.add_argument("--height", type=float, required=True, help="die height, um")
    parser.add_argument("--tile", type=float, default=5.4, help="tile edge, um")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    guides = read_guides(args.guides)
    if not guides:
        print(f"no guides in {args.guides}")
        return 1
    columns = int(args.width / args.tile) + 1
    rows = int(args.height / args.tile) + 1
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
    tile = args.tile * args.units
    for x1, y1, x2, y2, layer in guides:
        # A guide one tile long is a pin or via access, not a wire along the layer.
        along = x2 - x1 if layer in HORIZONTAL else y2 - y1
        if along <= tile:
            continue
        grid = demand[layer]
        for row in range(int(y1 // tile), min(rows, int((y2 - 1) // tile) + 1)):
            for column in range(int(x1 // tile), min(columns, int((x2 - 1) // tile) + 1)):
                grid[row][column] += 1

    # The worst layer of each tile sets its colour: black when idle, red at full, white over.
    tracks = {layer: args.tile / pitch for layer, pitch in PITCH.items()}
    worst = 0.0
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            share = max(demand[layer][row][column] / tracks[layer] for layer in PITCH)
            worst = max(worst, share)
            red = min(255, int(255 * share))
            other = 0 if share <= 1.0 else min(255, int(255 * (share - 1.0) * 4))
            line.append(f"{red} {other} {other}")
        pixels.append(" ".join(line))
    ppm = args.guides + ".ppm"
    with open(ppm, "w") as handle:
        handle.write(f"P3\n{columns} {rows}\n255\n" + "\n".join(pixels) + "\n")
    subprocess.run(["convert", ppm, "-scale", "400%", args.out], check=True)
    print(f"{len(guides)} guides, {columns} x {rows} tiles of {args.tile} um, busiest tile {100 * worst:.0f}% of its tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
