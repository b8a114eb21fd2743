#!/usr/bin/env python3
"""Outline, pin, keep-out, supply strap and bump tables of the routed top, in reStructuredText."""

import argparse
import collections
import os
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bump_sources import points  # noqa: E402
from layout_def import Design, LayoutError, read_lef  # noqa: E402

ORIENTATION = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
SUPPLY = ("VDD", "VSS")
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
SRAM_OWNERS = {"u_llr_stager": "LLR buffer", "u_output_packer": "decision buffer"}


class Settings(dict):
    def __missing__(self, key):
        raise LayoutError(f"the settings have no {key}")


def read_settings(path):
    values = Settings()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(-?[\d.]+)\s*(;|$)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def um(value, digits=3):
    text = f"{value:,.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def table(headers, rows, widths=None):
    """A simple table. A cell wider than its column's limit in widths is wrapped onto more lines."""
    widths = widths or [None] * len(headers)
    lines_of_rows = []
    for row in rows:
        cells = [textwrap.wrap(str(cell), limit) if limit and len(str(cell)) > limit else [str(cell)]
                 for cell, limit in zip(row, widths)]
        depth = max(len(cell) for cell in cells)
        lines_of_rows.append([[cell[index] if index < len(cell) else "" for cell in cells] for index in range(depth)])
    columns = [len(header) for header in headers]
    for lines in lines_of_rows:
        for line in lines:
            columns = [max(column, len(cell)) for column, cell in zip(columns, line)]
    rule = " ".join("=" * column for column in columns)

    def format_line(cells):
        return " ".join(cell.ljust(column) for cell, column in zip(cells, columns)).rstrip()

    text = [rule, format_line(headers), rule]
    for lines in lines_of_rows:
        text += [format_line(line) for line in lines]
    text.append(rule)
    return "\n".join(text)


def section(title, body):
    return f"{title}\n{'-' * len(title)}\n\n{body}\n"


# OUTLINE
def slice_boxes(top, block):
    width = block.die[2] - block.die[0]
    height = block.die[3] - block.die[1]
    boxes = {}
    for name in SLICES:
        component = top.components.get(name)
        if component is None or component.master != block.name:
            raise LayoutError(f"{top.path}: no {name} of {block.name}")
        if component.orient not in ORIENTATION:
            raise LayoutError(f"{name} is turned ({component.orient})")
        boxes[name] = (component.x, component.y, component.x + width, component.y + height)
    return boxes


def core_area(top):
    if not top.rows:
        raise LayoutError(f"{top.path}: no rows")
    row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(top.rows, key=lambda row: row[1]),
                                                       sorted(top.rows, key=lambda row: row[1])[1:])
                     if b[1] != a[1])
    west = min(row[0] for row in top.rows)
    south = min(row[1] for row in top.rows)
    east = max(row[0] + row[3] * row[5] for row in top.rows)
    north = max(row[1] for row in top.rows) + row_height
    return (west, south, east, north), row_height


