#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, grafted onto a routed one."""

# Registers are paired by instance name. A register whose next state differs between the two
# netlists, or that only the new netlist has, gets the cone of its D input copied from the new
# netlist. The copy stops at every net whose function the routed netlist already has, found by
# simulating both netlists on the same random vectors and proved afterwards by the equivalence
# checks. Cells of the routed netlist that then drive nothing are removed.

import argparse
import collections
import glob
import json
import random
import re
import sys

WIDTH = 16384
MASK = (1 << WIDTH) - 1

# LIBERTY


def liberty_groups(text, keyword):
    """Yields (name, body) for each top-level group 'keyword (name) { ... }' of text."""
    pattern = re.compile(r'\b' + keyword + r'\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == '{':
                depth += 1
            elif character == '}':
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]
        position = index


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for name, body in liberty_groups(text, 'cell'):
            pins = {}
            functions = {}
            for pin, pin_body in liberty_groups(body, 'pin'):
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                pins[pin] = direction.group(1) if direction else 'input'
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and pins[pin] == 'output':
                    functions[pin] = function.group(1)
            for bus, bus_body in liberty_groups(body, 'bus'):
                for pin, pin_body in liberty_groups(bus_body, 'pin'):
                    direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                    pins[pin] = direction.group(1) if direction else 'input'
            kind = 'logic'
            if re.search(r'\bclock_gating_integrated_cell\b', body):
                kind = 'clock_gate'
            elif re.search(r'\bff\s*\(', body):
                kind = 'flop'
            elif re.search(r'\blatch\s*\(', body):
                kind = 'latch'
            elif not functions:
                kind = 'box'
            next_state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
            cells[name] = {
                'pins': pins,
                'functions': functions,
                'kind': kind,
                'next_state': next_state.group(1) if next_state else None,
            }
    return cells


def compile_function(expression):
    """Turns a Liberty function into Python over WIDTH-bit ints, with names looked up in v."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return '(M ^ ' + primary() + ')'
        if token == '(':
            inner = expr_or()
            take()
            text = inner
        elif token == '1':
            text = 'M'
        elif token == '0':
            text = '0'
        else:
            text = 'v[%r]' % token
        while peek() == "'":
            take()
            text = '(M ^ ' + text + ')'
        return text

    def term():
        text = primary()
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            text = '(' + text + ' & ' + primary() + ')'
        return text

    def expr_xor():
        text = term()
        while peek() == '^':
            take()
            text = '(' + text + ' ^ ' + term() + ')'
        return text

    def expr_or():
        text = expr_xor()
        while peek() in ('+', '|'):
            take()
            text = '(' + text + ' | ' + expr_xor() + ')'
        return text

    source = expr_or()
    return eval('lambda v, M: ' + source)


# NETLIST


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        text = open(path).read()
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        text = re.sub(r'//[^\n]*', '', text)
        for statement in text.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ('module', 'endmodule', 'wire'):
                if word == 'endmodule':
                    rest = statement.split(None, 1)
                    if len(rest) > 1:
                        self.instance(rest[1])
                continue
            if word in ('input', 'output', 'inout'):
                self.declare(statement)
                continue
            self.instance(statement)

    @staticmethod
    def name(token):
        token = token.strip()
        if token.startswith('\\'):
            return token[1:].strip().replace('[', '\\[').replace(']', '\\]')
        return token

    def declare(self, statement):
        match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
        direction = match.group(1)
        for name in match.group(5).split(','):
            name = self.name(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports['%s[%d]' % (name, bit)] = direction
            else:
                self.ports[name] = direction

    def instance(self, statement):
        match = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            raise ValueError('unparsed statement: ' + statement[:120])
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', match.group(3)):
            if net:
                connections[pin] = self.name(net)
        self.instances[self.name(match.group(2))] = (match.group(1), connections)

    def index(self, cells):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, connections) in self.instances.items():
            pins = cells[master]['pins'] if master in cells else None
            for pin, net in connections.items():
                direction = pins.get(pin, 'input') if pins else 'input'
                if direction == 'output':
                    if net in self.driver:
                        raise ValueError('net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('<port>', port)


def is_constant(net):
    return re.fullmatch(r"\d*'[bh][01]", net) is not None


def constant_value(net):
    return MASK if net.endswith('1') else 0


# SIMULATION


class Simulator:
    """Evaluates every net of a netlist from shared random values of its state and inputs."""

    def __init__(self, netlist, cells, sources, compiled):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources
        self.compiled = compiled
        self.values = {}

    def source(self, key):
        return self.sources.value(key)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if is_constant(current):
                self.values[current] = constant_value(current)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            if instance == '<port>':
                self.values[current] = self.source(('port', pin))
                stack.pop()
                continue
            master, connections = self.netlist.instances[instance]
            cell = self.cells.get(master)
            if cell is None or cell['kind'] in ('box', 'clock_gate'):
                self.values[current] = self.source(('box', instance, pin))
                stack.pop()
                continue
            if cell['kind'] in ('flop', 'latch'):
                state = self.source(('register', instance))
                variables = {'IQ': state, 'IQN': MASK ^ state}
                self.values[current] = self.compiled(master, pin)(variables, MASK)
                stack.pop()
                continue
            inputs = [connections.get(name) for name in cell['pins'] if cell['pins'][name] == 'input']
            missing = [item for item in inputs if item is not None and item not in self.values]
            if missing:
                stack.extend(missing)
                continue
            variables = {}
            for name, direction in cell['pins'].items():
                if direction == 'input':
                    connected = connections.get(name)
                    variables[name] = self.values[connected] if connected is not None else 0
            self.values[current] = self.compiled(master, pin)(variables, MASK)
            stack.pop()
        return self.values[net]


class Sources:
    """Random values shared by both netlists, with address and control inputs biased to mapped registers."""

    def __init__(self, seed, held, biased_address):
        self.random = random.Random(seed)
        self.held = held
        self.biased_address = biased_address
        self.cache = {}
        self.address_words = None

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key[0] == 'port' and key[1] in self.held:
            value = self.held[key[1]]
        elif key[0] == 'port' and self.biased_address and re.fullmatch(self.biased_address + r'\[\d+\]', key[1]):
            value = self.address_bit(int(re.search(r'\[(\d+)\]', key[1]).group(1)))
        else:
            value = self.random.getrandbits(WIDTH)
        self.cache[key] = value
        return value

    def address_bit(self, bit):
        # Three vectors in four address one of the mapped words, aligned, so that decoded
        # registers are exercised often enough to tell functions apart.
        if self.address_words is None:
            words = []
            for _ in range(WIDTH):
                if self.random.random() < 0.75:
                    words.append(self.random.randrange(0, 10) << 2)
                else:
                    words.append(self.random.getrandbits(12))
            self.address_words = words
        value = 0
        for index, word in enumerate(self.address_words):
            if (word >> bit) & 1:
                value |= 1 << index
        return value


def tcl_value(value):
    if isinstance(value, dict):
        return '{' + ' '.join(tcl_value(key) + ' ' + tcl_value(item) for key, item in sorted(value.items())) + '}'
    if isinstance(value, (list, tuple)):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if any(character in text for character in '{}\n'):
        raise ValueError('name unfit for Tcl: ' + text)
    return '{' + text + '}'


def registers(netlist, cells):
    found = {}
    for name, (master, connections) in netlist.instances.items():
        cell = cells.get(master)
        if cell and cell['kind'] == 'flop':
            found[name] = (master, connections)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the routed database')
    parser.add_argument('--new', required=True, help='netlist synthesized from the changed RTL')
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--hold', nargs='*', default=[], help='PORT=0|1 held in the functional mode')
    parser.add_argument('--address', default='apb_paddr')
    parser.add_argument('--scan-pair', nargs='*', default=[], help='FLOP=SCANFLOP master bases')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--port-buffer', default='BUFx2_ASAP7_75t_R', help='master of a new port buffer')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True, help='patch as JSON, and beside it as a Tcl dict')
    options = parser.parse_args()

    paths = []
    for pattern in options.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(paths)
    cache = {}

    def compiled(master, pin):
        key = (master, pin)
        if key not in cache:
            cell = cells[master]
            expression = cell['functions'][pin]
            cache[key] = compile_function(expression)
        return cache[key]

    old = Netlist(options.old)
    new = Netlist(options.new)
    old.index(cells)
    new.index(cells)
    held = {}
    for item in options.hold:
        port, value = item.split('=')
        held[port] = MASK if value == '1' else 0
    sources = Sources(options.seed, held, options.address)
    old_sim = Simulator(old, cells, sources, compiled)
    new_sim = Simulator(new, cells, sources, compiled)

    # REGISTERS
    old_registers = registers(old, cells)
    new_registers = registers(new, cells)
    changed = []
    added = []
    for name, (master, connections) in sorted(new_registers.items()):
        if name not in old_registers:
            added.append(name)
            continue
        old_d = old_registers[name][1].get('D')
        new_d = connections.get('D')
        if old_sim.net(old_d) != new_sim.net(new_d):
            changed.append(name)
    removed = sorted(name for name in old_registers if name not in new_registers)

    # OUTPUTS
    changed_outputs = []
    for port, direction in sorted(new.ports.items()):
        if direction != 'output' or port.startswith('scan_out'):
            continue
        if old_sim.net(port) != new_sim.net(port):
            changed_outputs.append(port)
    if changed_outputs:
        print('outputs whose function changed (not patched): %s' % ' '.join(changed_outputs))
        sys.exit(1)

    # EXISTING GATES
    # A gate of the routed netlist with the same function on the same nets serves as it is, which
    # needs no proof. The copy stops there, and at registers, ports and blocks.
    removed_set = set(removed)

    def gate_key(master, inputs):
        cell = cells[master]
        functions = tuple(sorted((pin, cell['functions'][pin]) for pin in cell['functions']))
        return functions, tuple(sorted(inputs.items()))

    by_structure = {}
    for instance, (master, connections) in old.instances.items():
        cell = cells.get(master)
        if cell is None or cell['kind'] != 'logic':
            continue
        input_pins = [pin for pin, direction in cell['pins'].items() if direction != 'output']
        inputs = {pin: connections[pin] for pin in input_pins if pin in connections}
        if len(inputs) != len(input_pins):
            continue
        outputs = {pin: net for pin, net in connections.items() if cell['pins'].get(pin) == 'output'}
        by_structure.setdefault(gate_key(master, inputs), outputs)
    reused = collections.Counter()

    # A port's net is taken after its port buffer, so that no new cell meets a port directly. A
    # port that 1.0 left unread gets a buffer of its own.
    port_buffers = {}

    def after_port_buffer(net):
        for instance, pin in sorted(old.loads.get(net, [])):
            master = old.instances[instance][0]
            cell = cells.get(master)
            if cell and cell['kind'] == 'logic' and list(cell['functions'].values()) == [pin]:
                output = next(iter(cell['functions']))
                return old.instances[instance][1].get(output, net)
        if net not in port_buffers:
            buffer = fresh('port_buffer')
            output = fresh('n')
            new_nets.add(output)
            new_instances[buffer] = {'master': options.port_buffer, 'connections': {'A': net, 'Y': output},
                                     'from': 'port ' + net}
            port_buffers[net] = output
        return port_buffers[net]

    # CONE COPY
    new_instances = {}
    new_nets = set()
    net_map = {}
    added_flops = {}
    pairs = dict(item.split('=') for item in options.scan_pair)
    counter = [0]

    def fresh(kind):
        counter[0] += 1
        return '%s%s_%d' % (options.prefix, kind, counter[0])

    for name in added:
        master, connections = new_registers[name]
        base, flavor = re.match(r'(.+?)_(ASAP7_75t_\w+)$', master).groups()
        scan_master = pairs.get(base, base) + '_' + flavor
        added_flops[name] = {'master': scan_master, 'connections': {}}
        output = connections.get('QN')
        if output:
            net = fresh('n')
            new_nets.add(net)
            net_map[output] = net
            added_flops[name]['connections']['QN'] = net

    def mapped(net):
        """The net of the patched netlist that carries new netlist's net."""
        if net in net_map:
            return net_map[net]
        if is_constant(net):
            return net
        driver = new.driver.get(net)
        if driver is None:
            raise ValueError('undriven net %s in the new netlist' % net)
        instance, pin = driver
        if instance == '<port>':
            net_map[net] = after_port_buffer(net)
            return net_map[net]
        master, connections = new.instances[instance]
        cell = cells.get(master)
        if cell and cell['kind'] == 'flop' and instance in old_registers:
            old_connections = old_registers[instance][1]
            if pin in old_connections:
                net_map[net] = old_connections[pin]
                return net_map[net]
        if cell is None or cell['kind'] in ('box', 'clock_gate'):
            if instance in old.instances and pin in old.instances[instance][1]:
                net_map[net] = old.instances[instance][1][pin]
                return net_map[net]
            raise ValueError('no routed counterpart for %s/%s' % (instance, pin))
        # Copy the driving cell, whose inputs are mapped first.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            instance, pin = new.driver[current]
            master, connections = new.instances[instance]
            pending = []
            for input_pin, input_net in connections.items():
                if cells[master]['pins'].get(input_pin) == 'output' or input_net in net_map or is_constant(input_net):
                    continue
                driver = new.driver.get(input_net)
                if driver is None:
                    raise ValueError('undriven net %s in the new netlist' % input_net)
                driver_instance, driver_pin = driver
                direct = None
                if driver_instance == '<port>':
                    direct = after_port_buffer(input_net)
                else:
                    driver_master = new.instances[driver_instance][0]
                    driver_cell = cells.get(driver_master)
                    if driver_cell and driver_cell['kind'] == 'flop' and driver_instance in old_registers:
                        direct = old_registers[driver_instance][1].get(driver_pin)
                    elif driver_cell is None or driver_cell['kind'] in ('box', 'clock_gate'):
                        direct = old.instances[driver_instance][1][driver_pin]
                if direct is not None:
                    net_map[input_net] = direct
                else:
                    pending.append(input_net)
            if pending:
                stack.extend(pending)
                continue
            inputs = {cell_pin: (cell_net if is_constant(cell_net) else net_map[cell_net])
                      for cell_pin, cell_net in connections.items()
                      if cells[master]['pins'].get(cell_pin) != 'output'}
            existing = by_structure.get(gate_key(master, inputs))
            outputs = [cell_pin for cell_pin in connections if cells[master]['pins'].get(cell_pin) == 'output']
            if existing and all(cell_pin in existing for cell_pin in outputs):
                for cell_pin in outputs:
                    net_map[connections[cell_pin]] = existing[cell_pin]
                reused[master] += 1
                stack.pop()
                continue
            copy = fresh('g')
            copied = {}
            for cell_pin, cell_net in connections.items():
                if cells[master]['pins'].get(cell_pin) == 'output':
                    created = fresh('n')
                    new_nets.add(created)
                    net_map[cell_net] = created
                    copied[cell_pin] = created
                else:
                    copied[cell_pin] = cell_net if is_constant(cell_net) else net_map[cell_net]
            new_instances[copy] = {'master': master, 'connections': copied, 'from': instance}
            stack.pop()
        return net_map[net]

    rewires = []
    for name in changed:
        d_net = mapped(new_registers[name][1]['D'])
        rewires.append({'instance': name, 'pin': 'D', 'old': old_registers[name][1]['D'], 'new': d_net})
    for name in added:
        d_net = mapped(new_registers[name][1]['D'])
        added_flops[name]['connections']['D'] = d_net

    # DEAD CELLS
    # A cell of the routed netlist whose every output has lost all of its loads. Cells that
    # drove nothing before the change stay.
    loads = {net: list(items) for net, items in old.loads.items()}
    already_dead = set()
    for instance, (master, connections) in old.instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        nets = [net for pin, net in connections.items() if cell['pins'].get(pin) == 'output']
        if nets and all(not old.loads.get(net) and old.ports.get(net) != 'output' for net in nets):
            already_dead.add(instance)
    for rewire in rewires:
        loads[rewire['old']] = [item for item in loads.get(rewire['old'], []) if item != (rewire['instance'], 'D')]
        loads.setdefault(rewire['new'], []).append((rewire['instance'], 'D'))
    for record in new_instances.values():
        for pin, net in record['connections'].items():
            if cells[record['master']]['pins'].get(pin) != 'output':
                loads.setdefault(net, []).append(('<new>', pin))
    for record in added_flops.values():
        for pin, net in record['connections'].items():
            if pin != 'QN':
                loads.setdefault(net, []).append(('<new>', pin))

    def outputs(instance):
        master, connections = old.instances[instance]
        cell = cells.get(master)
        if cell is None:
            return None
        return [net for pin, net in connections.items() if cell['pins'].get(pin) == 'output']

    def dead(instance):
        nets = outputs(instance)
        if not nets:
            return False
        return all(not loads.get(net) and old.ports.get(net) != 'output' for net in nets)

    removable_registers = set(removed)
    gone = set()
    work = list(removable_registers)
    for rewire in rewires:
        driver = old.driver.get(rewire['old'])
        if driver and driver[0] != '<port>':
            work.append(driver[0])
    # Removed registers drop out of the scan chain, so their scan input and output are joined
    # later. Their loads other than scan inputs must be gone by then.
    scan_links = {}
    for name in removed:
        master, connections = old.instances[name]
        output = connections.get('QN')
        scan_loads = [item for item in loads.get(output, []) if item[1] == 'SI']
        scan_links[name] = {'si': connections.get('SI'), 'se': connections.get('SE'),
                            'clk': connections.get('CLK'), 'qn': output, 'next': scan_loads}
        loads[output] = [item for item in loads.get(output, []) if item[1] != 'SI']
    # A removed register goes first, since its own output may feed its D input.
    for instance in removed:
        gone.add(instance)
        master = old.instances[instance][0]
        for pin, net in old.instances[instance][1].items():
            if cells[master]['pins'].get(pin) == 'output':
                continue
            loads[net] = [item for item in loads.get(net, []) if item[0] != instance]
            driver = old.driver.get(net)
            if driver and driver[0] != '<port>':
                work.append(driver[0])
    while work:
        instance = work.pop()
        if instance in gone or instance in already_dead:
            continue
        master = old.instances[instance][0]
        cell = cells.get(master)
        if cell is None or cell['kind'] in ('box', 'clock_gate'):
            continue
        if cell['kind'] in ('flop', 'latch') and instance not in removable_registers:
            continue
        if not dead(instance):
            continue
        gone.add(instance)
        for pin, net in old.instances[instance][1].items():
            if cell['pins'].get(pin) == 'output':
                continue
            loads[net] = [item for item in loads.get(net, []) if item[0] != instance]
            driver = old.driver.get(net)
            if driver and driver[0] != '<port>':
                work.append(driver[0])
    missing = [name for name in removed if name not in gone]
    if missing:
        for name in missing:
            output = old.instances[name][1].get('QN')
            print('removed register %s still drives %s' % (name, loads.get(output)))
            frontier = [output]
            seen = set()
            while frontier:
                net = frontier.pop()
                for instance, pin in loads.get(net, []):
                    if instance in seen or instance == '<new>':
                        continue
                    seen.add(instance)
                    nets = outputs(instance) or []
                    if not nets or old.instances[instance][0].startswith('SDF'):
                        print('  live end %s/%s %s' % (instance, pin, old.instances[instance][0]))
                    frontier.extend(nets)
        sys.exit(1)

    patch = {
        'changed_registers': changed,
        'added_registers': added,
        'removed_registers': removed,
        'rewires': rewires,
        'instances': new_instances,
        'nets': sorted(new_nets),
        'flops': added_flops,
        'scan_links': scan_links,
        'removed_instances': sorted(gone),
    }
    json.dump(patch, open(options.out, 'w'), indent=1, sort_keys=True)
    with open(re.sub(r'\.json$', '', options.out) + '.tcl', 'w') as tcl:
        tcl.write('set patch ' + tcl_value(patch) + '\n')
    masters = collections.Counter(record['master'] for record in new_instances.values())
    print('registers: %d changed, %d added, %d removed' % (len(changed), len(added), len(removed)))
    print('cells: %d copied, %d flops added, %d removed, %d released gates reused' %
          (len(new_instances), len(added_flops), len(gone), sum(reused.values())))
    print('copied masters: ' + ', '.join('%s %d' % item for item in masters.most_common()))


if __name__ == '__main__':
    main()
