#!/usr/bin/env python3

import argparse
import collections
import datetime
import hashlib
import json
import os
import re
import shlex
import shutil
import statistics
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import netlist  # noqa: E402

LEVELS = ("ldpc_slice", "ldpc_decoder")
SLICE, TOP = LEVELS
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
SDC_CORNER = "SS"
CLOCK_LOWEST = {SLICE: "M5", TOP: "M6"}
CLOCKS = {SLICE: ["core_clk"], TOP: ["core_clk", "apb_clk"]}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SESSION_TIMEOUT_S = 1800
KIT_CELL_LEFS = tuple(f"asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("R", "L", "SL"))
SPARE_PREFIX = "spare_g"
SPARE_HEADER = ["instance", "cell", "x_um", "y_um", "orient", "group", "unit", "ties", "clock_leaf"]
SPARE_USE = re.compile(r"^(gate|register) (\S+) (\S+)$")
SPARE_TIES = {"tiehi": "H", "tielo": "L"}
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
DEF_PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
STAMP_LINE = re.compile(r"^([0-9a-f]{64})  (.+)$")
BAD_LOG_LINE = re.compile(r"^\[ERROR|^Error|not found")
MASK_PASS = "mask comparison: PASS"
METAL_ONLY_RELEASES = ("1.3",)
SDC_FORBIDDEN = (
    (re.compile(r"(^|[;\[{]\s*)source\b"), "sources a file"),
    (re.compile(r"::env\b|\$env\(|\bgetenv\b"), "reads an environment variable"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival)\b"), "calls the clock arrival helper"),
    (re.compile(r"^\s*proc\s"), "defines a procedure"),
)


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def missing_files(paths, hint):
    missing = [path for path in paths if not os.path.isfile(path)]
    return ["missing " + ", ".join(missing) + "\n  " + hint] if missing else []


# SDC TEXT

def sdc_text_faults(path):
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, what in SDC_FORBIDDEN:
            if pattern.search(line):
                faults.append(f"{path}:{number}: {what}: {line.strip()[:80]}")
    text = "\n".join(lines)
    for command in ("current_design", "create_clock", "set_input_delay", "set_output_delay"):
        if not re.search(rf"^{command}\b", text, re.M):
            faults.append(f"{path}: no {command}")
    return faults


# LAYOUT STAMPS

def stale_stamps(build, level, root_build=None):
    """Files named in the level's content stamps whose sum has changed since the stamp was written,
    and stamps that cannot be read. A stamp is a line of settings, then one 'sha256  path' line a file."""
    stamps = []
    for root, _, files in os.walk(os.path.join(build, level)):
        stamps += [os.path.join(root, name) for name in files if name.endswith(".sha")]
    stamps.append(os.path.join(root_build or build, "lib", "lib.sha"))
    sums = {}
    stale = []
    for stamp in sorted(stamps):
        if not os.path.isfile(stamp):
            stale.append(f"{stamp} (missing)")
            continue
        with open(stamp) as handle:
            lines = handle.read().splitlines()[1:]
        if not lines:
            stale.append(f"{stamp} (no sums)")
        for number, line in enumerate(lines, 2):
            match = STAMP_LINE.match(line)
            if not match:
                stale.append(f"{stamp}:{number} (not 'sha256  path': {line[:60]})")
                continue
            expected, path = match.groups()
            if path not in sums:
                sums[path] = sha256(path) if os.path.isfile(path) else None
            if sums[path] != expected:
                stale.append(f"{path} (in {stamp})")
    return len(stamps), stale


# FILE CHECKS

def die_size_um(def_path):
    with open(def_path) as handle:
        head = handle.read(1 << 16)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", head)
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    return (x1 - x0) / units, (y1 - y0) / units


def port_bits(module):
    bits = []
    for _, name, msb, lsb in module.ports:
        bits += netlist.bit_names(name, msb, lsb)
    return bits


def check_gds(path, level, die):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise HandoffError(f"{path}: top cells {tops}, expected {level}")
    top = layout.cell(level)
    box = top.dbbox()
    width, height = die
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        raise HandoffError(f"{path}: extent {box} leaves the die of {width} x {height} um")
    empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
    if [name for name in empty if not name.startswith("fakeram")]:
        raise HandoffError(f"{path}: cells without layout: {', '.join(empty[:10])}")
    cells = sum(1 for _ in top.each_child_cell())
    return f"top cell {level}, {cells} cell masters, extent {box.width():.3f} x {box.height():.3f} um " \
        f"in a {width:.3f} x {height:.3f} um die, empty: {', '.join(empty) or 'none'}"


def check_lef(path, level, die, ports):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise HandoffError(f"{path}: no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size or abs(float(size.group(1)) - die[0]) > 0.001 or abs(float(size.group(2)) - die[1]) > 0.001:
        raise HandoffError(f"{path}: SIZE differs from the DEF's die {die}")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        use = re.search(r"USE (\w+)", pin_body)
        pins[name] = (use.group(1) if use else "SIGNAL", len(re.findall(r"\bRECT\b", pin_body)))
    missing = [port for port in ports if port not in pins]
    if missing:
        raise HandoffError(f"{path}: no pin for ports {', '.join(missing[:10])}")
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if pins.get(supply, ("", 0))[0] != use or pins[supply][1] == 0:
            raise HandoffError(f"{path}: no {supply} pin with USE {use} and port shapes")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    layers = re.findall(r"LAYER (\S+)", obstruction.group(1)) if obstruction else []
    if not layers:
        raise HandoffError(f"{path}: no obstructions")
    supply_layers = sorted(set(re.findall(r"LAYER (\S+)", re.search(
        r"^\s*PIN VDD\s*$(.*?)^\s*END VDD", body, re.M | re.S).group(1))))
    return f"SIZE {size.group(1)} x {size.group(2)} um, {len(pins) - 2} signal pins, VDD {pins['VDD'][1]} and " \
        f"VSS {pins['VSS'][1]} shapes on {', '.join(supply_layers)}, obstructions on {', '.join(layers)}"


def clock_to_output_ps(path):
    """Median of the first table entry of the late clock-to-output arcs, with the cell and pin names."""
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", text, re.M).group(1)
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M).group(1)
    pins = set(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)", text))
    delays = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        if "rising_edge" not in group or "sdf_cond" in group:
            continue
        value = re.search(r"cell_rise\s*\(\w+\)\s*\{\s*values\s*\(\s*\"([\d.eE+-]+)", group)
        if value:
            delays.append(float(value.group(1)))
    if not delays:
        raise HandoffError(f"{path}: no clock-to-output arc")
    return library, cell, pins, statistics.median(delays), len(delays)


def check_liberty(paths, level, ports):
    medians = {}
    for corner, path in paths.items():
        library, cell, pins, median, arcs = clock_to_output_ps(path)
        if library != f"{level}_{corner}" or cell != level:
            raise HandoffError(f"{path}: library {library} with cell {cell}")
        missing = [port for port in ports if port not in pins]
        if missing:
            raise HandoffError(f"{path}: no pin for ports {', '.join(missing[:10])}")
        medians[corner] = median
    # A view written with another corner loaded would carry that corner's clock-to-output.
    if not medians["FF"] < medians["TT"] < medians["SS"]:
        raise HandoffError(f"{level}: clock-to-output does not fall from SS to TT to FF: {medians}")
    return "median clock-to-output " + ", ".join(f"{corner} {medians[corner]:.1f} ps" for corner in CORNERS)


def check_netlists(logical_path, physical_path, level):
    logical = netlist.read(logical_path)[level]
    physical = netlist.read(physical_path)[level]
    masters = collections.Counter(instance.master for instance in logical.instances)
    physical_masters = collections.Counter(instance.master for instance in physical.instances)
    extra = [master for master in masters if master.startswith(PHYSICAL_ONLY)]
    if extra:
        raise HandoffError(f"{logical_path}: physical-only cells {', '.join(extra[:5])}")
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
    if not scan_flops or "scan_in" not in [name for _, name, _, _ in logical.ports]:
        raise HandoffError(f"{logical_path}: no scan flops or scan ports")
    logical_ports = port_bits(logical)
    physical_ports = port_bits(physical)
    if sorted(physical_ports) != sorted(logical_ports + ["VDD", "VSS"]):
        raise HandoffError(f"{physical_path}: ports differ from the logical netlist's and VDD, VSS")
    taps = sum(count for master, count in physical_masters.items() if master.startswith("TAPCELL"))
    fill = sum(count for master, count in physical_masters.items() if master.startswith("FILLER"))
    unsupplied = [instance.name for instance in physical.instances
                  if instance.master.startswith(("TAPCELL", "FILLER"))
                  and (instance.pins.get("VDD") != ["VDD"] or instance.pins.get("VSS") != ["VSS"])]
    if not taps or not fill or unsupplied:
        raise HandoffError(f"{physical_path}: {taps} taps, {fill} fillers, {len(unsupplied)} without VDD and VSS")
    logical_count = len(logical.instances)
    if len(physical.instances) != logical_count + sum(
            count for master, count in physical_masters.items() if master.startswith(PHYSICAL_ONLY)):
        raise HandoffError(f"{physical_path}: functional cells differ from the logical netlist's")
    return logical_ports, (f"logical {logical_count} cells with {scan_flops} scan flops, "
                           f"physical adds {taps} taps and {fill} fillers, all on VDD and VSS")


def check_chains(path, logical_path, level, spares=frozenset()):
    """The chains against the logical netlist's scan flops. The spare flops, the unused ones named in
    the spare list, join no chain."""
    logical = netlist.read(logical_path)[level]
    scan_flops = {instance.name.replace("\\", "") for instance in logical.instances
                  if instance.master.startswith("SDF")}
    flops = scan_flops - set(spares)
    spare_flops = scan_flops & set(spares)
    scan_out = set(logical.port_bits("scan_out"))
    chains = collections.defaultdict(list)
    outputs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("0", "1"):
                raise HandoffError(f"{path}:{number}: not 'chain position instance parity'")
            chain, position, name = fields[0], fields[1], fields[2].replace("\\", "")
            if position == "out":
                if name not in scan_out or chain in outputs or name in outputs.values():
                    raise HandoffError(f"{path}:{number}: chain {chain} ends on {name}")
                outputs[chain] = name
            elif int(position) != len(chains[chain]) or chain in outputs:
                raise HandoffError(f"{path}:{number}: position {position} out of order in chain {chain}")
            else:
                chains[chain].append(name)
    listed = [name for names in chains.values() for name in names]
    chained_spares = [name for name in listed if name in spare_flops]
    if chained_spares:
        raise HandoffError(f"{path}: {len(chained_spares)} spare flops of the spare list on a chain "
                           f"({', '.join(chained_spares[:3])})")
    unknown = [name for name in listed if name not in flops]
    repeated = [name for name, count in collections.Counter(listed).items() if count > 1]
    unlisted = sorted(flops - set(listed))
    open_chains = sorted(set(chains) - set(outputs))
    if unknown or repeated or unlisted or open_chains:
        raise HandoffError(f"{path}: {len(unknown)} flops not in {logical_path} ({', '.join(unknown[:3])}), "
                           f"{len(repeated)} listed twice, {len(unlisted)} scan flops on no chain "
                           f"({', '.join(unlisted[:3])}), chains without scan_out: {', '.join(open_chains)}")
    lengths = sorted(len(names) for names in chains.values())
    spare_note = f", the {len(spare_flops)} spare flops of the spare list on none" if spare_flops else ""
    return (f"{len(chains)} chains ({', '.join(sorted(chains, key=int))}), {len(listed)} scan flops, "
            f"{lengths[0]} to {lengths[-1]} a chain, every scan flop of the logical netlist on one chain"
            f"{spare_note}")


def check_listed_chains(path, logical_path, level, listed):
    """check_chains with the spares of a spare list: the unused ones off the chains, the used ones on."""
    result = check_chains(path, logical_path, level, unused_spares(listed))
    taken = sorted(name for name, spare in listed.items() if spare.use == "register")
    return result + (f", the used spare flops {', '.join(taken)} on a chain" if taken else "")


def check_spef(path, level):
    with open(path) as handle:
        head = handle.read(4096)
    design = re.search(r'^\*DESIGN\s+"([^"]+)"', head, re.M)
    if not design or design.group(1) != level:
        raise HandoffError(f"{path}: *DESIGN is not {level}")


def check_mask_report(path):
    """The last line of the mask comparison of a metal-only release (scripts/mask_compare.py)."""
    if not os.path.isfile(path):
        raise HandoffError(f"no mask comparison report {path}\n  it comes from make eco13-masks")
    with open(path) as handle:
        lines = [line.rstrip() for line in handle.read().splitlines() if line.strip()]
    if not lines or lines[-1] != MASK_PASS:
        raise HandoffError(f"{path} ends with '{lines[-1] if lines else ''}', not '{MASK_PASS}'")
    changed = [line.split()[0] for line in lines if re.search(r"\s\d+\s+changed\b", line)]
    return f"ends with '{MASK_PASS}', changed layers {', '.join(changed) or 'none'}"


# SPARE LIST
# Written by scripts/spare_report.py: '#' comment lines, a header row, then one tab-separated row a
# spare or tie cell. A group's tie cells are GROUP_tiehi and GROUP_tielo. The list of a metal-only
# release (scripts/spare_list13.py) has a last column, use: '-' for a spare still unused, or
# 'gate NAME PIN=net,...' and 'register NAME PIN=net,...' for one the patch took, whose ties column
# keeps only the pins still tied.

class Spare:
    __slots__ = ("instance", "cell", "x", "y", "orient", "group", "unit", "ties", "clock", "tie", "line",
                 "use", "function", "pins")

    def __init__(self, **fields):
        for name, value in fields.items():
            setattr(self, name, value)


def pin_list(text):
    """PIN=net items of a ties or use field, or None if one is unreadable or a pin repeats."""
    pins = {}
    for item in text.split(","):
        pin, _, net = item.partition("=")
        if not re.match(r"^\w+$", pin) or not net or re.search(r"[\s,=]", net) or pin in pins:
            return None
        pins[pin] = net
    return pins


def read_spare_list(path):
    """Rows of a spare list by instance. An unreadable row fails the list."""
    spares = {}
    faults = []
    header = None
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields not in (SPARE_HEADER, SPARE_HEADER + ["use"]):
                raise HandoffError(f"{where}: the header row is not '{' '.join(SPARE_HEADER)}', with or without "
                                   f"'use' at the end (tab-separated)")
            header = fields
            continue
        if len(fields) != len(header) or any(not field or field != field.strip() for field in fields):
            faults.append(f"{where}: not {len(header)} tab-separated fields")
            continue
        instance, cell, x, y, orient, group, unit, ties, clock = fields[:len(SPARE_HEADER)]
        if not NUMBER.match(x) or not NUMBER.match(y):
            faults.append(f"{where}: location {x}, {y} is not in um")
            continue
        if orient not in ORIENTS:
            faults.append(f"{where}: orientation {orient}")
            continue
        if not group.startswith(SPARE_PREFIX) or not instance.startswith(group + "_"):
            faults.append(f"{where}: {instance} is not named after its group {group}, which starts with {SPARE_PREFIX}")
            continue
        tie = next((kind for kind in SPARE_TIES if instance == f"{group}_{kind}"), None)
        pins = {} if ties == "-" else pin_list(ties)
        if pins is None:
            faults.append(f"{where}: ties '{ties}' are not PIN=net items once a pin")
            continue
        if tie and (pins or clock != "-"):
            faults.append(f"{where}: the tie cell {instance} lists ties or a clock leaf")
        use = function = None
        connections = {}
        if len(fields) > len(SPARE_HEADER) and fields[-1] != "-":
            match = SPARE_USE.match(fields[-1])
            connections = pin_list(match.group(3)) if match else None
            if connections is None:
                faults.append(f"{where}: use '{fields[-1]}' is not 'gate NAME PIN=net,...' or "
                              f"'register NAME PIN=net,...'")
                continue
            use, function = match.group(1), match.group(2)
            if tie:
                faults.append(f"{where}: the tie cell {instance} is listed as used")
            both = sorted(set(pins) & set(connections))
            if both:
                faults.append(f"{where}: pins {', '.join(both)} listed both tied and connected")
        if instance in spares:
            faults.append(f"{where}: {instance} listed again (first on line {spares[instance].line})")
        spares[instance] = Spare(instance=instance, cell=cell, x=x, y=y, orient=orient, group=group, unit=unit,
                                 ties=pins, clock=None if clock == "-" else clock, tie=tie, line=number,
                                 use=use, function=function, pins=connections)
    if header is None:
        raise HandoffError(f"{path}: no header row")
    if faults:
        raise HandoffError(f"{path}: {len(faults)} unreadable rows\n  " + "\n  ".join(faults[:20]))
    if not spares:
        raise HandoffError(f"{path}: no cells listed")
    return spares


def unused_spares(spares):
    return {name for name, spare in spares.items() if not spare.use}


def lef_signal_pins(paths):
    """Signal pins of each cell in LEF files, with their direction or None where the LEF gives none."""
    cells = {}
    for path in paths:
        macro = pin = None
        use = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro, pin, use = fields[1], None, {}
                    cells[macro] = {}
                elif macro and fields[0] == "PIN" and len(fields) > 1:
                    pin = fields[1]
                    cells[macro][pin] = None
                elif macro and pin and fields[0] == "DIRECTION" and len(fields) > 1:
                    cells[macro][pin] = fields[1]
                elif macro and pin and fields[0] == "USE" and len(fields) > 1:
                    use[pin] = fields[1]
                elif macro and fields[0] == "END" and fields[1:2] == [pin]:
                    pin = None
                elif macro and fields[0] == "END" and fields[1:2] == [macro]:
                    for name, kind in use.items():
                        if kind in ("POWER", "GROUND"):
                            cells[macro].pop(name, None)
                    macro = None
    if not cells:
        raise HandoffError(f"no cells in {', '.join(paths)}")
    return cells


def def_components(path, prefix):
    """DEF units per um and the components whose names start with prefix: name -> (master, status, x, y,
    orient) in DEF units, status None for a component without a placement."""
    units = None
    components = {}
    section = False
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not section:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS "):
                    section = True
                continue
            if stripped.startswith("END COMPONENTS"):
                break
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            fields = text.split()
            if len(fields) < 3 or fields[0] != "-":
                raise HandoffError(f"{path}: unread component statement: {text[:80]}")
            name = fields[1].replace("\\", "")
            if not name.startswith(prefix):
                continue
            match = DEF_PLACEMENT.search(text)
            if match:
                status, x, y, orient = match.groups()
                components[name] = (fields[2], status, int(x), int(y), orient)
            else:
                components[name] = (fields[2], None, None, None, None)
        else:
            raise HandoffError(f"{path}: no complete COMPONENTS section")
    if units is None:
        raise HandoffError(f"{path}: no UNITS DISTANCE MICRONS")
    return units, components


def bits_text(bits):
    return ", ".join(bits) if bits else "nothing"


def check_spare_list(path, logical_path, def_path, level, lef_paths):
    """The spare list against the level's logical netlist and final DEF. Every mismatch is listed."""
    spares = read_spare_list(path)
    cell_pins = lef_signal_pins(lef_paths)
    module = netlist.read(logical_path)[level]
    instances = {instance.name: instance for instance in module.instances}
    connections = collections.defaultdict(list)
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                connections[bit].append((instance.name, pin))
    ports = set(port_bits(module))
    inputs = {bit for direction, name, msb, lsb in module.ports if direction == "input"
              for bit in netlist.bit_names(name, msb, lsb)}
    aliased = {bit for pair in module.aliases for bit in pair}
    faults = []

    def direction(name, pin):
        return cell_pins.get(instances[name].master, {}).get(pin)

    # Nets on the outputs of the listed tie cells. A used spare's pin on one of them is a tie and
    # must be listed under ties.
    tie_outputs = set()
    for spare in spares.values():
        if spare.tie and spare.instance in instances:
            tie_outputs.update(instances[spare.instance].pins.get(SPARE_TIES[spare.tie], []))

    # CELLS AND THEIR PINS
    tie_groups = collections.defaultdict(set)
    tie_loads = collections.defaultdict(set)
    used = collections.Counter()
    for spare in spares.values():
        name = spare.instance
        instance = instances.get(name)
        if instance is None:
            faults.append(f"{name} is not in {logical_path}")
            continue
        if instance.master != spare.cell:
            faults.append(f"{name} is {instance.master} in the netlist, listed {spare.cell}")
            continue
        pins = cell_pins.get(spare.cell)
        if pins is None:
            faults.append(f"{name}: no LEF view of {spare.cell} in the kit")
            continue
        connected = {pin: bits for pin, bits in instance.pins.items() if bits}
        strange = sorted(set(connected) - set(pins))
        if strange:
            faults.append(f"{name}: pins {', '.join(strange)} are not signal pins of {spare.cell}")
        if spare.tie:
            output = SPARE_TIES[spare.tie]
            if list(pins) != [output]:
                faults.append(f"{name}: {spare.cell} has the pins {', '.join(pins) or 'none'}, a {spare.tie} cell "
                              f"has the one pin {output}")
            continue
        for pin, net in spare.ties.items():
            if pins.get(pin) != "INPUT":
                faults.append(f"{name}: tied pin {pin} is not an input of {spare.cell}")
            elif connected.get(pin) != [net]:
                faults.append(f"{name}/{pin} is on {bits_text(connected.get(pin))} in the netlist, listed {net}")
            tie_groups[net].add(spare.group)
            tie_loads[net].add((name, pin))
        clocked = "CLK" in pins
        if clocked and not spare.clock:
            faults.append(f"{name}: a {spare.cell} with no clock leaf listed")
        elif spare.clock and not clocked:
            faults.append(f"{name}: clock leaf {spare.clock} listed, but {spare.cell} has no CLK")
        elif clocked and connected.get("CLK") != [spare.clock]:
            faults.append(f"{name}/CLK is on {bits_text(connected.get('CLK'))} in the netlist, listed {spare.clock}")

        # USED SPARES
        # A used spare's listed pins are on the patch's nets, each output the one driver of its net
        # and each input on a driven net that is not a tie net.
        if spare.use:
            used[spare.use] += 1
            if (spare.use == "register") != clocked:
                faults.append(f"{name}: a {spare.cell} listed as a {spare.use}")
        for pin, net in spare.pins.items():
            kind = pins.get(pin)
            if pin not in pins:
                faults.append(f"{name}: connected pin {pin} is not a signal pin of {spare.cell}")
                continue
            if connected.get(pin) != [net]:
                faults.append(f"{name}/{pin} is on {bits_text(connected.get(pin))} in the netlist, listed {net}")
                continue
            if pin == "CLK" and net != spare.clock:
                faults.append(f"{name}/CLK is listed on {net} and on the clock leaf {spare.clock}")
            if net in tie_outputs:
                faults.append(f"{name}/{pin} is on the tie net {net} but listed as connected, not tied")
            if kind == "OUTPUT":
                others = [member for member in connections[net] if member != (name, pin)
                          and direction(*member) == "OUTPUT"]
                others += [("port", net)] if net in inputs else []
                if others:
                    faults.append(f"{name}/{pin} drives {net}, which "
                                  f"{', '.join('/'.join(member) for member in others[:3])} also drive")
            else:
                sources = [member for member in connections[net] if direction(*member) != "INPUT"]
                if not sources and net not in ports and net not in aliased:
                    faults.append(f"{name}/{pin} is on {net}, which nothing drives")

        for pin, kind in pins.items():
            if pin in spare.ties or pin in spare.pins or (pin == "CLK" and clocked):
                continue
            if kind == "OUTPUT":
                if pin in connected:
                    faults.append(f"{name}/{pin} drives {bits_text(connected[pin])}, a spare's output is open"
                                  if not spare.use else
                                  f"{name}/{pin} drives {bits_text(connected[pin])}, listed open")
            else:
                faults.append(f"{name}/{pin} ({(kind or 'no direction').lower()}) is on "
                              f"{bits_text(connected.get(pin))}, listed neither tied nor clocked"
                              f"{' nor connected' if spare.use else ''}")

    # TIE NETS
    # Each driven by its group's tie cell alone, and reaching only the pins listed on it.
    for net, groups in sorted(tie_groups.items()):
        if len(groups) > 1:
            faults.append(f"tie net {net} is listed in the groups {', '.join(sorted(groups))}")
            continue
        group = next(iter(groups))
        members = connections.get(net, [])
        drivers = [(name, pin) for name, pin in members
                   if cell_pins.get(instances[name].master, {}).get(pin) != "INPUT"]
        drivers += [("port", net)] if net in ports else []
        drivers += [("assign", net)] if net in aliased else []
        tie_cells = {(f"{group}_{kind}", output) for kind, output in SPARE_TIES.items()}
        if len(drivers) != 1 or drivers[0] not in tie_cells:
            faults.append(f"tie net {net} is driven by {', '.join('/'.join(pair) for pair in drivers) or 'nothing'}, "
                          f"not by one tie cell of {group}")
        elif drivers[0][0] not in spares:
            faults.append(f"tie net {net} is driven by {drivers[0][0]}, which is not in the list")
        others = sorted(set(members) - tie_loads[net] - set(drivers))
        if others:
            faults.append(f"tie net {net} also reaches {', '.join('/'.join(pair) for pair in others[:3])}"
                          f"{' and more' if len(others) > 3 else ''}, which the list does not tie to it")
    unlisted = sorted(name for name in instances if name.startswith(SPARE_PREFIX) and name not in spares)
    if unlisted:
        faults.append(f"{len(unlisted)} instances of the netlist named {SPARE_PREFIX}* are not in the list: "
                      f"{', '.join(unlisted[:5])}")

    # PLACEMENT
    units, components = def_components(def_path, SPARE_PREFIX)
    for spare in spares.values():
        name = spare.instance
        component = components.get(name)
        if component is None:
            faults.append(f"{name} is not a component of {def_path}")
            continue
        master, status, x, y, orient = component
        where = (round(float(spare.x) * units), round(float(spare.y) * units), spare.orient)
        if master != spare.cell:
            faults.append(f"{name} is {master} in the DEF, listed {spare.cell}")
        elif status not in ("PLACED", "FIXED"):
            faults.append(f"{name} is {status or 'unplaced'} in the DEF")
        elif (x, y, orient) != where:
            faults.append(f"{name} is at {x / units:.3f}, {y / units:.3f} {orient} in the DEF, listed "
                          f"{spare.x}, {spare.y} {spare.orient}")
    unplaced = sorted(set(components) - set(spares))
    if unplaced:
        faults.append(f"{len(unplaced)} components of the DEF named {SPARE_PREFIX}* are not in the list: "
                      f"{', '.join(unplaced[:5])}")

    if faults:
        raise HandoffError(f"{path}: {len(faults)} mismatches with {logical_path} and {def_path}\n  " +
                           "\n  ".join(faults[:20]) + (f"\n  and {len(faults) - 20} more" if len(faults) > 20 else ""))
    groups = {spare.group for spare in spares.values()}
    ties = sum(1 for spare in spares.values() if spare.tie)
    flops = [spare for spare in spares.values() if spare.clock]
    counts = (len(spares), len(groups), sum(used.values()))
    result = (f"{len(spares)} cells in {len(groups)} groups: {len(spares) - ties} spares, {len(flops)} of "
              f"them flops on {len({spare.clock for spare in flops})} clock leaves, and {ties} tie cells; in the "
              f"netlist with their cells, {len(tie_groups)} tie nets each driven by its group's tie cell alone, "
              f"clock leaves as listed, outputs open, no {SPARE_PREFIX}* cell unlisted; in the DEF placed as "
              f"listed")
    if used:
        result = result.replace("outputs open", "outputs of unused spares open")
        result += (f"; {used['gate']} spares used as gates and {used['register']} as a register, on their listed "
                   f"nets, each output the one driver of its net")
    return counts, result


# HAND-OFF

class Handoff:
    def __init__(self, args):
        self.args = args
        self.build = args.build
        # Each level's build folder and constraints. Release 1.1 takes the top from the ECO's folder,
        # release 1.2 both levels from the spare stage's, and release 1.3 the slice from the spare
        # stage's and the top from the metal-only stage's.
        self.level_build = {SLICE: args.slice_build or args.build, TOP: args.top_build or args.build}
        self.level_sdc = {SLICE: f"constraints/{SLICE}.sdc", TOP: args.top_sdc or f"constraints/{TOP}.sdc"}
        self.slice_final = os.path.join(self.level_build[SLICE], SLICE, "final")
        self.spare_lists = dict(item.split("=", 1) for item in args.spare_list)
        self.kit_lefs = [os.path.join(args.platform, "lef", name) for name in KIT_CELL_LEFS]
        self.spare_counts = {}
        self.mask_report = args.mask_compare
        self.out = args.out
        self.logs = args.out + ".logs"
        self.pnr = shlex.split(args.pnr)
        self.sta = shlex.split(args.sta)
        self.signoff = dict(item.split("=", 1) for item in args.signoff)
        self.checks = []
        self.stamp_counts = {}
        self.failures = []
        self.signoff_verdicts = {}
        self.other_layout = []

    def final(self, level, name):
        return os.path.join(self.level_build[level], level, "final", name)

    def deliverable(self, level, name):
        return os.path.join(self.out, level, name)

    def note(self, what, result):
        self.checks.append((what, result))
        print(f"ok  {what}: {result}", flush=True)

    def session(self, script, log, command=None, **variables):
        environment = dict(os.environ, THREADS=str(self.args.threads), LIB_DIR=self.args.lib_dir,
                           PLATFORM_DIR=self.args.platform, SLOW_CORNER=SDC_CORNER)
        environment.update(variables)
        # A mode or role left in the caller's shell would change what the constraints resolve to.
        for name in ("SIGNOFF_MODE", "SIGNOFF_ROLE"):
            environment.pop(name, None)
        log_path = os.path.join(self.logs, log)
        with open(log_path, "w") as handle:
            try:
                status = subprocess.run((command or self.pnr) + ["-exit", script], env=environment, stdout=handle,
                                        stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S).returncode
            except subprocess.TimeoutExpired:
                raise HandoffError(f"{script} timed out after {SESSION_TIMEOUT_S} s, see {log_path}")
        with open(log_path) as handle:
            text = handle.read()
        bad = [line for line in text.splitlines() if BAD_LOG_LINE.search(line)]
        if status != 0 or bad:
            detail = "\n  ".join(bad[:10] or text.splitlines()[-10:])
            raise HandoffError(f"{script} failed (exit {status}, {len(bad)} error or not-found lines), "
                               f"see {log_path}\n  {detail}")
        return text

    def inputs(self):
        slice_final = self.slice_final
        faults = []
        for level in LEVELS:
            faults += missing_files([self.final(level, f"{level}.{suffix}") for suffix in ("odb", "def", "spef", "gds")],
                                    f"the layouts come from make finish views gds LEVEL={SLICE}, then make finish "
                                    f"top-gds LEVEL={TOP}")
        faults += missing_files([os.path.join(slice_final, f"{SLICE}.lef")] +
                                [os.path.join(slice_final, f"{SLICE}_{corner}.lib") for corner in CORNERS],
                                f"the slice's views come from make views LEVEL={SLICE}")
        for corner in CORNERS:
            folder = os.path.join(self.args.lib_dir, corner)
            if not os.path.isdir(folder) or not any(name.endswith(".lib") for name in os.listdir(folder)):
                faults.append(f"no Liberty in {folder}\n  the derived Liberty comes from make lib")
        for level in LEVELS:
            folder = self.signoff[level]
            faults += missing_files([os.path.join(folder, "parasitics", f"{corner}.spef") for corner in CORNERS] +
                                    [os.path.join(folder, "report.json")],
                                    f"the parasitics come from sign-off: run make signoff, or name the folder of "
                                    f"another sign-off run of {level} in {'SLICE' if level == SLICE else 'TOP'}_SIGNOFF")
        if self.spare_lists:
            faults += missing_files(list(self.spare_lists.values()),
                                    "the spare lists come from make spares-report")
            faults += missing_files(self.kit_lefs, "the spare lists are checked with the kit's cell LEF")
        if self.mask_report:
            faults += missing_files([self.mask_report], "the mask comparison comes from make eco13-masks")
        if faults:
            raise HandoffError("\n".join(faults))

    def check_sources(self):
        for level in LEVELS:
            count, stale = stale_stamps(self.level_build[level], level, self.build)
            if stale:
                raise HandoffError(f"the layout of {level} was built from other inputs than this checkout, or its "
                                   f"content stamps are unreadable:\n  " +
                                   "\n  ".join(stale[:10]))
            gds = self.final(level, f"{level}.gds")
            if os.path.getmtime(gds) < os.path.getmtime(self.final(level, f"{level}.def")):
                raise HandoffError(f"{gds} is older than the final DEF: merge it again")
            self.note(f"{level} layout", f"{count} content stamps match this checkout")
            self.stamp_counts[level] = count

            # The sign-off run must have extracted this layout, not an earlier one.
            folder = self.signoff[level]
            with open(os.path.join(folder, "report.json")) as handle:
                report = json.load(handle)
            layout = self.final(level, f"{level}.def")
            signed = report.get("inputs", {}).get(layout)
            if signed != sha256(layout):
                if not self.args.trial:
                    raise HandoffError(f"{folder} was run on another {layout} than the one built")
                self.other_layout.append(level)
                self.note(f"{level} sign-off run", f"TRIAL {folder} was run on another {layout} than the one built")
            self.signoff_verdicts[level] = report.get("verdict", "unknown")

    def attempt(self, what, step):
        try:
            self.note(what, step())
        except (HandoffError, OSError, netlist.NetlistError) as error:
            self.failures.append(what)
            self.checks.append((what, f"FAIL {error}"))
            print(f"FAIL {what}: {error}", flush=True)

    def level(self, level):
        os.makedirs(os.path.join(self.out, level))
        die = die_size_um(self.final(level, f"{level}.def"))
        slice_final = self.slice_final
        block = {} if level == SLICE else {"BLOCK_LEF": os.path.join(slice_final, f"{SLICE}.lef")}
        block_lib = {} if level == SLICE else {"BLOCK_LIB": self.deliverable(SLICE, f"{SLICE}_{SDC_CORNER}.lib")}
        common = dict(LEVEL=level, BUILD_DIR=os.path.join(self.level_build[level], level), SDC=self.level_sdc[level])
        logical = self.deliverable(level, f"{level}.v")
        spefs = {corner: self.deliverable(level, f"{level}_{corner}.spef") for corner in CORNERS}
        ports = []

        # NETLISTS
        def netlists():
            physical = self.deliverable(level, f"{level}_physical.v")
            self.session("flow/handoff/netlists.tcl", f"{level}_netlists.log", LOGICAL_NETLIST=logical,
                         PHYSICAL_NETLIST=physical, **common, **block)
            bits, result = check_netlists(logical, physical, level)
            ports.extend(bits)
            return result

        self.attempt(f"{level} netlists", netlists)

        # SPARE LIST
        # Copied into the hand-off and checked against the logical netlist written above and the final
        # DEF. A level without a list must have no spare cells.
        spare_list = self.deliverable(level, f"{level}_spares.tsv")

        def spares():
            if level not in self.spare_lists:
                found = sorted(instance.name for instance in netlist.read(logical)[level].instances
                               if instance.name.startswith(SPARE_PREFIX))
                if found:
                    raise HandoffError(f"{logical} has {len(found)} cells named {SPARE_PREFIX}* "
                                       f"({', '.join(found[:3])}) but no spare list was given (--spare-list)")
                return f"no spare list, and no cell named {SPARE_PREFIX}* in the logical netlist"
            shutil.copyfile(self.spare_lists[level], spare_list)
            counts, result = check_spare_list(spare_list, logical, self.final(level, f"{level}.def"), level,
                                              self.kit_lefs)
            self.spare_counts[level] = counts
            return result

        self.attempt(f"{level} spare list", spares)

        # TIMING VIEWS AND ABSTRACT
        # The slice's come from its own flow, the top's are written here one session a corner.
        def liberty():
            if level == TOP:
                for corner in CORNERS:
                    self.session(f"flow/{TOP}/abstract.tcl", f"{TOP}_abstract_{corner}.log", CORNER=corner,
                                 SLICE_VIEWS=slice_final, **common)
            libraries = {}
            for corner in CORNERS:
                libraries[corner] = self.deliverable(level, f"{level}_{corner}.lib")
                shutil.copyfile(self.final(level, f"{level}_{corner}.lib"), libraries[corner])
            return check_liberty(libraries, level, ports)

        def lef():
            path = self.deliverable(level, f"{level}.lef")
            shutil.copyfile(self.final(level, f"{level}.lef"), path)
            return check_lef(path, level, die, ports)

        self.attempt(f"{level} Liberty", liberty)
        self.attempt(f"{level} LEF", lef)

        # GDS
        def gds():
            path = self.deliverable(level, f"{level}.gds")
            shutil.copyfile(self.final(level, f"{level}.gds"), path)
            return check_gds(path, level, die)

        self.attempt(f"{level} GDS", gds)

        # PARASITICS
        def parasitics():
            for corner in CORNERS:
                shutil.copyfile(os.path.join(self.signoff[level], "parasitics", f"{corner}.spef"), spefs[corner])
                check_spef(spefs[corner], level)
            return f"SS, TT and FF from {self.signoff[level]} (verdict {self.signoff_verdicts[level]}), design {level}"

        self.attempt(f"{level} SPEF", parasitics)

        # CONSTRAINTS
        def constraints(mode):
            written = self.deliverable(level, f"{level}_{mode}.sdc")
            self.session("flow/handoff/write_sdc.tcl", f"{level}_sdc_{mode}.log", CORNER=SDC_CORNER, MODE=mode,
                         SPEF=spefs[SDC_CORNER], OUT=written + ".tmp", **common, **block, **block_lib)
            with open(written + ".tmp") as handle:
                body = handle.read()
            os.remove(written + ".tmp")
            with open(written, "w") as handle:
                handle.write(f"# {level}, mode {mode}, resolved from {common['SDC']} at {SDC_CORNER} "
                             f"with the {ROLES[SDC_CORNER]} role's derates.\n"
                             f"# Port delays refer to the clock pin of the register nearest the mean clock "
                             f"arrival at {SDC_CORNER}.\n")
                handle.write(body)
            faults = sdc_text_faults(written)
            if faults:
                raise HandoffError("\n  ".join(faults))
            return f"no sourced file, environment variable or helper call, resolved at {SDC_CORNER}"

        # READ-BACK
        # The logical netlist with every corner's SPEF and the mode's SDC, in the layout tool and in
        # OpenSTA, whose SPEF reader takes a node name that is also an instance's as a pin of it.
        def read_back(mode):
            written = self.deliverable(level, f"{level}_{mode}.sdc")
            slacks = []
            for tool, command in (("layout tool", self.pnr), ("OpenSTA", self.sta + ["-no_splash"])):
                text = self.session("flow/handoff/read_back.tcl", f"{level}_read_back_{mode}_{command[0]}.log",
                                    command=command, LEVEL=level, CORNER=SDC_CORNER, MODE=mode, NETLIST=logical,
                                    SDC=written, SPEF_FILES=" ".join(spefs[corner] for corner in ("FF", "TT", "SS")),
                                    **block_lib)
                slack = re.search(r"^read back \S+ \S+ (.*)$", text, re.M)
                if not slack:
                    raise HandoffError(f"the read-back of {written} in {tool} printed no slack")
                slacks.append(f"{slack.group(1)} in {tool}")
            return f"at {SDC_CORNER} " + ", ".join(slacks)

        for mode in MODES:
            self.attempt(f"{level} SDC {mode}", lambda: constraints(mode))
            self.attempt(f"{level} read-back {mode}", lambda: read_back(mode))

        # CLOCK LAYERS
        def clock_layers():
            report = self.deliverable(level, "clock_layers.rpt")
            status = subprocess.run([sys.executable, "scripts/clock_layers.py", "--def",
                                     self.final(level, f"{level}.def"), "--clock", *CLOCKS[level],
                                     "--lowest", CLOCK_LOWEST[level], "--report", report],
                                    capture_output=True, text=True)
            if status.returncode != 0:
                raise HandoffError(f"{status.stdout}{status.stderr}".strip())
            return status.stdout.strip().splitlines()[-1] + f", none below {CLOCK_LOWEST[level]}"

        self.attempt(f"{level} clock layers", clock_layers)

        # SCAN CHAINS
        # The top's file lists its own chains. Each slice's chains pass through the top unchanged.
        def chains():
            path = self.deliverable(level, f"{level}_chains.txt")
            shutil.copyfile(os.path.join(self.level_build[level], level, "scan", "chains.txt"), path)
            listed = read_spare_list(spare_list) if level in self.spare_lists else {}
            return check_listed_chains(path, logical, level, listed)

        self.attempt(f"{level} scan chains", chains)

    def mask_comparison(self):
        gds = self.final(TOP, f"{TOP}.gds")
        if os.path.getmtime(self.mask_report) < os.path.getmtime(gds):
            raise HandoffError(f"{self.mask_report} is older than {gds}: compare the masks again")
        path = self.deliverable(TOP, "mask_compare.rpt")
        shutil.copyfile(self.mask_report, path)
        return check_mask_report(path)

    def liberty_comparison(self):
        folder = os.path.join(self.out, "liberty")
        os.makedirs(folder)
        report = os.path.join(folder, "compare_liberty.rpt")
        with open(report, "w") as handle:
            status = subprocess.run([sys.executable, "scripts/compare_liberty.py", "--derived", self.args.lib_dir,
                                     "--jobs", "2"], stdout=handle, stderr=subprocess.STDOUT)
        with open(report) as handle:
            lines = handle.read().splitlines()
        if status.returncode != 0 or not lines:
            raise HandoffError(f"the derived Liberty differs from the kit's in more than tightened limits, see {report}")
        shutil.copyfile("scripts/derive_liberty.py", os.path.join(folder, "derive_liberty.py"))
        return lines[-1]

    def manifest(self, start):
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                 check=True).stdout.splitlines()
        rows = []
        for root, _, files in os.walk(self.out):
            for name in files:
                path = os.path.join(root, name)
                if path != os.path.join(self.out, "MANIFEST.txt"):
                    rows.append((os.path.relpath(path, self.out), os.path.getsize(path), sha256(path)))
        with open(os.path.join(self.out, "MANIFEST.txt"), "w") as handle:
            handle.write(f"commit {head}\n")
            if changed:
                handle.write(f"tree dirty, {len(changed)} changed files:\n")
                handle.writelines(f"  {line}\n" for line in changed)
            else:
                handle.write("tree clean\n")
            handle.write(f"built {start:%Y-%m-%d %H:%M} UTC\n")
            handle.write(f"release {self.args.release}\n")
            if self.other_layout:
                handle.write(f"TRIAL, not for release: the parasitics of {', '.join(self.other_layout)} come from "
                             f"a sign-off run of another layout\n")
            for level in LEVELS:
                handle.write(f"{level} from {os.path.join(self.level_build[level], level)}, constraints "
                             f"{self.level_sdc[level]}\n")
            for level in LEVELS:
                handle.write(f"layout of {level} matches its {self.stamp_counts[level]} content stamps in this "
                             f"checkout\n")
                handle.write(f"parasitics of {level} from {self.signoff[level]}, sign-off verdict "
                             f"{self.signoff_verdicts[level]}\n")
                if level in self.spare_counts:
                    cells, groups, used = self.spare_counts[level]
                    taken = f", {used} of them used by the patch" if used else ""
                    handle.write(f"spare list of {level}: {cells} cells, {groups} groups{taken}, checked against "
                                 f"the netlist and the DEF\n")
            if self.mask_report:
                handle.write(f"masks of {TOP} compared with the previous release's in {self.mask_report}: PASS\n")
            handle.write(f"constraints resolved at {SDC_CORNER}\n\n")
            handle.write(f"{'bytes':>12}  {'sha256':64}  file\n")
            for name, size, digest in sorted(rows):
                handle.write(f"{size:>12}  {digest}  {name}\n")
        return len(rows)

    def run(self):
        start = datetime.datetime.now(datetime.timezone.utc)
        self.inputs()
        self.check_sources()
        shutil.rmtree(self.out, ignore_errors=True)
        shutil.rmtree(self.logs, ignore_errors=True)
        os.makedirs(self.logs)
        for level in LEVELS:
            self.level(level)
        if self.mask_report:
            self.attempt(f"{TOP} mask comparison", self.mask_comparison)
        self.attempt("derived Liberty", self.liberty_comparison)

        # Every check runs, so one call lists all misses. The manifest is only written for a
        # complete hand-off.
        with open(os.path.join(self.out, "checks.txt"), "w") as handle:
            for what, result in self.checks:
                handle.write(f"{what}: {result}\n")
        if self.failures:
            raise HandoffError(f"{len(self.failures)} checks failed ({', '.join(self.failures)}), see "
                               f"{os.path.join(self.out, 'checks.txt')}; no manifest written")
        files = self.manifest(start)
        seconds = (datetime.datetime.now(datetime.timezone.utc) - start).total_seconds()
        print(f"hand-off of {', '.join(LEVELS)}: {files} files in {self.out} in {seconds:.0f} s")
        if self.other_layout:
            print(f"note: trial build, the parasitics of {', '.join(self.other_layout)} come from a sign-off run of "
                  f"another layout")
        unsigned = [f"{level} {verdict}" for level, verdict in self.signoff_verdicts.items() if verdict != "PASS"]
        if unsigned:
            print(f"note: the parasitics come from sign-off runs that did not pass ({', '.join(unsigned)}), "
                  f"so these views are not of a signed-off layout")


