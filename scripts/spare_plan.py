#!/usr/bin/env python3
"""Spare-cell plan of one level, from a query of its released layout."""

import argparse
import collections
import glob
import json
import math
import os
import re
import statistics
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import Design, LayoutError, read_lef  # noqa: E402
from picture_top import CLOCK, SLICE_RULES, assign_units  # noqa: E402

# The top's units as in the layout pictures, with the counters (core_clk) apart from the APB
# registers, resets and synchronizers (mostly apb_clk).
TOP_RULES = [
    (r"u_parity_store\.", "store", 0),
    (r"u_controller\.", "controller", 0),
    (r"u_llr_stager\.", "stager", 0),
    (r"u_output_packer\.", "packer", 0),
    (r"u_counters\.", "counters", 0),
    (r"(u_apb_regs|u_core_reset_sync|u_apb_reset_sync|u_enable_sync|g_max_iterations_sync)\b", "apb", 0),
]
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|fakeram|ldpc_slice)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM = re.compile(r"^fakeram")
# Buffers and inverters are left out of a unit's cells: they repeat wires and drive loads, and a
# fix lands on logic and registers.
REPEATER = re.compile(r"^(BUF|HB\d|INV)")
SRAM_CONTROL_PIN = re.compile(r"^(ce_in|we_in|addr_in)")
LEAKAGE = re.compile(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-\d.eE+]+)\s*;\s*when\s*:\s*\"([^\"]*)\"")


class PlanError(Exception):
    pass


# LIBERTY
def liberty_cells(paths, masters):
    """Input pins and leakage by state of each master, from the Liberty files given."""
    found = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for master in masters:
            if master in found:
                continue
            start = text.find(f"cell ({master})")
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            inputs = []
            for match in re.finditer(r"\n    pin \((\w+)\)\s*\{(.*?)\n    \}", body, re.S):
                if re.search(r"direction\s*:\s*input", match.group(2)):
                    inputs.append(match.group(1))
            states = collections.defaultdict(float)
            for value, when in LEAKAGE.findall(body):
                states[when] += float(value)
            found[master] = {"inputs": inputs, "leakage": dict(states)}
    missing = [master for master in masters if master not in found]
    if missing:
        raise PlanError(f"no Liberty cell for {', '.join(missing)}")
    return found


def least_leakage_ties(cell):
    """The input values that give the least leakage, by the Liberty's states. Literals of other
    pins (the output) in a state are left to the function."""
    inputs = cell["inputs"]
    best = None
    for when, value in cell["leakage"].items():
        literals = re.findall(r"(!?)(\w+)", when)
        assignment = {pin: 0 if bang else 1 for bang, pin in literals if pin in inputs}
        if set(assignment) != set(inputs):
            continue
        key = (value, [assignment[pin] for pin in inputs])
        if best is None or key < best[0]:
            best = (key, assignment)
    if best is None:
        raise PlanError(f"no leakage state names every input of {inputs}")
    return best[1], best[0][0]


# NETLIST QUERIES
def connections(design):
    """Pins of each instance by net, and the driver of each net."""
    pins = collections.defaultdict(dict)
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst != "PIN":
                pins[inst][pin] = net
    return pins


def drivers_of(design, outputs):
    drivers = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            component = design.components.get(inst)
            if component and pin in outputs[component.master]:
                drivers[net] = (inst, pin)
        if net not in drivers:
            ports = [pin for inst, pin in members if inst == "PIN"]
            if ports:
                drivers[net] = ("PIN", ports[0])
    return drivers


def sram_control_cells(design, pins, drivers):
    """The fan-in of the SRAMs' enable, write and address pins, registers included."""
    found = set()
    queue = []
    for name, component in design.components.items():
        if SRAM.match(component.master):
            queue.extend(net for pin, net in pins[name].items() if SRAM_CONTROL_PIN.match(pin))
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if not driver or driver[0] == "PIN":
            continue
        inst = driver[0]
        master = design.components[inst].master
        if CLOCK.match(inst) or SRAM.match(master) or master.startswith("ldpc_slice"):
            continue
        found.add(inst)
        if SEQUENTIAL.match(master):
            continue
        queue.extend(net for pin, net in pins[inst].items() if net not in seen and (inst, pin) != driver)
    return found


