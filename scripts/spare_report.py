#!/usr/bin/env python3
"""Spare cells of one level against its plan and the layout that they went into, and the spare list."""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Design, LayoutError, read_lef  # noqa: E402
import spare_plan  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_g\d+_")


class ReportError(Exception):
    pass


def planned_cells(plan):
    """Every planned cell: name -> (group, unit, kind, master, ties, clock net)."""
    cells = {}
    for group in plan["groups"]:
        for tie in ("tiehi", "tielo"):
            if group[tie]:
                record = group[tie]
                cells[record["name"]] = (group["name"], group["unit"], tie, record["master"], {}, "")
        for cell in group["cells"] + group["flops"]:
            ties = {pin: group["tiehi" if value else "tielo"]["net"] for pin, value in cell["ties"].items()}
            cells[cell["name"]] = (group["name"], group["unit"], cell["kind"], cell["master"], ties,
                                   cell.get("clock_net", ""))
    return cells


def netlist_connections(path, names):
    """Pin connections of the named instances in a flat Verilog netlist."""
    found = {}
    statement = []
    with open(path) as handle:
        for line in handle:
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"^(\w+)\s+\\?(\S+)\s*\((.*)\);$", text)
            if not match or match.group(2) not in names:
                continue
            pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
            found[match.group(2)] = (match.group(1), pins)
    return found