def main():
    parser = argparse.ArgumentParser(description="Writes and checks the hand-off views of both levels.")
    commands = parser.add_subparsers(dest="command", required=True)
    build = commands.add_parser("build")
    build.add_argument("--build", default="build")
    build.add_argument("--out", default="build/handoff")
    build.add_argument("--pnr", required=True, help="layout tool command with its thread option")
    build.add_argument("--threads", type=int, default=4)
    build.add_argument("--sta", default="sta")
    build.add_argument("--lib-dir", default="build/lib")
    build.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    build.add_argument("--signoff", action="append", default=[], metavar="LEVEL=FOLDER")
    build.add_argument("--release", required=True, help="release named in the manifest")
    build.add_argument("--top-build", help="build folder of the top, if not --build")
    build.add_argument("--top-sdc", help="constraints of the top, if not constraints/ldpc_decoder.sdc")
    build.add_argument("--slice-build", help="build folder of the slice, if not --build")
    build.add_argument("--spare-list", action="append", default=[], metavar="LEVEL=PATH",
                       help="spare list of a level, from scripts/spare_report.py or scripts/spare_list13.py; "
                            "repeatable")
    build.add_argument("--mask-compare", metavar="FILE",
                       help="the top's mask comparison report (scripts/mask_compare.py); required for release "
                            + ", ".join(METAL_ONLY_RELEASES))
    build.add_argument("--trial", action="store_true",
                       help="accept a sign-off run of another layout for a trial build; the manifest says so")
    check = commands.add_parser("check-sdc")
    check.add_argument("files", nargs="+")
    chains = commands.add_parser("check-chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--level", required=True)
    chains.add_argument("--spare-list", help="spare list of the level; its unused spare flops join no chain")
    chains.add_argument("chains")
    spares = commands.add_parser("check-spares", help="checks a spare list against a netlist and a DEF")
    spares.add_argument("--netlist", required=True, help="the level's logical netlist")
    spares.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    spares.add_argument("--level", required=True)
    spares.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    spares.add_argument("spare_list")
    masks = commands.add_parser("check-mask", help="checks that a mask comparison report ends in PASS")
    masks.add_argument("report")
    args = parser.parse_args()

    if args.command == "check-chains":
        try:
            listed = read_spare_list(args.spare_list) if args.spare_list else {}
            print(check_listed_chains(args.chains, args.netlist, args.level, listed))
        except (HandoffError, OSError, netlist.NetlistError) as error:
            sys.exit(f"FAIL {error}")
        sys.exit(0)

    if args.command == "check-spares":
        try:
            _, result = check_spare_list(args.spare_list, args.netlist, args.def_path, args.level,
                                         [os.path.join(args.platform, "lef", name) for name in KIT_CELL_LEFS])
            print(f"spare list {args.spare_list}: {result}")
        except (HandoffError, OSError, netlist.NetlistError) as error:
            sys.exit(f"FAIL {error}")
        sys.exit(0)

    if args.command == "check-mask":
        try:
            print(f"mask comparison {args.report}: {check_mask_report(args.report)}")
        except (HandoffError, OSError) as error:
            sys.exit(f"FAIL {error}")
        sys.exit(0)

    if args.command == "check-sdc":
        faults = [fault for path in args.files for fault in sdc_text_faults(path)]
        print("\n".join(faults) or f"{len(args.files)} SDC files are standalone")
        sys.exit(1 if faults else 0)

    levels = [item.split("=", 1)[0] for item in args.spare_list]
    wrong = [item for item in args.spare_list if "=" not in item or item.split("=", 1)[0] not in LEVELS]
    if wrong or len(set(levels)) != len(levels):
        sys.exit(f"FAIL hand-off: --spare-list takes LEVEL=PATH once a level, LEVEL one of {', '.join(LEVELS)}: "
                 f"{' '.join(args.spare_list)}")

    if args.release in METAL_ONLY_RELEASES and not args.mask_compare:
        sys.exit(f"FAIL hand-off: release {args.release} changes metal only and needs its mask comparison "
                 f"(--mask-compare)")

    for level in LEVELS:
        if not any(item.startswith(level + "=") for item in args.signoff):
            args.signoff.append(f"{level}={os.path.join(args.build, 'signoff', level)}")
    try:
        Handoff(args).run()
    except (HandoffError, OSError, netlist.NetlistError) as error:
        sys.exit(f"FAIL hand-off: {error}")


if __name__ == "__main__":
    main()