def clock_leaves(design, pins, drivers):
    """Root port and gating of the clock net of each register, traced up through buffers and
    clock gates."""
    memo = {}

    def trace(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 64:
            raise PlanError(f"clock trace from {net} does not end")
        driver = drivers.get(net)
        if driver is None:
            result = (None, False)
        elif driver[0] == "PIN":
            result = (driver[1], False)
        else:
            inst = driver[0]
            master = design.components[inst].master
            if CLOCK_GATE.match(master):
                root, _ = trace(pins[inst]["CLK"], depth + 1)
                result = (root, True)
            else:
                inputs = [net for pin, net in pins[inst].items() if (inst, pin) != driver]
                if len(inputs) != 1:
                    result = (None, False)
                else:
                    result = trace(inputs[0], depth + 1)
        memo[net] = result
        return result

    registers = []
    for name, component in design.components.items():
        if REGISTER.match(component.master) and "CLK" in pins[name]:
            net = pins[name]["CLK"]
            root, gated = trace(net)
            registers.append((name, component.x, component.y, net, root, gated))
    return registers


# GROUPS
def squares(cells, die, radius):
    side = radius * math.sqrt(2)
    tiles = collections.defaultdict(list)
    for x, y in cells:
        tiles[(int((x - die[0]) // side), int((y - die[1]) // side))].append((x, y))
    return [tiles[key] for key in sorted(tiles)]


def place_groups(unit_cells, plan_units, die):
    """Groups by the units' radii, in the plan's order, then more wherever a cell of a unit is
    still farther than the unit's limit from every group."""
    groups = []

    def far(cells, reach):
        targets = [group["target"] for group in groups]
        return [(x, y) for x, y in cells if not any(math.hypot(x - gx, y - gy) <= reach for gx, gy in targets)]

    def add(unit, entry, cells):
        # The cell nearest the median, so that a target never falls on a macro between the cells.
        middle = (statistics.median(x for x, _ in cells), statistics.median(y for _, y in cells))
        target = min(cells, key=lambda cell: (math.hypot(cell[0] - middle[0], cell[1] - middle[1]), cell))
        groups.append({"unit": unit, "target": target, "flops": entry["flops"],
                       "flop_clocks": entry.get("flop_clocks", [])})

    for entry in plan_units:
        unit = entry["name"]
        cells = unit_cells.get(unit, [])
        if not cells:
            raise PlanError(f"the plan names unit {unit}, which has no cells at this level")
        for tile in squares(cells, die, entry["radius_um"]):
            uncovered = far(tile, entry["radius_um"])
            if len(uncovered) >= entry.get("min_cells", 1):
                add(unit, entry, uncovered)
    for entry in plan_units:
        unit = entry["name"]
        for _ in range(100):
            outside = far(unit_cells[unit], entry["limit_um"])
            if not outside:
                break
            # The square of the farthest-out cell gets a group at the median of its cells outside.
            tiles = squares(outside, die, entry["radius_um"])
            add(unit, entry, max(tiles, key=len))
        else:
            raise PlanError(f"unit {unit}: cells stay beyond {entry['limit_um']} um")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the released final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--liberty", required=True, help="glob of the typical corner's Liberty files")
    parser.add_argument("--plan", required=True, help="the spare-cell plan (TOML)")
    parser.add_argument("--level", required=True, choices=["ldpc_slice", "ldpc_decoder"])
    parser.add_argument("--json", required=True, help="plan of this level, JSON")
    parser.add_argument("--tcl", required=True, help="plan of this level, commands for the stage")
    parser.add_argument("--goals", required=True, help="sign-off goals of the plan's cells, TOML")
    args = parser.parse_args()

    with open(args.plan, "rb") as handle:
        plan = tomllib.load(handle)
    level = plan[args.level]
    group_plan = plan["group"]
    sizes, outputs = read_lef(args.lef)
    design = Design(args.def_path, with_nets=True)
    blocks = {name for name, component in design.components.items() if component.master == "ldpc_slice"}
    rules = SLICE_RULES if args.level == "ldpc_slice" else TOP_RULES
    units, _ = assign_units(design, rules, blocks, outputs)
    pins = connections(design)
    drivers = drivers_of(design, outputs)

    # Cells of each unit of the plan.
    unit_cells = collections.defaultdict(list)
    members = collections.defaultdict(set)
    for name, (unit, _) in units.items():
        members[unit].add(name)
    if args.level == "ldpc_slice":
        members["sram_control"] = sram_control_cells(design, pins, drivers)
    for unit, names in members.items():
        for name in sorted(names):
            component = design.components[name]
            if REPEATER.match(component.master):
                continue
            width, height = sizes[component.master]
            unit_cells[unit].append((component.x + width / 2, component.y + height / 2))

    groups = place_groups(unit_cells, level["units"], design.die)

    # Ties by least leakage, at the typical corner.
    gate_masters = [master for _, master, _ in group_plan["gates"]]
    cells = liberty_cells(sorted(glob.glob(args.liberty)),
                          gate_masters + [group_plan["flop"], group_plan["tiehi"], group_plan["tielo"]])
    ties = {master: least_leakage_ties(cells[master]) for master in gate_masters}
    flop_ties = {pin: 0 for pin in group_plan["flop_ties"]}
    flop_inputs = set(cells[group_plan["flop"]]["inputs"])
    if set(flop_ties) | {"CLK"} != flop_inputs:
        raise PlanError(f"the flop's inputs {sorted(flop_inputs)} are not its ties and CLK")

    # Clock leaves of the registers, by root.
    registers = [entry for entry in clock_leaves(design, pins, drivers) if entry[4]]
    if not registers:
        raise PlanError("no register with a clock from a port")

    reach = group_plan["flop_leaf_um"]
    used_leaves = set()

    def nearest_leaf(x, y, clocks):
        """The nearest register within reach on one of the clocks, else on any clock, whose leaf
        has no spare flop yet."""
        near = [entry for entry in registers
                if entry[3] not in used_leaves and math.hypot(entry[1] - x, entry[2] - y) <= reach]
        for candidates in ([entry for entry in near if entry[4] in clocks], near):
            if candidates:
                found = min(candidates, key=lambda entry: (math.hypot(entry[1] - x, entry[2] - y), entry[0]))
                used_leaves.add(found[3])
                return found
        return None

    tcl = [f"# Written by scripts/spare_plan.py from {args.def_path} and {args.plan}."]
    records = []
    for index, group in enumerate(groups):
        name = f"spare_g{index:03d}"
        x, y = group["target"]
        record = {"name": name, "unit": group["unit"], "target": [round(x, 3), round(y, 3)],
                  "cells": [], "flops": [], "tiehi": None, "tielo": None}
        for kind, master, count in group_plan["gates"]:
            for copy in range(count):
                assignment, leakage = ties[master]
                record["cells"].append({"name": f"{name}_{kind}_{copy}", "master": master, "kind": kind,
                                        "ties": assignment, "leakage_pw": round(leakage, 3)})
        record["flops_left_out"] = 0
        for copy in range(group["flops"]):
            found = nearest_leaf(x, y, group["flop_clocks"])
            if found is None:
                record["flops_left_out"] += 1
                continue
            register, rx, ry, leaf, root, gated = found
            record["flops"].append({"name": f"{name}_ff_{copy}", "master": group_plan["flop"], "kind": "ff",
                                    "ties": dict(flop_ties), "clock_net": leaf, "clock": root, "gated": gated,
                                    "nearest_register": register,
                                    "register_distance_um": round(math.hypot(rx - x, ry - y), 3)})
        values = {value for cell in record["cells"] + record["flops"] for value in cell["ties"].values()}
        if 1 in values:
            record["tiehi"] = {"name": f"{name}_tiehi", "master": group_plan["tiehi"], "net": f"{name}_hi"}
        if 0 in values:
            record["tielo"] = {"name": f"{name}_tielo", "master": group_plan["tielo"], "net": f"{name}_lo"}
        records.append(record)

        tcl.append(f"spare_group {name} {x:.3f} {y:.3f}")
        for tie in ("tiehi", "tielo"):
            if record[tie]:
                tcl.append(f"spare_tie {name} {record[tie]['name']} {record[tie]['master']} {record[tie]['net']}")
        for cell in record["cells"] + record["flops"]:
            tied = " ".join(f"{pin} {record['tiehi' if value else 'tielo']['net']}"
                            for pin, value in sorted(cell["ties"].items()))
            clock = cell.get("clock_net", "")
            tcl.append(f"spare_cell {name} {cell['name']} {cell['master']} {{{tied}}} {{{clock}}}")

    counts = collections.Counter()
    for record in records:
        for cell in record["cells"] + record["flops"]:
            counts[cell["master"]] += 1
        for tie in ("tiehi", "tielo"):
            if record[tie]:
                counts[record[tie]["master"]] += 1
    summary = {
        "level": args.level,
        "start_def": args.def_path,
        "groups": records,
        "counts": dict(sorted(counts.items())),
        "cells": sum(counts.values()),
        "flops_left_out": sum(record["flops_left_out"] for record in records),
        "groups_by_unit": dict(collections.Counter(record["unit"] for record in records)),
        "unit_cells": {unit: len(unit_cells[unit]) for unit in sorted(unit_cells)},
        "ties": {master: {"inputs": ties[master][0], "leakage_pw": ties[master][1]} for master in gate_masters},
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(tcl) + "\n")
    tie_nets = [record[tie]["net"] for record in records for tie in ("tiehi", "tielo") if record[tie]]
    leaves = {flop["clock_net"] for record in records for flop in record["flops"]}
    with open(args.goals, "w") as handle:
        handle.write(f"# Written by scripts/spare_plan.py from the spare-cell plan and the layout of\n"
                     f"# {args.level}; the sign-off's rebuilt check compares it with the copy that the build writes.\n"
                     f"# {len(records)} groups: " + ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
                     + ".\n[[goal]]\nfigure = \"cells_added\"\n"
                     f"min = {summary['cells']}\nmax = {summary['cells']}\n"
                     f"\n# At most three rewired nets for each of the {len(tie_nets)} tie nets and {len(leaves)} clock leaves\n"
                     f"# that the plan wires: the net itself and two neighbours.\n"
                     f"[[goal]]\nfigure = \"nets_rerouted\"\nmax = {3 * (len(tie_nets) + len(leaves))}\n")
    print(f"spare plan {args.level}: {len(records)} groups, {summary['cells']} cells, "
          f"by unit {summary['groups_by_unit']}")


if __name__ == "__main__":
    try:
        main()
    except (PlanError, LayoutError, OSError, KeyError) as error:
        print(f"spare plan: {error}", file=sys.stderr)
        sys.exit(1)