def outline_table(top, block, sizes):
    die = top.die
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core, row_height = core_area(top)
    boxes = slice_boxes(top, block)
    inner_west, inner_east = boxes["u_slice1"][2], boxes["u_slice2"][0]
    margins = {round(margin, 4) for margin in (core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3])}
    rows = [
        ("die", f"{um(die_width)} x {um(die_height)} um, {um(die_width * die_height, 0)} um2"),
        ("core area", f"{um(min(margins))} um inside the die on every side" if len(margins) == 1 else
         f"x {um(core[0])} to {um(core[2])}, y {um(core[1])} to {um(core[3])} um"),
        ("rows", f"{len({row[1] for row in top.rows})} rows of {um(row_height)} um"),
    ]
    slice_width = boxes["u_slice0"][2] - boxes["u_slice0"][0]
    slice_height = boxes["u_slice0"][3] - boxes["u_slice0"][1]
    if block.name not in sizes:
        raise LayoutError(f"no LEF of {block.name}")
    if any(abs(a - b) > 1e-6 for a, b in zip(sizes[block.name], (slice_width, slice_height))):
        raise LayoutError(f"the LEF of {block.name} is {sizes[block.name][0]} x {sizes[block.name][1]} um, "
                          f"its DEF {um(slice_width)} x {um(slice_height)} um")
    rows.append(("slice outline", f"{um(slice_width)} x {um(slice_height)} um ({block.name})"))
    for name in SLICES:
        box = boxes[name]
        rows.append((name, f"{ORIENTATION[top.components[name].orient]} at ({um(box[0])}, {um(box[1])}), "
                     f"x {um(box[0])} to {um(box[2])} um"))
    rows.append(("core region", f"x {um(inner_west)} to {um(inner_east)} um, {um(inner_east - inner_west)} um wide"))
    rows.append(("channel, north", f"{um(die[3] - max(box[3] for box in boxes.values()))} um"))
    rows.append(("channel, south", f"{um(min(box[1] for box in boxes.values()) - die[1])} um"))
    for west, east in (("u_slice0", "u_slice1"), ("u_slice2", "u_slice3")):
        rows.append((f"channel, {west} and {east}", f"{um(boxes[east][0] - boxes[west][2])} um"))
    rows.append(("west end", f"{um(boxes['u_slice0'][0] - die[0])} um"))
    rows.append(("east end", f"{um(die[2] - boxes['u_slice3'][2])} um"))

    srams = [component for component in top.components.values() if component.master.startswith("fakeram")]
    for y in sorted({component.y for component in srams}, reverse=True):
        level = [component for component in srams if component.y == y]
        owners = {SRAM_OWNERS.get(component.name.split(".")[0], component.master) for component in level}
        width = sizes[level[0].master][0]
        rows.append((f"{', '.join(sorted(owners))} row", f"{len(level)} SRAMs at y {um(y)} um, x "
                     f"{um(min(c.x for c in level))} to {um(max(c.x for c in level) + width)} um"))
    return table(("item", "value"), rows, (None, 76))


# PINS
def edge_of(box, die):
    x0, y0, x1, y1 = box
    tolerance = 0.001
    if abs(y1 - die[3]) < tolerance:
        return "north"
    if abs(y0 - die[1]) < tolerance:
        return "south"
    if abs(x0 - die[0]) < tolerance:
        return "west"
    if abs(x1 - die[2]) < tolerance:
        return "east"
    return None


def port_list(names):
    buses = collections.defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = []
    parts = []
    for base in sorted(buses):
        bits = buses[base]
        parts.append(f"{base}[{max(bits)}:{min(bits)}]" if bits else base)
    return ", ".join(parts)


def pins_table(top):
    groups = collections.defaultdict(list)
    for pin in top.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge = edge_of(pin["box"], top.die)
        if edge is None:
            raise LayoutError(f"pin {pin['name']} lies on no edge")
        family = pin["name"].split("_")[0]
        groups[(edge, family)].append(pin)
    if not groups:
        raise LayoutError(f"{top.path}: no signal pins")

    rows = []
    order = {"north": 0, "south": 1, "west": 2, "east": 3}
    for (edge, family), pins in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1])):
        along = [(pin["box"][0] + pin["box"][2]) / 2 if edge in ("north", "south") else
                 (pin["box"][1] + pin["box"][3]) / 2 for pin in pins]
        axis = "x" if edge in ("north", "south") else "y"
        names = sorted({pin["name"] for pin in pins})
        layers = " and ".join(sorted({pin["layer"] for pin in pins}))
        spread = f"{axis} {um(min(along))}" if len(set(along)) == 1 else f"{axis} {um(min(along))} to {um(max(along))}"
        step = most_common_step(sorted(set(along)))
        rows.append((edge, port_list(names), len(names), layers, spread, um(step) if step else ""))
    for edge in order:
        if not any(row[0] == edge for row in rows):
            rows.append((edge, "none", 0, "", "", ""))
    return table(("edge", "ports", "pins", "layer", "position (um)", "step (um)"), rows,
                 (None, 46, None, None, None, None))


# KEEP-OUTS
def layer_span(layers):
    numbers = sorted({int(layer[1:]) for layer in layers})
    runs = [[numbers[0]]]
    for number in numbers[1:]:
        if number == runs[-1][-1] + 1:
            runs[-1].append(number)
        else:
            runs.append([number])
    parts = []
    for run in runs:
        if len(run) > 2:
            parts.append(f"M{run[0]} to M{run[-1]}")
        else:
            parts += [f"M{number}" for number in run]
    return ", ".join(parts)


