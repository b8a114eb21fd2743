#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
TIME_UNITS_PS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
STATEMENT = re.compile(r'[^{};"/]*(?:(?:"[^"\\]*(?:\\.[^"\\]*)*"|/\*.*?\*/|/)[^{};"/]*)*([{};])', re.S)
PIN_HEAD = re.compile(r'\s*(?:pin|bus|bundle)\s*\(')
ATTRIBUTE = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*$')
SHOWN_FAULTS = 5


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="ascii") as handle:
        return handle.read()


def split(text):
    """Statements as (raw text, terminator), with their start offsets."""
    matches = list(STATEMENT.finditer(text))
    tail = text[matches[-1].end():] if matches else text
    if tail.strip():
        raise ValueError("text after the last statement")
    return [(m.group(), m.group(1)) for m in matches], [m.start() for m in matches]


def attribute(statement):
    match = ATTRIBUTE.match(statement[:-1])
    return (match.group(1), match.group(2)) if match else (None, None)


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def empty_result(faults):
    return {"faults": faults, "tightened": 0, "by_default": 0, "unchanged": 0, "over_limit": 0}


class Pin:
    def __init__(self, nested, parent):
        self.nested = nested
        self.direction = parent.direction if nested else None
        self.clock = parent.clock if nested else False
        self.kit_limit = parent.kit_limit if nested else None
        self.limit = parent.limit if nested else None
        self.changed = False


def compare(kit_path, derived_path, data_ps, clock_ps):
    kit_text = read_text(kit_path)
    derived_text = read_text(derived_path)
    unit = re.search(r'time_unit\s*:\s*"([^"]+)"', kit_text)
    if not unit or unit.group(1) not in TIME_UNITS_PS:
        return empty_result(["unknown time_unit"])
    scale = TIME_UNITS_PS[unit.group(1)]
    data_limit = data_ps / scale
    clock_limit = clock_ps / scale

    kit, kit_offsets = split(kit_text)
    derived, derived_offsets = split(derived_text)
    result = empty_result([])
    faults = result["faults"]
    stack = []
    default_limit = None
    i = 0
    j = 0

    def fault(message):
        where = "kit line %d, derived line %d" % (
            line_of(kit_text, kit_offsets[min(i, len(kit) - 1)]),
            line_of(derived_text, derived_offsets[min(j, len(derived) - 1)]))
        faults.append("%s (%s)" % (message, where))

    while i < len(kit) and j < len(derived):
        kit_statement, terminator = kit[i]
        derived_statement = derived[j][0]
        pin = stack[-1] if stack and stack[-1] is not None else None

        # IDENTICAL STATEMENTS
        if kit_statement == derived_statement:
            if terminator == "{":
                if PIN_HEAD.match(kit_statement):
                    stack.append(Pin(pin is not None, pin))
                else:
                    stack.append(None)
            elif terminator == "}":
                closed = stack.pop() if stack else None
                if closed is not None:
                    close_pin(closed, result, default_limit, data_limit, clock_limit)
            elif pin is not None or len(stack) == 1:
                name, value = attribute(kit_statement)
                if pin is not None and name == "direction":
                    pin.direction = value
                elif pin is not None and name == "clock":
                    pin.clock = value == "true"
                elif pin is not None and name == "max_transition":
                    pin.kit_limit = pin.limit = float(value)
                elif name == "default_max_transition":
                    default_limit = float(value)
            i += 1
            j += 1
            continue

        # CHANGED LIMIT
        kit_name, kit_value = attribute(kit_statement) if terminator == ";" else (None, None)
        name, value = attribute(derived_statement) if derived[j][1] == ";" else (None, None)
        limit_here = (pin is not None and name == "max_transition") or \
            (len(stack) == 1 and name == "default_max_transition")
        if limit_here and kit_name == name and same_layout(kit_statement, derived_statement):
            if float(value) > float(kit_value):
                fault("%s raised from %s to %s" % (name, kit_value, value))
            if pin is not None:
                pin.kit_limit = float(kit_value)
                pin.limit = float(value)
                pin.changed = pin.changed or float(value) < float(kit_value)
            else:
                default_limit = float(value)
            i += 1
            j += 1
            continue

        # ADDED LIMIT
        if pin is not None and name == "max_transition" and not pin.nested:
            if pin.kit_limit is not None and float(value) > pin.kit_limit:
                fault("max_transition %s added above the kit's %s" % (value, pin.kit_limit))
            pin.limit = float(value) if pin.limit is None else min(pin.limit, float(value))
            pin.changed = True
            j += 1
            continue

        fault("other difference: %r against %r" % difference(kit_statement, derived_statement))
        return result

    if i < len(kit) or j < len(derived):
        fault("the files end differently")
    return result


