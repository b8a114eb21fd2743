#!/usr/bin/env python3
"""Trace the scan chains of a netlist, compare them with the stitch record and write a shift testbench."""

import argparse
import fnmatch
import re
import sys

import netlist

FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
GATE = re.compile(r"^AND2")
SEARCH_DEPTH = 96
EXTRA_CYCLES = 128


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, in_port):
        self.in_port = in_port
        self.out_port = None
        self.flops = []                 # (name, inversions ahead of its SI)
        self.inversions = 0


class Design:
    """One module with its nets resolved, and the chain summaries of the blocks it instantiates."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        for instance in module.instances:
            block = blocks.get(instance.master)
            for pin, bits in instance.pins.items():
                if block is not None:
                    if block.module.direction(pin) != "input":
                        continue
                    for bit, port_bit in zip(bits, block.module.port_bits(pin)):
                        self.loads.setdefault(self.find(bit), []).append((instance, port_bit))
                elif pin in ("A", "B", "SI") and len(bits) == 1:
                    self.loads.setdefault(self.find(bits[0]), []).append((instance, pin))
        self.outputs = {}
        for direction, name, msb, lsb in module.ports:
            if direction == "output":
                for bit in netlist.bit_names(name, msb, lsb):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{instance.name} ({instance.master}) has no single net on {pin}")
        return self.find(bits[0])

    def next_stops(self, net):
        """Scan inputs, block scan inputs and output ports reached from a net through buffers."""
        stops = []
        frontier = [(net, 0)]
        seen = {net}
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, inversions in frontier:
                for port in self.outputs.get(current, []):
                    stops.append(("port", port, inversions))
                for instance, pin in self.loads.get(current, []):
                    master = instance.master
                    if instance.master in self.blocks:
                        if pin.startswith("scan_in["):
                            stops.append(("block", (instance, pin), inversions))
                        continue
                    if pin == "SI" and SCAN_FLOP.match(master):
                        stops.append(("flop", instance, inversions))
                        continue
                    if pin == "SI":
                        continue
                    if BUFFER.match(master) or GATE.match(master):
                        step = 0
                    elif INVERTER.match(master):
                        step = 1
                    else:
                        continue
                    output = self.net_of(instance, "Y")
                    if output not in seen:
                        seen.add(output)
                        following.append((output, inversions + step))
            frontier = following
            if not frontier:
                break
        return stops

    def trace(self, in_port):
        chain = Chain(in_port)
        net = self.find(in_port)
        inversions = 0
        visited = set()
        while True:
            stops = [stop for stop in self.next_stops(net) if stop[0] != "port" or stop[1].startswith("scan_out")]
            if not stops:
                where = chain.flops[-1][0] if chain.flops else in_port
                raise ChainError(f"chain from {in_port} is broken after {len(chain.flops)} flops, at {where}")
            if len(stops) > 1:
                names = ", ".join(describe(stop) for stop in stops[:4])
                raise ChainError(f"chain from {in_port} forks after {len(chain.flops)} flops: {names}")
            kind, target, step = stops[0]
            inversions += step
            if kind == "port":
                chain.out_port = target
                chain.inversions = inversions
                return chain
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"chain from {in_port} loops at {target.name}")
                visited.add(target.name)
                chain.flops.append((target.name, inversions))
                inversions += 1
                net = self.net_of(target, "QN")
                continue
            instance, pin = target
            inner = self.blocks[instance.master].chains_by_input.get(pin)
            if inner is None:
                raise ChainError(f"{instance.name} has no chain from {pin}")
            for name, ahead in inner.flops:
                chain.flops.append((f"{instance.name}/{name}", inversions + ahead))
            inversions += inner.inversions
            out_bits = dict(zip(self.blocks[instance.master].module.port_bits("scan_out"), instance.pins["scan_out"]))
            net = self.find(out_bits[inner.out_port])


class Level:
    """The traced chains of one module."""

    def __init__(self, module, blocks):
        self.module = module
        self.design = Design(module, blocks)
        self.chains = []
        self.errors = []
        for bit in reversed(module.port_bits("scan_in")):
            try:
                self.chains.append(self.design.trace(bit))
            except ChainError as error:
                self.errors.append(str(error))
        self.chains_by_input = {chain.in_port: chain for chain in self.chains}

    def flops(self):
        names = []
        for instance in self.module.instances:
            block = self.design.blocks.get(instance.master)
            if block is not None:
                names += [f"{instance.name}/{name}" for name in block.flops()]
            elif FLOP.match(instance.master):
                names.append(instance.name)
        return names


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/{target[1]}"


def read_record(path):
    """Stitch record: out port -> (flop names in order, their parities, parity at the out port)."""
    record = {}
    try:
        handle = open(path)
    except OSError as error:
        raise ChainError(f"no stitch record: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[3] not in ("0", "1"):
                raise ChainError(f"{path}:{number}: unread line '{line}'")
            chain, position, name, parity = fields
            entry = record.setdefault(chain, {"flops": [], "parities": [], "port": None, "parity": None})
            name = name.replace("\\[", "[").replace("\\]", "]")
            if position == "out":
                entry["port"] = name
                entry["parity"] = int(parity)
            else:
                if int(position) != len(entry["flops"]):
                    raise ChainError(f"{path}:{number}: position {position} out of order")
                entry["flops"].append(name)
                entry["parities"].append(int(parity))
    by_port = {}
    for chain, entry in record.items():
        if entry["port"] is None:
            raise ChainError(f"{path}: chain {chain} has no out line")
        by_port[entry["port"]] = entry
    if not by_port:
        raise ChainError(f"{path}: no chain")
    return by_port


def compare(level, record, prefix):
    """Differences between the traced chains and the stitch record."""
    problems = []
    traced = {chain.out_port: chain for chain in level.chains}
    for port, entry in sorted(record.items()):
        chain = traced.get(port)
        if chain is None:
            problems.append(f"{prefix}{port}: in the record but not traced")
            continue
        names = [name for name, _ in chain.flops]
        if names != entry["flops"]:
            for position, (traced_name, recorded) in enumerate(zip(names, entry["flops"])):
                if traced_name != recorded:
                    problems.append(f"{prefix}{port}: position {position} is {traced_name}, the record has {recorded}")
                    break
            else:
                problems.append(f"{prefix}{port}: {len(names)} flops traced, {len(entry['flops'])} recorded")
            continue
        for position, ((name, ahead), parity) in enumerate(zip(chain.flops, entry["parities"])):
            if ahead % 2 != parity:
                problems.append(f"{prefix}{port}: parity at {name} is {ahead % 2}, the record has {parity}")
                break
        if chain.inversions % 2 != entry["parity"]:
            problems.append(f"{prefix}{port}: parity at the port is {chain.inversions % 2}, the record has {entry['parity']}")
    for chain in level.chains:
        own = [name for name, _ in chain.flops if "/" not in name]
        if own and chain.out_port not in record:
            problems.append(f"{prefix}{chain.out_port}: holds {len(own)} flops but is not in the record")
    return problems


def write_bench(path, module, chains, parities):
    lengths = [len(chain.flops) for chain in chains]
    cycles = max(lengths) + EXTRA_CYCLES
    index = re.compile(r"\[(\d+)\]$")
    declarations = []
    for direction, name, msb, lsb in module.ports:
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "output":
            declarations.append(f"  wire{width} {name};")
        elif name.endswith("clk"):
            declarations.append(f"  wire{width} {name} = clock;")
        elif name in ("scan_en", "scan_mode") or name.startswith("rst"):
            declarations.append(f"  logic{width} {name} = '1;")
        else:
            declarations.append(f"  logic{width} {name} = '0;")
    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    in_bits = [int(index.search(chain.in_port).group(1)) for chain in chains]
    out_bits = [int(index.search(chain.out_port).group(1)) for chain in chains]
    text = f"""// Scan shift through every chain of {module.name}, generated from its netlist and stitch record.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = {table(lengths)};
  localparam bit PARITY [CHAINS] = {table(parities)};
  localparam int IN_BIT [CHAINS] = {table(in_bits)};
  localparam int OUT_BIT [CHAINS] = {table(out_bits)};

  // SHIFT CLOCK
  // Both clocks run in phase at 100 MHz, as in the shift mode.
  logic clock = 1'b1;
  always #5 clock = !clock;

  // PORTS
{chr(10).join(declarations)}

  {module.name} dut (.*);

  // SHIFT AND COMPARE
  // Data is driven at the falling edge. After n rising edges the port shows the bit driven n - LENGTH
  // cycles earlier, inverted once for each inverting stage on the way.
  bit history [CHAINS][CYCLES];
  logic [31:0] state [CHAINS];
  int errors [CHAINS];
  int checked = 0;
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1D87_2B41 ^ (chain * 32'h9E37_79B9);
      errors[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked++;
          if (scan_out[OUT_BIT[chain]] !== (history[chain][cycle - LENGTH[chain]] ^ PARITY[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain scan_in[%0d]: cycle %0d shows %b, expected %b", IN_BIT[chain], cycle,
                       scan_out[OUT_BIT[chain]], history[chain][cycle - LENGTH[chain]] ^ PARITY[chain]);
            end
          end
        end
        state[chain] = {{state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]}};
        history[chain][cycle] = state[chain][0];
        scan_in[IN_BIT[chain]] = state[chain][0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) failed++;
      $display("chain scan_in[%0d] to scan_out[%0d]: %0d flops, parity %0d, %0d errors", IN_BIT[chain], OUT_BIT[chain],
               LENGTH[chain], PARITY[chain], errors[chain]);
    end
    if (failed == 0 && checked > 0) begin
      $display("PASS scan shift: %0d chains, %0d bits compared", CHAINS, checked);
      $finish;
    end
    $display("FAIL scan shift: %0d of %0d chains wrong", failed, CHAINS);
    $fatal(1, "scan shift failed");
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, nargs="+", help="netlist files, the top's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--record", required=True, action="append", help="MODULE=chains.txt, one for each level")
    parser.add_argument("--off-chain", action="append", default=[], help="pattern of flops allowed off the chains")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--report", help="chain list to write")
    args = parser.parse_args()

    failures = []
    try:
        modules = {}
        for path in args.netlist:
            modules.update(netlist.read(path))
        records = {}
        for entry in args.record:
            name, _, path = entry.partition("=")
            records[name] = read_record(path)
    except (netlist.NetlistError, ChainError) as error:
        print(f"FAIL scan chains: {error}")
        return 1

    if args.top not in modules:
        print(f"FAIL scan chains: no module {args.top} in {' '.join(args.netlist)}")
        return 1
    top = modules[args.top]
    block_names = {instance.master for instance in top.instances if instance.master in modules}
    missing = set(records) - block_names - {args.top}
    if missing or args.top not in records:
        print(f"FAIL scan chains: records do not match the levels ({' '.join(sorted(missing)) or args.top})")
        return 1

    # BLOCKS FIRST
    blocks = {}
    try:
        for name in sorted(block_names):
            if name not in records:
                failures.append(f"{name}: no stitch record")
                continue
            blocks[name] = Level(modules[name], {})
            failures += [f"{name}: {error}" for error in blocks[name].errors]
            failures += compare(blocks[name], records[name], f"{name} ")
        level = Level(top, blocks)
    except (netlist.NetlistError, ChainError) as error:
        print(f"FAIL scan chains: {error}")
        return 1
    failures += level.errors
    failures += compare(level, records[args.top], "")

    # CHAIN LIST
    lines = []
    for chain in level.chains:
        lines.append(f"{chain.in_port} -> {chain.out_port}: {len(chain.flops)} flops, {chain.inversions} inversions")
        if chain.in_port.replace("scan_in", "") != chain.out_port.replace("scan_out", ""):
            failures.append(f"{chain.in_port} ends at {chain.out_port}")
        if not chain.flops:
            failures.append(f"{chain.in_port} holds no flop")

    # FLOPS OFF THE CHAINS
    on_chain = {name for chain in level.chains for name, _ in chain.flops}
    flops = level.flops()
    off = [name for name in flops if name not in on_chain]
    allowed = [name for name in off if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.off_chain)]
    for name in off:
        lines.append(f"off chain: {name}{'' if name in allowed else ' (not allowed)'}")
    if len(off) > len(allowed):
        failures.append(f"{len(off) - len(allowed)} flops are on no chain")

    print("\n".join(lines[:40] if len(lines) > 40 else lines))
    print(f"{len(flops)} flops, {len(on_chain)} on {len(level.chains)} chains, {len(off)} off ({len(allowed)} allowed)")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.bench and level.chains:
        # The record gives the parity where it covers a chain, the trace elsewhere.
        parities = []
        record = records[args.top]
        for chain in level.chains:
            entry = record.get(chain.out_port)
            parities.append(entry["parity"] if entry else chain.inversions % 2)
        write_bench(args.bench, top, level.chains, parities)

    for failure in failures[:20]:
        print(f"error: {failure}")
    if failures:
        print(f"FAIL scan chains: {len(failures)} errors")
        return 1
    print(f"PASS scan chains: {len(level.chains)} chains trace from scan_in to scan_out and match the record")
    return 0


if __name__ == "__main__":
    sys.exit(main())