def keepout_table(top, block, settings):
    if not top.signal_layers or not block.signal_layers:
        raise LayoutError("no signal wiring in the top's or the slice's DEF")
    rows = [
        ("signal wiring", layer_span(top.signal_layers), f"whole die, {layer_span(block.signal_layers)} "
         "inside the slices"),
        ("supply grid", layer_span(supply_straps(top)), "whole die"),
    ]
    clock = [pin for pin in top.pins if pin["name"] == "core_clk"]
    if len(clock) != 1:
        raise LayoutError(f"{top.path}: {len(clock)} core_clk pins")
    centre = (clock[0]["box"][0] + clock[0]["box"][2]) / 2
    keepout = settings["clock_pin_keepout"]
    rows.append(("core_clk pin", clock[0]["layer"], f"no other pin from x {um(centre - keepout)} to "
                 f"{um(centre + keepout)} um"))
    blockages = collections.Counter()
    for blockage in top.blockages:
        kind = f"{blockage['kind']} blockage" + (f" around {blockage['component']}" if blockage["component"] else "")
        blockages[(kind, blockage["layer"])] += 1
    for (kind, layer), count in sorted(blockages.items()):
        rows.append((kind, layer or "all", f"{count} rectangles"))
    if not blockages:
        rows.append(("DEF blockages", "", "none"))
    return table(("keep-out", "layers", "extent"), rows)


# SUPPLY STRAPS
def most_common_step(values):
    steps = collections.Counter(round(b - a, 4) for a, b in zip(values, values[1:]) if b - a > 1e-6)
    return steps.most_common(1)[0][0] if steps else None


def supply_straps(top):
    """Straight supply wires by layer: (net, direction, centre, width, low, high)."""
    straps = collections.defaultdict(list)
    for wire in top.supply_wires:
        if wire["net"] not in SUPPLY or wire["shape"] not in ("STRIPE", "FOLLOWPIN"):
            continue
        (x0, y0), (x1, y1) = wire["start"], wire["end"]
        if x0 == x1 and y0 != y1:
            straps[wire["layer"]].append((wire["net"], "vertical", x0, wire["width"], min(y0, y1), max(y0, y1)))
        elif y0 == y1 and x0 != x1:
            straps[wire["layer"]].append((wire["net"], "horizontal", y0, wire["width"], min(x0, x1), max(x0, x1)))
    return straps


def over_slices(found, boxes):
    for _, direction, centre, _, low, high in found:
        for x0, y0, x1, y1 in boxes:
            if direction == "vertical" and x0 < centre < x1 and low < y1 - 1 and high > y0 + 1:
                return True
            if direction == "horizontal" and y0 < centre < y1 and low < x1 - 1 and high > x0 + 1:
                return True
    return False


def straps_table(top, block, settings):
    straps = supply_straps(top)
    boxes = list(slice_boxes(top, block).values())
    rows = []
    for layer in sorted(straps, key=lambda name: int(name[1:])):
        found = straps[layer]
        directions = {strap[1] for strap in found}
        widths = {strap[3] for strap in found}
        if len(directions) != 1 or len(widths) != 1:
            raise LayoutError(f"{layer} supply wires run in {len(directions)} directions with {len(widths)} widths")
        direction, width = directions.pop(), widths.pop()
        centres = {net: sorted({strap[2] for strap in found if strap[0] == net}) for net in SUPPLY}
        if not all(centres.values()):
            raise LayoutError(f"{layer} carries only one rail")
        pitch = most_common_step(centres["VDD"])
        gap = min(abs(vss - vdd) for vdd in centres["VDD"][:3] for vss in centres["VSS"][:3]) - width
        if layer in STRAP_LAYERS:
            name = layer.lower()
            if abs(width - settings[f"{name}_strap_width"]) > 1e-6 or abs(pitch - settings[f"{name}_strap_pitch"]) > 1e-6:
                raise LayoutError(f"{layer} straps are {um(width)} um on a {um(pitch)} um pitch, the settings say "
                                  f"{um(settings[f'{name}_strap_width'])} on {um(settings[f'{name}_strap_pitch'])}")
        axis = "x" if direction == "vertical" else "y"
        kind = "rails" if layer in ("M1", "M2") else "straps"
        extent = "whole die" if over_slices(found, boxes) else "outside the slices"
        rows.append((f"{layer} {kind}", direction, um(width), um(pitch), um(gap), f"{axis} {um(centres['VDD'][0])}",
                     f"{axis} {um(centres['VSS'][0])}", f"{len(centres['VDD'])} / {len(centres['VSS'])}", extent))
    if not any(row[0].startswith("M9") for row in rows):
        raise LayoutError(f"{top.path}: no M9 supply straps")
    return table(("layer", "direction", "width", "pitch", "gap", "first VDD", "first VSS", "count", "extent"),
                 rows), straps


