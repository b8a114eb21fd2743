#!/usr/bin/env python3
"""Spare list of the 1.3 top: the 1.2 list with the spares that the patch took marked in a use column."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import handoff  # noqa: E402
import netlist  # noqa: E402

KIND = re.compile(r"^spare_g\d+_([a-z0-9]+)_\d+$")
NET = re.compile(r"^[^\s,=]+$")
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


class ListError(Exception):
    pass


def pin_text(pins):
    return ",".join(f"{pin}={net}" for pin, net in sorted(pins.items()))


def flop_output(path, level, name):
    """The QN net of a flop in the released netlist, the scan-in of the link that follows it."""
    for instance in netlist.read(path)[level].instances:
        if instance.name.replace("\\", "") == name:
            bits = instance.pins.get("QN", [])
            if len(bits) != 1:
                raise ListError(f"{name} has no single QN net in {path}")
            return bits[0]
    raise ListError(f"{name} is not in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="the 1.2 top's spare list (scripts/spare_report.py)")
    parser.add_argument("--map", required=True, help="patch/map.json of the 1.3 mapping")
    parser.add_argument("--released-netlist", required=True, help="the 1.2 top's final netlist")
    parser.add_argument("--level", default="ldpc_decoder")
    parser.add_argument("--out", required=True, help="the 1.3 spare list to write")
    args = parser.parse_args()

    spares = handoff.read_spare_list(args.spares)
    with open(args.spares) as handle:
        lines = handle.read().splitlines()
    if next(line for line in lines if not line.startswith("#")).split("\t") != handoff.SPARE_HEADER:
        raise ListError(f"{args.spares} is not a list of release 1.2: its header row has other columns")
    with open(args.map) as handle:
        record = json.load(handle)
    faults = []
    uses = {}

    def take(name, what):
        spare = spares.get(name)
        if spare is None:
            faults.append(f"{what} is mapped to {name}, which is not in {args.spares}")
        elif spare.tie:
            faults.append(f"{what} is mapped to the tie cell {name}")
        elif name in uses:
            faults.append(f"{what} is mapped to {name}, which {uses[name][0]} {uses[name][1]} already takes")
        else:
            return spare
        return None

    def bad_nets(pins, what):
        for pin, net in pins.items():
            if not re.match(r"^\w+$", pin) or not NET.match(net):
                faults.append(f"{what}: pin {pin} on '{net}' cannot be written as PIN=net")
                return True
        return False

    # GATES
    # Every spare gate has one output, and each of its inputs is tied in 1.2. A gate's pins must
    # therefore be tied pins of the spare, and exactly one other. A pin that the gate leaves on a tie
    # net of its group stays under ties.
    tie_nets = collections.defaultdict(set)
    for spare in spares.values():
        tie_nets[spare.group].update(spare.ties.values())
    for gate in record["after_mapping"]:
        what = f"gate {gate['name']}"
        spare = take(gate["spare"], what)
        if spare is None:
            continue
        kind = KIND.match(spare.instance)
        if spare.cell != gate["master"] or not kind or kind.group(1) != gate["kind"]:
            faults.append(f"{what} is a {gate['kind']} ({gate['master']}), but {spare.instance} is a "
                          f"{kind.group(1) if kind else 'cell of no kind'} ({spare.cell})")
            continue
        if spare.clock:
            faults.append(f"{what} is mapped to the spare flop {spare.instance}")
            continue
        outputs = sorted(set(gate["pins"]) - set(spare.ties))
        if len(outputs) != 1:
            faults.append(f"{what} on {spare.instance} names {len(outputs)} pins that are not tied inputs "
                          f"({', '.join(outputs) or 'none'}), one output expected")
            continue
        if bad_nets(gate["pins"], what):
            continue
        tied = {pin: net for pin, net in gate["pins"].items() if net in tie_nets[spare.group]}
        connected = {pin: net for pin, net in gate["pins"].items() if pin not in tied}
        uses[spare.instance] = ("gate", gate["name"], connected, tied)

    # FLAG REGISTER
    # Its scan-in is the net that the mapping joined, or else the output of the link it follows in
    # the chain, read from the 1.2 netlist.
    register = record["register"]
    chain = record["chain"]
    name = SYNTH_SUFFIX.sub("", register["name"])
    what = f"register {name}"
    spare = take(register["spare"], what)
    if spare is not None:
        if not spare.clock:
            faults.append(f"{what} is mapped to {spare.instance}, which is not a flop")
        elif spare.clock != register["clock_leaf"]:
            faults.append(f"{what}: {spare.instance} is on {spare.clock} in the list, {register['clock_leaf']} "
                          f"in the mapping")
        else:
            pins = {"CLK": spare.clock, "D": register["d"], "QN": register["qn"], "SE": chain["scan_enable"],
                    "SI": chain.get("si") or flop_output(args.released_netlist, args.level, chain["after"])}
            untouched = sorted(set(spare.ties) - set(pins))
            if untouched:
                faults.append(f"{what}: {spare.instance} keeps the tied pins {', '.join(untouched)}")
            elif not bad_nets(pins, what):
                uses[spare.instance] = ("register", name, pins, {})

    if faults:
        raise ListError(f"{args.map} does not fit {args.spares}:\n  " + "\n  ".join(faults))

    # LIST
    # Comment lines are renewed, the header row gains the column, and rows of unused spares keep
    # their text.
    header = "\t".join(handoff.SPARE_HEADER + ["use"])
    released_def = re.search(r"(\S+\.def)", " ".join(line for line in lines if line.startswith("#")))
    released_def = released_def.group(1) if released_def else "its DEF"
    body = [line for line in lines if not line.startswith("#")][1:]
    with open(args.out, "w") as handle:
        handle.write(f"# Spare and tie cells of {args.level} in release 1.3, written by scripts/spare_list13.py from\n"
                     f"# {os.path.basename(args.spares)} of 1.2 (from {released_def}) and "
                     f"{os.path.basename(args.map)}; x and y are the lower-left\n"
                     f"# corner in um. use is the patch gate or register that a spare now is, with its pins and "
                     f"nets, and\n# ties keeps the pins still tied.\n")
        handle.write(header + "\n")
        for line in body:
            fields = line.split("\t")
            if fields[0] not in uses:
                handle.write(line + "\t-\n")
                continue
            role, function, pins, tied = uses[fields[0]]
            spare = spares[fields[0]]
            tied = dict(tied, **{pin: net for pin, net in spare.ties.items() if pin not in pins and pin not in tied})
            fields[7] = pin_text(tied) or "-"
            handle.write("\t".join(fields + [f"{role} {function} {pin_text(pins)}"]) + "\n")

    kinds = sorted({spares[name].cell for name in uses})
    print(f"spare list {args.out}: {len(body)} rows, {len(uses)} used "
          f"({sum(1 for use in uses.values() if use[0] == 'gate')} gates, "
          f"{sum(1 for use in uses.values() if use[0] == 'register')} register) on {len(kinds)} cell types")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ListError, handoff.HandoffError, netlist.NetlistError, OSError) as error:
        print(f"spare list 1.3: {error}", file=sys.stderr)
        sys.exit(1)
    except KeyError as error:
        print(f"spare list 1.3: the mapping record has no {error}", file=sys.stderr)
        sys.exit(1)