def difference(kit_statement, derived_statement):
    """A short window around the first character that differs."""
    first = 0
    while first < min(len(kit_statement), len(derived_statement)) and \
            kit_statement[first] == derived_statement[first]:
        first += 1
    start = max(0, first - 20)
    return (" ".join(kit_statement[start:first + 20].split()), " ".join(derived_statement[start:first + 20].split()))


def same_layout(kit_statement, derived_statement):
    """True if the statements differ only in the attribute's value."""
    return kit_statement.split(":", 1)[0] == derived_statement.split(":", 1)[0]


def close_pin(pin, result, default_limit, data_limit, clock_limit):
    limit = pin.limit
    if limit is None and pin.direction in ("output", "inout"):
        limit = default_limit
    target = clock_limit if pin.clock else data_limit
    if pin.direction in ("input", "output", "inout") and not pin.nested:
        if limit is None or limit > target * (1 + 1e-9):
            result["over_limit"] += 1
    if pin.changed:
        result["tightened"] += 1
    elif pin.limit is None and limit is not None:
        result["by_default"] += 1
    else:
        result["unchanged"] += 1


def pairs_from_sets(platform, derived_root):
    kit_dir = os.path.join(platform, "lib", "NLDM")
    found = []
    for corner in CORNERS:
        folder = os.path.join(derived_root, corner)
        if not os.path.isdir(folder):
            sys.exit("no derived folder %s" % folder)
        for name in sorted(os.listdir(folder)):
            kit_path = os.path.join(kit_dir, name)
            if not os.path.exists(kit_path):
                kit_path += ".gz"
            found.append((kit_path, os.path.join(folder, name)))
    return found


def run(job):
    kit_path, derived_path, data_ps, clock_ps = job
    if not os.path.exists(kit_path):
        return derived_path, empty_result(["no kit file %s" % kit_path])
    try:
        return derived_path, compare(kit_path, derived_path, data_ps, clock_ps)
    except (OSError, ValueError) as error:
        return derived_path, empty_result([str(error)])


def main():
    parser = argparse.ArgumentParser(description="Check that derived Liberty differs from the kit only in tightened limits.")
    parser.add_argument("--derived", help="folder with one subfolder per corner")
    parser.add_argument("--pair", nargs=2, action="append", metavar=("KIT", "DERIVED"), default=[])
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--data-ps", type=float, default=100.0)
    parser.add_argument("--clock-ps", type=float, default=50.0)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    pairs = list(args.pair)
    if args.derived:
        pairs += pairs_from_sets(args.platform, args.derived)
    if not pairs:
        sys.exit("nothing to compare: give --derived or --pair")
    jobs = [(kit, derived, args.data_ps, args.clock_ps) for kit, derived in pairs]

    if args.jobs > 1 and len(jobs) > 1:
        from multiprocessing import Pool
        with Pool(args.jobs) as pool:
            results = pool.map(run, jobs, chunksize=1)
    else:
        results = [run(job) for job in jobs]

    failed = 0
    print("%-56s %9s %10s %9s %10s %6s" % ("file", "tightened", "by default", "unchanged", "over limit", "other"))
    for derived_path, result in results:
        bad = result["faults"] or result["over_limit"] or result["tightened"] == 0
        failed += bool(bad)
        print("%-56s %9d %10d %9d %10d %6d%s" % (
            derived_path[-56:], result["tightened"], result["by_default"], result["unchanged"],
            result["over_limit"], len(result["faults"]), "  FAIL" if bad else ""))
        for message in result["faults"][:SHOWN_FAULTS]:
            print("    " + message)

    print("%d of %d files differ from the kit only in tightened limits" % (len(results) - failed, len(results)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
