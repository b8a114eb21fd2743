#!/usr/bin/env python3
"""Picture of the area that an ECO changed, with the added, removed or used cells marked."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Design, LayoutError, placed_box, read_lef  # noqa: E402

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MARGIN_UM = 15.0
COLOURS = {"released": (170, 170, 170), "added": (215, 25, 28), "removed": (33, 102, 172),
           "macro": (60, 60, 76), "wire": (0, 140, 70), "background": (247, 247, 242)}


def net_segments(def_path, names):
    """Straight segments, in um, of the routed wires of the named nets."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("END NETS")]
    segments = []
    found = set()
    for block in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        found.add(match.group(1).replace("\\", ""))
        for route in re.split(r"\b(?:ROUTED|NEW)\s+", block)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", route):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            segments += list(zip(points, points[1:]))
    missing = set(names) - found
    if missing:
        raise LayoutError("no wires of %d nets, such as %s" % (len(missing), sorted(missing)[0]))
    return segments


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="DEF after the ECO")
    parser.add_argument("--start-def", required=True, help="DEF before the ECO")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--whole", action="store_true", help="draw the whole die, not the changed area")
    parser.add_argument("--added-text", default="added by the ECO")
    parser.add_argument("--least-pixels", type=int, default=1, help="smallest size of an added cell, pixels")
    parser.add_argument("--window", nargs=4, type=float, help="x0 y0 x1 y1 of the area drawn, um")
    parser.add_argument("--marked", help="file of instances to mark as changed, for a change without new cells")
    parser.add_argument("--nets", help="file of nets whose wires are drawn")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        lef_files = []
        for pattern in args.lef:
            lef_files += sorted(glob.glob(pattern))
        sizes, _ = read_lef(lef_files)
        after = Design(args.def_path)
        before = Design(args.start_def)
        added = [component for name, component in after.components.items()
                 if name not in before.components and not component.master.startswith(PHYSICAL)]
        if args.marked:
            marked = set(open(args.marked).read().split())
            added = [component for name, component in after.components.items() if name in marked]
            if len(added) != len(marked):
                raise LayoutError("%d of %d marked cells are not in the DEF" % (len(marked) - len(added), len(marked)))
        segments = net_segments(args.def_path, set(open(args.nets).read().split())) if args.nets else []
        removed = [component for name, component in before.components.items()
                   if name not in after.components and not component.master.startswith(PHYSICAL)]
        if not added:
            raise LayoutError("no cell was added")
        # The window holds the middle four fifths of the changed cells; buffers on long nets of
        # the change can lie far from the rest.
        boxes = [placed_box(component, sizes) for component in added + removed]
        xs = numpy.array([(box[0] + box[2]) / 2 for box in boxes])
        ys = numpy.array([(box[1] + box[3]) / 2 for box in boxes])
        x0 = max(after.die[0], numpy.percentile(xs, 10) - MARGIN_UM)
        y0 = max(after.die[1], numpy.percentile(ys, 10) - MARGIN_UM)
        x1 = min(after.die[2], numpy.percentile(xs, 90) + MARGIN_UM)
        y1 = min(after.die[3], numpy.percentile(ys, 90) + MARGIN_UM)
        if args.whole:
            x0, y0, x1, y1 = after.die
        if args.window:
            x0, y0, x1, y1 = args.window
        inside = sum(1 for x, y in zip(xs, ys) if x0 <= x <= x1 and y0 <= y <= y1)
        scale = args.width / (x1 - x0)
        height = max(1, int(round((y1 - y0) * scale)))
        picture = numpy.zeros((height, args.width, 3), dtype=numpy.uint8)
        picture[:, :] = COLOURS["background"]

        def fill(box, colour, outline=False, least=1):
            left = int(numpy.clip((box[0] - x0) * scale, 0, args.width - 1))
            right = int(numpy.clip(numpy.ceil((box[2] - x0) * scale), left + least, args.width))
            top = int(numpy.clip((y1 - box[3]) * scale, 0, height - 1))
            bottom = int(numpy.clip(numpy.ceil((y1 - box[1]) * scale), top + least, height))
            if outline:
                picture[top, left:right] = colour
                picture[bottom - 1, left:right] = colour
                picture[top:bottom, left] = colour
                picture[top:bottom, right - 1] = colour
            else:
                picture[top:bottom, left:right] = colour

        added_names = {component.name for component in added}
        for component in after.components.values():
            if component.master.startswith(PHYSICAL) or component.name in added_names:
                continue
            box = placed_box(component, sizes)
            if box[2] < x0 or box[0] > x1 or box[3] < y0 or box[1] > y1:
                continue
            fill(box, COLOURS["macro"] if (box[2] - box[0]) > 10 else COLOURS["released"])
        for (ax, ay), (bx, by) in segments:
            fill((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)), COLOURS["wire"])
        for component in added:
            fill(placed_box(component, sizes), COLOURS["added"], least=args.least_pixels)
        for component in removed:
            fill(placed_box(component, sizes), COLOURS["removed"], outline=True)
    except (OSError, LayoutError) as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 1

    legend = ["-font", "DejaVu-Sans", "-pointsize", "11"]
    keys = [("released", "released cells"), ("added", args.added_text)]
    if segments:
        keys.append(("wire", "wires routed again"))
    if removed:
        keys.append(("removed", "removed by the ECO (outline)"))
    for index, (key, text) in enumerate(keys):
        x = 8 + index * 200
        legend += ["-fill", "#%02x%02x%02x" % COLOURS[key], "-draw", f"rectangle {x},{height + 6} {x + 15},{height + 16}",
                   "-fill", "#202020", "-annotate", f"+{x + 21}+{height + 4}", text]
    legend += ["-fill", "#505050", "-pointsize", "10", "-annotate", f"+8+{height + 24}",
               f"{args.label}; window {x0:.0f}-{x1:.0f} um by {y0:.0f}-{y1:.0f} um"]
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6\n{args.width} {height}\n255\n".encode())
        raw.write(picture.tobytes())
        raw.flush()
        subprocess.run(["convert", raw.name, "-background", "white", "-gravity", "south", "-splice", "0x42",
                        "-gravity", "northwest", *legend, "-strip", "+dither", "-colors", "64", f"PNG8:{args.out}"],
                       check=True)
    print(f"{len(added)} cells added, {len(removed)} removed, {inside} of them in the window {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um; "
          f"wrote {args.out}, {args.width} x {height + 42} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
