#!/usr/bin/env python3
"""Picture of the top's placement with each slice's placement drawn in, coloured by unit."""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys
import tempfile

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Design, LayoutError, block_transform, placed_box, read_lef  # noqa: E402

# UNITS
# Each entry is (key, legend text, colour, second colour or None). The second colour tells
# alternate members of a unit apart, such as the even and odd lane groups.
UNITS = [
    ("lanes", "lane groups", "#1b9e4b", "#91d48c"),
    ("shifters", "cyclic shifters", "#2166ac", "#92c5de"),
    ("init", "init stage", "#f08c00", None),
    ("visit", "visit control", "#d7191c", None),
    ("store", "parity store", "#7b3294", None),
    ("controller", "controller", "#8c510a", None),
    ("stager", "LLR stager", "#17a6a6", None),
    ("packer", "output packer", "#e7298a", None),
    ("apb", "APB, counters, resets", "#e6c619", None),
    ("clock", "clock tree", "#000000", None),
    ("ports", "ports, feedthroughs", "#8d99ae", None),
    ("other", "not assigned", "#cccccc", None),
    ("sram", "SRAMs", "#3c3c4c", None),
]
UNIT_INDEX = {key: index for index, (key, *_) in enumerate(UNITS)}

# Instance names by unit, in the slice and at the top. A shade of None takes the parity of the
# number that the pattern captures, so neighbouring lane groups differ.
SLICE_RULES = [
    (r"u_group(\d)\.", "lanes", None),
    (r"g_forward\[", "shifters", 0),
    (r"g_inverse\[", "shifters", 1),
    (r"u_init_stage\.", "init", 0),
    (r"u_control\.", "visit", 0),
]
TOP_RULES = [
    (r"u_parity_store\.", "store", 0),
    (r"u_controller\.", "controller", 0),
    (r"u_llr_stager\.", "stager", 0),
    (r"u_output_packer\.", "packer", 0),
    (r"(u_apb_regs|u_counters|u_core_reset_sync|u_apb_reset_sync|u_enable_sync|g_max_iterations_sync)\b", "apb", 0),
]
CLOCK = re.compile(r"^(clkbuf|clkload|clkinv|clk_)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SRAM_MASTER = re.compile(r"^fakeram")

# Pins that tie units together without belonging to either: scan, clock and enables.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "ENA"}
LARGEST_NET = 24                # wider nets are selects, enables or resets and name no unit
FULL_COVER = 0.5                # share of a pixel covered by cells that is drawn at full colour


def name_unit(name, rules):
    for pattern, unit, shade in rules:
        match = re.match(pattern, name)
        if match:
            return unit, int(match.group(1)) % 2 if shade is None else shade
    return None


def assign_units(design, rules, blocks, outputs):
    """Unit and shade of every cell. A cell without a unit in its name takes the most common unit
    of the cells that its outputs drive, which puts logic with the registers it feeds. Cells
    that drive nothing with a unit then take the most common unit of any cell on their nets."""
    labels = {}
    spreading = {}
    for name, component in design.components.items():
        if PHYSICAL.match(component.master) or name in blocks:
            continue
        if CLOCK.match(name):
            labels[name] = ("clock", 0)
            continue
        unit = name_unit(name, rules)
        if unit:
            labels[name] = unit
            spreading[name] = unit

    # Ports and the pins of hardened blocks count as cells of their own unit, so that feedthrough
    # buffers and ties, which lead only to them, are told apart.
    spreading["PIN"] = ("ports", 0)
    for name in blocks:
        spreading[name] = ("ports", 0)
    loads = collections.defaultdict(list)
    neighbours = collections.defaultdict(list)
    for connections in design.nets.values():
        members = [(inst, pin) for inst, pin in connections
                   if pin not in SKIPPED_PINS and (inst in design.components or inst == "PIN")]
        if len(members) > LARGEST_NET:
            continue
        drivers = [inst for inst, pin in members if inst != "PIN" and pin in outputs[design.components[inst].master]]
        sinks = [inst for inst, pin in members if inst not in drivers]
        for inst in drivers:
            loads[inst].extend(sinks)
        for inst, _ in members:
            neighbours[inst].extend(other for other, _ in members if other != inst)

    pending = [name for name, component in design.components.items()
               if name not in labels and name not in blocks and not PHYSICAL.match(component.master)]
    rounds = 0
    for links in (loads, neighbours):
        while pending:
            rounds += 1
            found = {}
            for name in pending:
                tally = collections.Counter(spreading[other] for other in links[name] if other in spreading)
                if tally:
                    found[name] = tally.most_common(1)[0][0]
            if not found:
                break
            labels.update(found)
            spreading.update(found)
            pending = [name for name in pending if name not in found]
    for name in pending:
        labels[name] = ("other", 0)
    return labels, rounds


class Canvas:
    def __init__(self, die, width):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale = width / (self.x1 - self.x0)
        self.width = width
        self.height = int(round((self.y1 - self.y0) * self.scale))
        self.cover = numpy.zeros((len(UNITS), 2, self.height, self.width))
        self.points = []
        self.outlines = []

    def columns(self, x):
        return (x - self.x0) * self.scale

    def rows(self, y):
        return (self.y1 - y) * self.scale

    def add(self, box, unit, shade):
        """Adds a cell's area to the pixels under it. Cells smaller than a pixel go to the pixel
        under their centre, which keeps the sum exact without splitting them."""
        x0, y0, x1, y1 = box
        if (x1 - x0) * self.scale < 1 and (y1 - y0) * self.scale < 1:
            self.points.append((UNIT_INDEX[unit], shade, (x0 + x1) / 2, (y0 + y1) / 2, (x1 - x0) * (y1 - y0)))
            return
        left, right = self.columns(x0), self.columns(x1)
        top, bottom = self.rows(y1), self.rows(y0)
        first_column, last_column = int(left), min(self.width, int(numpy.ceil(right)))
        first_row, last_row = int(top), min(self.height, int(numpy.ceil(bottom)))
        across = numpy.arange(first_column, last_column)
        down = numpy.arange(first_row, last_row)
        x_share = numpy.clip(numpy.minimum(across + 1, right) - numpy.maximum(across, left), 0, 1)
        y_share = numpy.clip(numpy.minimum(down + 1, bottom) - numpy.maximum(down, top), 0, 1)
        pixel_area = 1 / self.scale ** 2
        self.cover[UNIT_INDEX[unit], shade, first_row:last_row, first_column:last_column] += \
            numpy.outer(y_share, x_share) * pixel_area

    def settle(self):
        if not self.points:
            return
        units, shades, xs, ys, areas = (numpy.array(values) for values in zip(*self.points))
        columns = numpy.clip(self.columns(xs).astype(int), 0, self.width - 1)
        rows = numpy.clip(self.rows(ys).astype(int), 0, self.height - 1)
        numpy.add.at(self.cover, (units.astype(int), shades.astype(int), rows, columns), areas)
        self.points = []

    def image(self, background, clock_points):
        pixel_area = 1 / self.scale ** 2
        colours = numpy.zeros((len(UNITS), 2, 3))
        for index, (_, _, first, second) in enumerate(UNITS):
            colours[index, 0] = rgb(first)
            colours[index, 1] = rgb(second or first)
        total = self.cover.sum(axis=(0, 1))
        mixed = numpy.einsum("ushw,usc->hwc", self.cover, colours) / numpy.maximum(total, 1e-9)[..., None]
        density = numpy.clip(total / pixel_area / FULL_COVER, 0, 1)[..., None]
        picture = numpy.array(rgb(background)) * (1 - density) + mixed * density

        # SRAMs are drawn solid over whatever shares their pixels.
        sram = self.cover[UNIT_INDEX["sram"]].sum(axis=0) / pixel_area
        solid = numpy.clip(sram, 0, 1)[..., None]
        picture = picture * (1 - solid) + colours[UNIT_INDEX["sram"], 0] * solid

        for x, y in clock_points:
            column, row = int(self.columns(x)), int(self.rows(y))
            if 0 <= column < self.width and 0 <= row < self.height:
                picture[row, column] = colours[UNIT_INDEX["clock"], 0]

        for box, colour in self.outlines:
            self.outline(picture, box, rgb(colour))
        return numpy.clip(picture, 0, 255).astype(numpy.uint8)

    def outline(self, picture, box, colour):
        x0, y0, x1, y1 = box
        left = int(numpy.clip(round(self.columns(x0)), 0, self.width - 1))
        right = int(numpy.clip(round(self.columns(x1)) - 1, 0, self.width - 1))
        top = int(numpy.clip(round(self.rows(y1)), 0, self.height - 1))
        bottom = int(numpy.clip(round(self.rows(y0)) - 1, 0, self.height - 1))
        picture[top, left:right + 1] = colour
        picture[bottom, left:right + 1] = colour
        picture[top:bottom + 1, left] = colour
        picture[top:bottom + 1, right] = colour


def rgb(colour):
    return [int(colour[index:index + 2], 16) for index in (1, 3, 5)]


def legend_commands(width, top, label):
    columns = 4
    column_width = width // columns
    commands = ["-font", "DejaVu-Sans", "-pointsize", "11"]
    for index, (_, text, first, second) in enumerate(UNITS):
        row, column = divmod(index, columns)
        x = 8 + column * column_width
        y = top + 6 + row * 17
        commands += ["-fill", first, "-draw", f"rectangle {x},{y} {x + 15},{y + 10}"]
        if second:
            commands += ["-fill", second, "-draw", f"rectangle {x + 8},{y} {x + 15},{y + 10}"]
        commands += ["-fill", "#202020", "-annotate", f"+{x + 21}+{y - 2}", text]
    rows = (len(UNITS) + columns - 1) // columns
    commands += ["-fill", "#505050", "-pointsize", "10", "-annotate", f"+8+{top + 6 + rows * 17}", label]
    return commands, 6 + rows * 17 + 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--label", required=True, help="source line printed under the legend")
    parser.add_argument("--width", type=int, default=700, help="picture width, pixels")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()

    try:
        for path in (args.def_path, args.slice_def, args.slice_lef):
            if not os.path.isfile(path):
                raise LayoutError(f"missing {path}")
        lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lef_files += [os.path.join(args.platform, "lef", "fakeram7_64x256.lef"), args.slice_lef]
        for path in lef_files:
            if not os.path.isfile(path):
                raise LayoutError(f"missing {path}")
        sizes, outputs = read_lef(lef_files)

        top = Design(args.def_path, with_nets=True)
        block = Design(args.slice_def, with_nets=True)
        slices = {name: component for name, component in top.components.items() if component.master == block.name}
        if len(slices) != 4:
            raise LayoutError(f"{args.def_path}: {len(slices)} instances of {block.name}, expected 4")

        top_units, top_rounds = assign_units(top, TOP_RULES, set(slices), outputs)
        slice_units, slice_rounds = assign_units(block, SLICE_RULES, set(), outputs)

        canvas = Canvas(top.die, args.width)
        clock_points = []
        counts = collections.Counter()

        # TOP CELLS AND SRAMS
        for name, component in top.components.items():
            if name in slices or PHYSICAL.match(component.master):
                continue
            box = placed_box(component, sizes)
            unit, shade = top_units[name]
            if SRAM_MASTER.match(component.master):
                canvas.add(box, "sram", 0)
                canvas.outlines.append((box, "#202020"))
                counts["sram"] += 1
                continue
            canvas.add(box, unit, shade)
            counts[unit] += 1
            if unit == "clock":
                clock_points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

        # SLICE CELLS AT EACH INSTANCE
        width = block.die[2] - block.die[0]
        height = block.die[3] - block.die[1]
        for instance in sorted(slices.values(), key=lambda component: component.x):
            transform = block_transform(instance, width, height)
            for name, component in block.components.items():
                if PHYSICAL.match(component.master):
                    continue
                x0, y0, x1, y1 = placed_box(component, sizes)
                (ax, ay), (bx, by) = transform(x0, y0), transform(x1, y1)
                box = (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))
                unit, shade = slice_units[name]
                if SRAM_MASTER.match(component.master):
                    canvas.add(box, "sram", 0)
                    canvas.outlines.append((box, "#202020"))
                    counts["sram"] += 1
                    continue
                canvas.add(box, unit, shade)
                counts[unit] += 1
                if unit == "clock":
                    clock_points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            canvas.settle()
            canvas.outlines.append((placed_box(instance, {instance.master: (width, height)}), "#303030"))
        canvas.outlines.append((top.die, "#303030"))
        canvas.settle()
        picture = canvas.image("#f7f7f2", clock_points)
    except (OSError, LayoutError) as error:
        print(f"picture_top: {error}", file=sys.stderr)
        return 1

    # LEGEND AND PNG
    legend, legend_height = legend_commands(canvas.width, canvas.height, args.label)
    with tempfile.NamedTemporaryFile(suffix=".ppm") as raw:
        raw.write(f"P6\n{canvas.width} {canvas.height}\n255\n".encode())
        raw.write(picture.tobytes())
        raw.flush()
        subprocess.run(["convert", raw.name, "-background", "white", "-gravity", "south", "-splice", f"0x{legend_height}",
                        "-gravity", "northwest", *legend, "-strip", "+dither", "-colors", "256", f"PNG8:{args.out}"],
                       check=True)

    print(f"top: {len(top_units)} cells, units spread in {top_rounds} rounds")
    print(f"slice: {len(slice_units)} cells, units spread in {slice_rounds} rounds")
    for key, text, *_ in UNITS:
        print(f"  {text}: {counts[key]}")
    print(f"wrote {args.out}, {canvas.width} x {canvas.height + legend_height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
