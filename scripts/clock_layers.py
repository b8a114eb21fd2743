#!/usr/bin/env python3
"""Reports clock wiring below a given layer on the nets above the last buffer level of a routed DEF."""

import argparse
import collections
import re
import sys

# Cells that pass the clock on: (input pin, output pin).
PASSING = [
    (re.compile(r"^(BUF|HB)"), "A", "Y"),
    (re.compile(r"^INV"), "A", "Y"),
    (re.compile(r"^ICG"), "CLK", "GCLK"),
]


def read_def(path):
    """Returns components (name: master), pins of each instance (name: {pin: net}), the port nets
    and the routed segments of each net as (layer, length in DEF units)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        components[name] = master
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    instance_pins = collections.defaultdict(dict)
    port_nets = {}
    segments = {}
    for entry in section.split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not head:
            continue
        net, body = head.group(1), head.group(2)
        connections, _, routing = body.partition("+ ROUTED")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if instance == "PIN":
                port_nets[pin] = net
            else:
                instance_pins[instance][pin] = net
        segments[net] = list(wire_lengths(routing))
    return units, components, instance_pins, port_nets, segments


def wire_lengths(routing):
    """Yields (layer, length) for each straight piece of wire in a ROUTED statement."""
    for statement in re.split(r"\bNEW\b", routing):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points, index = [], 1
        while index < len(tokens):
            if tokens[index] == "RECT":
                break
            if tokens[index] == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x, y = values[0], values[1]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index = end + 1
            else:
                index += 1
        for start, end in zip(points, points[1:]):
            yield layer, abs(end[0] - start[0]) + abs(end[1] - start[1])


def clock_nets(port, components, instance_pins, port_nets):
    """Splits the clock network into leaf nets, which reach a register or macro, and upper nets."""
    net_loads = collections.defaultdict(list)
    for instance, pins in instance_pins.items():
        for pin, net in pins.items():
            net_loads[net].append((instance, pin))
    leaves, upper, queue, seen = [], [], [port_nets[port]], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        for instance, pin in net_loads[net]:
            master = components.get(instance, "")
            passing = [output for pattern, input_pin, output in PASSING if pattern.match(master) and pin == input_pin]
            if passing:
                if passing[0] in instance_pins[instance]:
                    queue.append(instance_pins[instance][passing[0]])
            elif not any(pattern.match(master) and pin == output for pattern, _, output in PASSING):
                sinks += 1
        (leaves if sinks else upper).append(net)
    return leaves, upper


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--clock", dest="clocks", metavar="CLOCK", action="extend", nargs="+", required=True,
                        help="clock port to trace, given for each clock of the level")
    parser.add_argument("--lowest", default="M5", help="lowest layer allowed above the last buffer level")
    parser.add_argument("--access", type=float, default=1.0,
                        help="longest piece below that layer taken as the way into a pin, in um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    clocks = list(dict.fromkeys(args.clocks))

    units, components, instance_pins, port_nets, segments = read_def(args.design)
    lowest = int(args.lowest.lstrip("M"))
    sections, totals = [], collections.Counter()
    for clock in clocks:
        # TRACE
        if clock in port_nets:
            leaves, upper = clock_nets(clock, components, instance_pins, port_nets)
            failures = [] if upper else [f"{clock}: no upper net"]
        else:
            leaves, upper = [], []
            failures = [f"{clock}: the port is on no net of the DEF"]

        # WIRES BELOW THE LOWEST LAYER
        lines = []
        for net in sorted(upper):
            below = [(layer, length / units) for layer, length in segments.get(net, [])
                     if re.fullmatch(r"M\d+", layer) and int(layer[1:]) < lowest]
            wires = [piece for piece in below if piece[1] > args.access]
            total = sum(length for _, length in below)
            lines.append(f"{net} {len(below)} {total:.3f} {len(wires)}")
            if wires:
                failures.append(f"{net}: {len(wires)} wires below {args.lowest}, longest "
                                f"{max(length for _, length in wires):.3f} um on {max(wires, key=lambda piece: piece[1])[0]}")
            if not segments.get(net):
                failures.append(f"{net}: not routed")
        summary = f"clock {clock}: {len(upper)} upper nets, {len(leaves)} leaf nets, {len(failures)} failing"
        sections.append((summary, lines, failures))
        print(summary)
        for failure in failures[:20]:
            print(failure)
        totals.update(upper=len(upper), leaves=len(leaves), failing=len(failures))

    # REPORT
    overall = (f"clocks {' '.join(clocks)}: {totals['upper']} upper nets, {totals['leaves']} leaf nets, "
               f"{totals['failing']} failing")
    with open(args.report, "w") as report:
        report.write(f"pieces below {args.lowest} up to {args.access} um count as pin access\n")
        for summary, lines, failures in sections:
            report.write(f"\n{summary}\n")
            if lines:
                report.write("net pieces_below length_below_um wires_below\n")
                report.write("\n".join(lines) + "\n")
            report.write("\n".join(failures) + "\n" if failures else "no clock wire below the limit\n")
        report.write(f"\n{overall}\n{'FAIL' if totals['failing'] else 'PASS'}\n")
    print(overall)
    if totals["failing"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