def routes(path):
    """Pins and wire points of each routed net of a DEF, in um."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    result = {}
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        connections, _, routing = head.group(2).partition("+ ROUTED")
        if not routing:
            continue
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)))
        points = tuple((int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", routing))
        result[head.group(1)] = (pins, points)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start-def", required=True, help="the released final DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the 1.2 final DEF")
    parser.add_argument("--plan", required=True, help="the level's plan, JSON from scripts/spare_plan.py")
    parser.add_argument("--plan-toml", required=True, help="the spare-cell plan (TOML)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="the 1.2 final Verilog netlist, checked too")
    parser.add_argument("--json", required=True, help="summary to write")
    parser.add_argument("--list", required=True, help="spare list to write, tab-separated")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    import tomllib
    with open(args.plan_toml, "rb") as handle:
        plan_toml = tomllib.load(handle)
    level = plan["level"]
    sizes, outputs = read_lef(args.lef)
    start = Design(args.start_def)
    final = Design(args.def_path, with_nets=True)
    misses = []

    # Released cells: all there, in place, of the same master.
    for name, old in start.components.items():
        if PHYSICAL.match(old.master):
            continue
        new = final.components.get(name)
        if new is None:
            misses.append(f"released cell {name} is gone")
        elif (new.x, new.y, new.orient, new.master) != (old.x, old.y, old.orient, old.master):
            misses.append(f"released cell {name} changed: {old.master} {old.x} {old.y} {old.orient} -> "
                          f"{new.master} {new.x} {new.y} {new.orient}")
    added = sorted(name for name, component in final.components.items()
                   if name not in start.components and not PHYSICAL.match(component.master))

    # Planned cells: all there and nothing else.
    cells = planned_cells(plan)
    for name in added:
        if name not in cells:
            misses.append(f"{name} is new but not in the plan")
    pins_of = collections.defaultdict(dict)
    for net, members in final.nets.items():
        for inst, pin in members:
            pins_of[inst][pin] = net
    for name, (group, unit, kind, master, ties, clock) in sorted(cells.items()):
        component = final.components.get(name)
        if component is None:
            misses.append(f"planned {name} is not in the layout")
            continue
        if component.master != master:
            misses.append(f"{name} is a {component.master}, planned {master}")
        if component.status not in ("PLACED", "FIXED"):
            misses.append(f"{name} is not placed")
        for pin, net in ties.items():
            if pins_of[name].get(pin) != net:
                misses.append(f"{name}/{pin} is on {pins_of[name].get(pin)}, planned {net}")
        if clock and pins_of[name].get("CLK") != clock:
            misses.append(f"{name}/CLK is on {pins_of[name].get('CLK')}, planned {clock}")
        for pin in outputs.get(master, ()):
            if kind not in ("tiehi", "tielo") and pin in pins_of[name]:
                misses.append(f"{name}/{pin} drives {pins_of[name][pin]}, planned open")
    for group in plan["groups"]:
        for tie in ("tiehi", "tielo"):
            if group[tie]:
                net = final.nets.get(group[tie]["net"], [])
                drivers = [(inst, pin) for inst, pin in net
                           if inst in final.components and pin in outputs[final.components[inst].master]]
                if drivers != [(group[tie]["name"], "H" if tie == "tiehi" else "L")]:
                    misses.append(f"{group[tie]['net']} is driven by {drivers}")
                strangers = [inst for inst, _ in net if not inst.startswith(group["name"] + "_")]
                if strangers:
                    misses.append(f"{group[tie]['net']} reaches {strangers[:3]} outside its group")

    if args.netlist:
        cells_in_netlist = netlist_connections(args.netlist, set(cells))
        for name, (group, unit, kind, master, ties, clock) in sorted(cells.items()):
            if name not in cells_in_netlist:
                misses.append(f"{name} is not in {args.netlist}")
                continue
            cell, pins = cells_in_netlist[name]
            if cell != master:
                misses.append(f"{name} is a {cell} in the netlist, planned {master}")
            for pin, net in list(ties.items()) + ([("CLK", clock)] if clock else []):
                if pins.get(pin) != net:
                    misses.append(f"{name}/{pin} is on {pins.get(pin)} in the netlist, planned {net}")

    # Rewired nets: the new tie nets, the nets whose pins changed and the neighbours that the router
    # wired again, with the largest distance from a neighbour's changed wire to a spare or tie cell.
    start_routes, final_routes = routes(args.start_def), routes(args.def_path)
    spare_boxes = []
    for name in added:
        component = final.components[name]
        width, height = sizes[component.master]
        spare_boxes.append((component.x, component.y, component.x + width, component.y + height))
    rewired = {"tie and new nets": 0, "nets with new pins": 0, "neighbours": 0}
    farthest = 0.0
    for net, (pins, points) in final_routes.items():
        if net not in start_routes:
            rewired["tie and new nets"] += 1
            continue
        old_pins, old_points = start_routes[net]
        if old_points == points:
            continue
        if old_pins != pins:
            rewired["nets with new pins"] += 1
            continue
        rewired["neighbours"] += 1
        changed = set(points) ^ set(old_points)
        distance = min((max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                        for x, y in changed for box in spare_boxes), default=0.0 if spare_boxes else math.inf)
        farthest = max(farthest, distance)

    # Counts, area and utilization.
    by_master = collections.Counter(cells[name][3] for name in cells if name in final.components)
    spare_area = sum(sizes[master][0] * sizes[master][1] * count for master, count in by_master.items())
    tie_masters = {plan_toml["group"]["tiehi"], plan_toml["group"]["tielo"]}
    core = (min(row[0] for row in final.rows), min(row[1] for row in final.rows),
            max(row[0] + row[3] * row[5] for row in final.rows), max(row[1] for row in final.rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in final.components.items():
        if PHYSICAL.match(component.master):
            continue
        width, height = sizes[component.master]
        x0, y0 = max(component.x, core[0]), max(component.y, core[1])
        x1, y1 = min(component.x + width, core[2]), min(component.y + height, core[3])
        if x1 > x0 and y1 > y0:
            used += (x1 - x0) * (y1 - y0)

    # Largest distance from a cell of each unit to the nearest spare of each kind.
    kinds = collections.defaultdict(list)
    for name, (group, unit, kind, master, ties, clock) in cells.items():
        component = final.components.get(name)
        if component and kind not in ("tiehi", "tielo"):
            width, height = sizes[master]
            kinds[kind].append((component.x + width / 2, component.y + height / 2))
    released = Design(args.start_def, with_nets=True)
    blocks = {name for name, component in released.components.items() if component.master == "ldpc_slice"}
    rules = spare_plan.SLICE_RULES if level == "ldpc_slice" else spare_plan.TOP_RULES
    units, _ = spare_plan.assign_units(released, rules, blocks, outputs)
    members = collections.defaultdict(set)
    for name, (unit, _) in units.items():
        members[unit].add(name)
    if level == "ldpc_slice":
        members["sram_control"] = spare_plan.sram_control_cells(
            released, spare_plan.connections(released), spare_plan.drivers_of(released, outputs))
    distances = {}
    for entry in plan_toml[level]["units"]:
        unit = entry["name"]
        points = []
        for name in members[unit]:
            component = released.components[name]
            if spare_plan.REPEATER.match(component.master):
                continue
            width, height = sizes[component.master]
            points.append((component.x + width / 2, component.y + height / 2))
        row = {"cells": len(points), "radius_um": entry["radius_um"]}
        for kind, spots in sorted(kinds.items()):
            row[kind] = round(max(min(math.hypot(x - sx, y - sy) for sx, sy in spots) for x, y in points), 1)
        distances[unit] = row

    # How far legalization took each group from its target: the mean of its cells' centres.
    displacement = {}
    for group in plan["groups"]:
        spots = []
        for cell in group["cells"] + group["flops"]:
            component = final.components.get(cell["name"])
            if component:
                width, height = sizes[component.master]
                spots.append((component.x + width / 2, component.y + height / 2))
        if spots:
            cx = sum(x for x, _ in spots) / len(spots)
            cy = sum(y for _, y in spots) / len(spots)
            spread = max(math.hypot(x - cx, y - cy) for x, y in spots)
            displacement[group["name"]] = {"unit": group["unit"], "target": group["target"],
                                           "placed": [round(cx, 2), round(cy, 2)],
                                           "moved_um": round(math.hypot(cx - group["target"][0], cy - group["target"][1]), 1),
                                           "spread_um": round(spread, 1)}

    summary = {
        "level": level,
        "groups_placed": displacement,
        "largest_move_um": max((row["moved_um"] for row in displacement.values()), default=0),
        "largest_spread_um": max((row["spread_um"] for row in displacement.values()), default=0),
        "start_def": args.start_def,
        "def": args.def_path,
        "groups": len(plan["groups"]),
        "by_master": dict(sorted(by_master.items())),
        "spare_cells": sum(count for master, count in by_master.items() if master not in tie_masters),
        "tie_cells": sum(count for master, count in by_master.items() if master in tie_masters),
        "spare_area_um2": round(sum(sizes[m][0] * sizes[m][1] * n for m, n in by_master.items() if m not in tie_masters), 3),
        "tie_area_um2": round(sum(sizes[m][0] * sizes[m][1] * n for m, n in by_master.items() if m in tie_masters), 3),
        "core_area_um2": round(core_area, 1),
        "utilization_pct": round(100 * used / core_area, 2),
        "utilization_without_spares_pct": round(100 * (used - spare_area) / core_area, 2),
        "released_cells": sum(1 for component in start.components.values() if not PHYSICAL.match(component.master)),
        "distance_um": distances,
        "rewired_nets": rewired,
        "farthest_rewired_neighbour_um": round(farthest, 2),
        "misses": misses,
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    with open(args.list, "w") as handle:
        handle.write(f"# Spare and tie cells of {level}, written by scripts/spare_report.py from\n"
                     f"# {os.path.basename(args.def_path)}; x and y are the lower-left corner in um.\n")
        handle.write("instance\tcell\tx_um\ty_um\torient\tgroup\tunit\tties\tclock_leaf\n")
        for name, (group, unit, kind, master, ties, clock) in sorted(cells.items()):
            component = final.components.get(name)
            if component is None:
                continue
            tied = ",".join(f"{pin}={net}" for pin, net in sorted(ties.items())) or "-"
            handle.write(f"{name}\t{master}\t{component.x:.3f}\t{component.y:.3f}\t{component.orient}\t{group}\t"
                         f"{unit}\t{tied}\t{clock or '-'}\n")
    print(f"spares {level}: {summary['spare_cells']} spare and {summary['tie_cells']} tie cells in "
          f"{summary['groups']} groups, {summary['spare_area_um2'] + summary['tie_area_um2']:.1f} um2, utilization "
          f"{summary['utilization_without_spares_pct']}% -> {summary['utilization_pct']}%")
    print(f"  groups moved up to {summary['largest_move_um']} um from their targets, "
          f"cells up to {summary['largest_spread_um']} um from their group's centre")
    print(f"  wired again: " + ", ".join(f"{count} {kind}" for kind, count in rewired.items())
          + f", neighbours up to {summary['farthest_rewired_neighbour_um']} um from a spare")
    for unit, row in distances.items():
        print(f"  {unit}: " + ", ".join(f"{key} {value}" for key, value in row.items()))
    for miss in misses[:50]:
        print(f"MISS {miss}")
    if misses:
        print(f"spares {level}: {len(misses)} misses")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, LayoutError, spare_plan.PlanError, OSError, KeyError) as error:
        print(f"spare report: {error}", file=sys.stderr)
        sys.exit(1)
