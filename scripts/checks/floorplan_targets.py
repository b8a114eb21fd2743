#!/usr/bin/env python3
"""Slice utilization and the top's channel widths, from the placed or final DEFs."""

import argparse
import re
import sys

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")


class TargetError(Exception):
    pass


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                match = SIZE.match(line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = None
    die = None
    rows = []
    components = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("ROW"):
                match = ROW.match(line)
                if not match:
                    raise TargetError(f"{path}: unread row '{line.strip()}'")
                rows.append([int(value) for value in match.groups()])
            else:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x), int(y), orientation))
    if units is None or die is None or not components:
        raise TargetError(f"{path}: no units, die area or placed components")
    return units, [value / units for value in die], rows, components


def slice_utilization(path, sizes, row_height):
    units, die, rows, components = read_def(path)
    if not rows:
        raise TargetError(f"{path}: no rows")
    west = min(row[0] for row in rows) / units
    south = min(row[1] for row in rows) / units
    east = max(row[0] + row[2] * row[4] for row in rows) / units
    north = max(row[1] for row in rows) / units + row_height
    core = (east - west) * (north - south)
    area = 0.0
    for name, master, *_ in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise TargetError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        area += width * height
    return 100.0 * area / core, area, core


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+([\d.]+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def channels(path, sizes):
    units, die, _, components = read_def(path)
    boxes = {}
    for name, master, x, y, orientation in components:
        if name in SLICES:
            width, height = sizes[master]
            if orientation not in ("N", "FN", "S", "FS"):
                raise TargetError(f"{name} is turned ({orientation})")
            boxes[name] = (x / units, y / units, x / units + width, y / units + height)
    if len(boxes) != len(SLICES):
        raise TargetError(f"{path}: found {', '.join(sorted(boxes)) or 'no slice'}")
    order = sorted(boxes, key=lambda name: boxes[name][0])
    widths = []
    for west, east in zip(order, order[1:]):
        gap = boxes[east][0] - boxes[west][2]
        widths.append((f"{west} to {east}", gap, {west, east} != {"u_slice1", "u_slice2"}))
    widths.append(("north", die[3] - max(box[3] for box in boxes.values()), True))
    widths.append(("south", min(box[1] for box in boxes.values()) - die[1], True))
    return widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="kit cell, SRAM and slice LEFs")
    parser.add_argument("--settings", required=True, help="the slice's flow settings, for the utilization band")
    parser.add_argument("--channel-um", type=float, required=True)
    args = parser.parse_args()

    failed = False
    try:
        sizes = read_sizes(args.lef)
        settings = read_settings(args.settings)
        target = settings["utilization_target"]
        low = settings["utilization_min"]
        high = settings["utilization_max"]

        # SLICE UTILIZATION
        share, area, core = slice_utilization(args.slice_def, sizes, settings["row_height"])
        inside = low <= share <= high
        print(f"slice utilization {share:.1f}% ({area:.0f} of {core:.0f} um2), target {target:.0f}%, "
              f"band {low:.0f} to {high:.0f}% {'ok' if inside else 'outside'}")
        failed |= not inside

        # CHANNELS
        for name, width, judged in channels(args.top_def, sizes):
            if not judged:
                print(f"{name}: {width:.3f} um, the core region")
                continue
            fits = 0 <= width <= args.channel_um
            print(f"channel {name}: {width:.3f} um (limit {args.channel_um:.0f}) {'ok' if fits else 'over'}")
            failed |= not fits
    except (OSError, KeyError, TargetError) as error:
        print(f"FAIL floorplan targets: {error}")
        return 1
    print("FAIL floorplan targets" if failed else "PASS floorplan targets")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