# BUMPS
def spread(values):
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def bump_table(top, block, straps, config, firsts, pitch, pad):
    die_width = top.die[2] - top.die[0]
    die_height = top.die[3] - top.die[1]
    boxes = list(slice_boxes(top, block).values())
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    rows = []
    for net, (first_x, first_y) in zip(SUPPLY, firsts):
        m9 = sorted({strap[2] for strap in straps["M9"] if strap[0] == net})
        # Compared as the sign-off configuration writes them.
        expected = sorted(f"{x:.2f} {y:.1f}" for x, y in
                          points(m9, first_x, first_y, die_width, die_height, pitch, pad, (-6.0, 0.0, 6.0)))
        found = sorted(f"{point[1]:.2f} {point[2]:.1f}" for point in sources.get(net, []))
        if not found:
            raise LayoutError(f"{config}: no {net} bump points")
        if expected != found:
            raise LayoutError(f"{config}: the {net} bump points differ from those of this layout's M9 straps "
                              f"and the first bump at ({um(first_x)}, {um(first_y)}), rerun make top-bumps")
        columns = [first_x + index * pitch for index in range(int((die_width - first_x) / pitch) + 1)]
        lines = [first_y + index * pitch for index in range(int((die_height - first_y) / pitch) + 1)]
        covered = [sum(1 for x in m9 if abs(x - column) <= pad / 2) for column in columns]
        inside = [sum(1 for x in columns for y in lines if x0 <= x <= x1 and y0 <= y <= y1)
                  for x0, y0, x1, y1 in boxes]
        rows.append((net, f"({um(first_x)}, {um(first_y)})", um(pitch), um(pad), f"{len(columns)} x {len(lines)}",
                     spread(covered), spread(inside), len(found)))
    return table(("rail", "first bump (um)", "pitch (um)", "pad (um)", "array", "straps under pad", "per slice",
                  "IR points"), rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed top's DEF")
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--settings", required=True, help="the top's flow settings")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, for its bump points")
    parser.add_argument("--vdd", type=float, nargs=2, required=True, help="centre of the first VDD bump, um")
    parser.add_argument("--vss", type=float, nargs=2, required=True, help="centre of the first VSS bump, um")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layout", required=True, help="the commit that the layout was built from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in (args.def_path, args.slice_def, args.slice_lef, args.sram_lef, args.settings, args.config):
            if not os.path.isfile(path):
                raise LayoutError(f"missing {path}")
        settings = read_settings(args.settings)
        sizes, _ = read_lef([args.slice_lef, args.sram_lef])
        top = Design(args.def_path, with_nets=True)
        block = Design(args.slice_def, with_nets=True)
        straps_text, straps = straps_table(top, block, settings)
        text = [
            f".. Written by scripts/integration_tables.py (make integration-tables) from {args.def_path}, "
            f"the routed layout of commit {args.layout}.\n",
            section("Outline", outline_table(top, block, sizes)),
            section("Pins", pins_table(top)),
            section("Keep-outs", keepout_table(top, block, settings)),
            section("Supply straps", straps_text),
            section("Bumps", bump_table(top, block, straps, args.config, (args.vdd, args.vss), args.pitch, args.pad)),
        ]
    except (OSError, LayoutError, tomllib.TOMLDecodeError) as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
