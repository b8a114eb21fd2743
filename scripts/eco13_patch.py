#!/usr/bin/env python3
"""Metal-only patch of release 1.3: the functional difference of a netlist update, mapped onto spares."""

# Two steps. 'extract' compares the netlist that the layout tool's netlist update left with the
# released one, sorts the differences into scan structure and function, and writes the functional
# patch as a Verilog module of assignments over released nets. 'map' reads that module after
# synthesis onto the spare kinds alone, gives each gate the nearest free spare of its kind, joins
# the new register to a spare flop and to its scan chain, and writes the edit script, the new
# chain record and the patch record.

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import liberty_groups, read_liberty  # noqa: E402

SCAN_PINS = ('SI', 'SE')
SCAN_NET = re.compile(r'^(scan_port_net_\d+|u_slice\d_scan_out_\d+|scan_out\[\d+\]|scan_in\[\d+\])$')
SPARE_KINDS = {
    'nand2': 'NAND2xp5_ASAP7_75t_L', 'nor2': 'NOR2xp33_ASAP7_75t_L', 'inv': 'INVx1_ASAP7_75t_L',
    'buf': 'BUFx2_ASAP7_75t_L', 'ao22': 'AO22x1_ASAP7_75t_L', 'oai22': 'OAI22xp5_ASAP7_75t_L',
    'oai21': 'OAI21xp5_ASAP7_75t_L', 'xor2': 'XOR2xp5_ASAP7_75t_L', 'xnor2': 'XNOR2xp5_ASAP7_75t_L',
}


class PatchError(Exception):
    pass


# NETLISTS

def read_netlist(path):
    """Instances as name -> (master, {pin: net}), with escaped names kept as written."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    instances = {}
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.S | re.M):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|\{[^}]*\}|[^()\s]*)\s*\)', body):
            pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
    if not instances:
        raise PatchError('no instance read from %s' % path)
    return instances


def plain(name):
    return name[1:] if name.startswith('\\') else name


def liberty_expression(function, pins):
    """A Liberty function as a Verilog expression over the nets of its pins."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!()*+&|^]|\S', function)
    out = []
    for token in tokens:
        if re.match(r'[A-Za-z_]', token):
            if token not in pins:
                raise PatchError('function %s names pin %s, which is not connected' % (function, token))
            out.append(verilog_net(pins[token]))
        else:
            out.append({'!': '~', '*': '&', '+': '|'}.get(token, token))
    return ' '.join(out)


def verilog_net(net):
    net = net.strip()
    if re.fullmatch(r"\d*'[bh][01]", net):
        return net
    return '\\%s ' % plain(net) if not re.fullmatch(r'[A-Za-z_]\w*', plain(net)) else plain(net)


# EXTRACT

def extract(options):
    cells = read_liberty(sorted(p for pattern in options.liberty for p in glob_all(pattern)))
    released = read_netlist(options.released)
    updated = read_netlist(options.updated)

    added = [name for name in updated if name not in released]
    removed = [name for name in released if name not in updated]
    kinds = collections.Counter()
    moved = []
    for name, (master, pins) in updated.items():
        if name not in released:
            continue
        old_master, old_pins = released[name]
        if old_master != master:
            kinds['%s -> %s' % (old_master, master)] += 1
        for pin, net in pins.items():
            if old_pins.get(pin) != net:
                moved.append((name, master, pin, old_pins.get(pin), net))

    scan = {'kind_changes': sum(kinds.values()), 'kinds': dict(kinds), 'removed': len(removed),
            'removed_masters': dict(collections.Counter(released[n][0] for n in removed)),
            'scan_out_ties': [], 'scan_pins': 0, 'scan_nets': []}
    function = {'gates': [], 'registers': [], 'moved': []}
    for name in added:
        master, pins = updated[name]
        if master.startswith('TIELO') and all(re.fullmatch(r'scan_out\[\d+\]', n) for n in pins.values()):
            scan['scan_out_ties'].append(plain(name))
        elif cells.get(master, {}).get('kind') == 'flop':
            function['registers'].append({'name': plain(name), 'master': master, 'pins': pins})
        elif cells.get(master, {}).get('kind') == 'logic':
            function['gates'].append({'name': plain(name), 'master': master, 'pins': pins})
        else:
            raise PatchError('added cell %s of %s is neither logic nor a register' % (name, master))
    for name, master, pin, old, new in moved:
        if pin in SCAN_PINS and cells.get(master, {}).get('kind') == 'flop':
            scan['scan_pins'] += 1
        elif (old and SCAN_NET.match(plain(old))) or SCAN_NET.match(plain(new)):
            scan['scan_nets'].append('%s/%s %s -> %s' % (plain(name), pin, plain(old or '-'), plain(new)))
        else:
            function['moved'].append({'instance': plain(name), 'master': master, 'pin': pin,
                                      'old': plain(old) if old else None, 'new': plain(new)})
    for kind in kinds:
        old, new = kind.split(' -> ')
        if not (old.startswith('SDFH') and new.startswith('DFFHQN')):
            raise PatchError('kind change %s is not a scan flop taken back to its plain twin' % kind)

    # The patch as assignments. Each net that a patch gate or a moved output drives is an output of
    # the patch; each other net that it reads is an input.
    driven = {}
    for gate in function['gates']:
        cell = cells[gate['master']]
        for pin, expression in cell['functions'].items():
            driven[plain(gate['pins'][pin])] = liberty_expression(expression, gate['pins'])
    read = set()
    for gate in function['gates']:
        cell = cells[gate['master']]
        for pin, net in gate['pins'].items():
            if cell['pins'].get(pin) != 'output':
                read.add(plain(net))
    for register in function['registers']:
        for pin in ('D',):
            read.add(plain(register['pins'][pin]))
    inputs = sorted(net for net in read if net not in driven)
    outputs = sorted(net for net in driven
                     if any(plain(net) == plain(g['pins'].get(p, '')) for g in [] for p in [])
                     or net_used_outside(net, function, updated, cells))
    lines = ['module eco13_patch (']
    ports = ['  input %s' % verilog_net(n) for n in inputs] + ['  output %s' % verilog_net(n) for n in outputs]
    lines.append(',\n'.join(ports))
    lines.append(');')
    for net in sorted(driven):
        if net not in outputs:
            lines.append('  wire %s;' % verilog_net(net))
    for net, expression in sorted(driven.items()):
        lines.append('  assign %s = %s;' % (verilog_net(net), expression))
    lines.append('endmodule')
    with open(options.verilog, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    record = {'scan': scan, 'function': function, 'inputs': inputs, 'outputs': outputs,
              'added': len(added), 'removed': len(removed)}
    with open(options.json, 'w') as handle:
        json.dump(record, handle, indent=1)
    print('patch: %d gates, %d registers and %d moved pins of the function; %d kind changes, %d scan pins, '
          '%d scan port nets and %d scan_out ties of the scan structure; %d cells removed by the update'
          % (len(function['gates']), len(function['registers']), len(function['moved']), scan['kind_changes'],
             scan['scan_pins'], len(scan['scan_nets']), len(scan['scan_out_ties']), len(removed)))


def net_used_outside(net, function, updated, cells):
    """A patch net that a released cell, a moved pin or a new register reads is a patch output."""
    for move in function['moved']:
        if move['new'] == net:
            return True
    for register in function['registers']:
        if plain(register['pins'].get('D', '')) == net:
            return True
    gate_names = {g['name'] for g in function['gates']}
    for name, (master, pins) in updated.items():
        if plain(name) in gate_names:
            continue
        cell = cells.get(master)
        for pin, pin_net in pins.items():
            if plain(pin_net) == net and (cell is None or cell['pins'].get(pin) != 'output'):
                return True
    return False


# HAND-WRITTEN PATCH
# A gate-level patch already on the spare kinds, each gate named after the spare that it takes,
# over released nets, with comment directives for the new register and for the released pins
# that move to patch nets. It is written out as the mapped patch for 'map'; the record keeps the
# netlist update's patch beside it.

def hand(options):
    cells = read_liberty(sorted(p for pattern in options.liberty for p in glob_all(pattern)))
    released = read_netlist(options.released)
    text = open(options.source).read()
    drivers = {}
    pins_of = {}
    for name, (master, pins) in released.items():
        cell = cells.get(master)
        pins_of[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if cell and cell['pins'].get(pin) == 'output':
                drivers[plain(net)] = (plain(name), pin)
    registers = []
    moved = []
    chain = None
    for line in text.splitlines():
        match = re.match(r'\s*//\s*register\s+(\S+)\s+(\S+)\s+D=(\S+)\s+QN=(\S+)\s*$', line)
        if match:
            name, master, d, qn = match.groups()
            if cells.get(master, {}).get('kind') != 'flop':
                raise PatchError('register %s: %s is not a flop' % (name, master))
            registers.append({'name': name, 'master': master, 'pins': {'D': d, 'QN': qn}})
            continue
        match = re.match(r'\s*//\s*move\s+(\S+)\s+(\w+)\s+(\S+)\s+(\S+)\s*$', line)
        if match:
            instance, pin, old, new = match.groups()
            if instance not in pins_of:
                raise PatchError('move: no released instance %s' % instance)
            master, pins = pins_of[instance]
            if plain(pins.get(pin, '')) != old:
                raise PatchError('move: %s/%s is on %s, not %s' % (instance, pin, pins.get(pin), old))
            moved.append({'instance': instance, 'master': master, 'pin': pin, 'old': old, 'new': new})
            continue
        match = re.match(r'\s*//\s*chain\s+si\s+(\S+)\s+cut\s+(\S+)\s+(\w+)\s*$', line)
        if match:
            chain = {'si': match.group(1), 'cut_instance': match.group(2), 'cut_pin': match.group(3)}
    code = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+eco13_patch\s*\((.*?)\);(.*?)\bendmodule', code, re.S)
    if not module:
        raise PatchError('%s holds no module eco13_patch' % options.source)
    inputs, outputs = [], []
    for direction, name in re.findall(r'\b(input|output)\s+(\w+)', module.group(1)):
        (inputs if direction == 'input' else outputs).append(name)
    gates = []
    for master, name, body in re.findall(r'^\s*(\w+)\s+(\w+)\s*\((.*?)\);', module.group(2), re.S | re.M):
        kind = [k for k, m in SPARE_KINDS.items() if m == master]
        if not kind:
            raise PatchError('gate %s is %s, not a spare kind' % (name, master))
        found = re.fullmatch(r'spare_g\d+_([a-z0-9]+?)_\d+', name)
        if not found or found.group(1) != kind[0]:
            raise PatchError('gate %s of kind %s is not named after a spare of that kind' % (name, kind[0]))
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\w+)\s*\)', body))
        wanted_pins = set(cells[master]['pins']) - {'VDD', 'VSS'}
        if set(pins) != wanted_pins:
            raise PatchError('gate %s connects %s, not %s' % (name, sorted(pins), sorted(wanted_pins)))
        gates.append({'name': name, 'master': master, 'pins': pins})
    if not gates:
        raise PatchError('%s holds no gate' % options.source)
    names = [g['name'] for g in gates]
    if len(set(names)) != len(names):
        raise PatchError('a spare is taken twice')
    new_nets = {r['pins']['QN'] for r in registers}
    for net in inputs:
        if net not in drivers and net not in new_nets:
            raise PatchError('input %s is neither a released net with a driver nor a new register\'s output' % net)
    wanted = {m['new'] for m in moved} | {r['pins']['D'] for r in registers}
    if set(outputs) != wanted:
        raise PatchError('outputs %s differ from the moved pins\' and registers\' nets %s'
                         % (sorted(outputs), sorted(wanted)))
    driven = collections.Counter()
    for gate in gates:
        for pin, net in gate['pins'].items():
            if cells[gate['master']]['pins'].get(pin) == 'output':
                driven[net] += 1
    for net in outputs:
        if net in drivers or driven[net] != 1:
            raise PatchError('output %s is a released net or not driven by one gate' % net)
    for gate in gates:
        for pin, net in gate['pins'].items():
            if cells[gate['master']]['pins'].get(pin) != 'output' and net not in inputs and driven[net] != 1:
                raise PatchError('gate %s reads %s, which neither an input nor one gate gives' % (gate['name'], net))
    update = json.load(open(options.update)) if options.update else None
    record = {'source': 'hand', 'file': options.source,
              'scan': update['scan'] if update else None,
              'function': {'gates': [{'name': g['name'], 'master': g['master'], 'pins': g['pins']} for g in gates],
                           'registers': registers, 'moved': moved},
              'inputs': inputs, 'outputs': outputs, 'chain': chain,
              'update': update['function'] if update else None,
              'added': update['added'] if update else 0, 'removed': update['removed'] if update else 0}
    with open(options.json, 'w') as handle:
        json.dump(record, handle, indent=1)
    internal = sorted(set(driven) - set(outputs))
    lines = ['// Written by scripts/eco13_patch.py (hand) from %s.' % options.source,
             'module eco13_patch(%s);' % ', '.join(inputs + outputs)]
    lines += ['  input %s;' % n for n in inputs] + ['  output %s;' % n for n in outputs]
    lines += ['  wire %s;' % n for n in internal]
    for gate in gates:
        lines.append('  %s %s (%s);' % (gate['master'], gate['name'],
                                        ', '.join('.%s(%s)' % item for item in sorted(gate['pins'].items()))))
    lines.append('endmodule')
    with open(options.verilog, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('patch: hand-written, %d gates on spares, %d inputs from released nets, %d register, %d moved pins; the '
          'netlist update\'s patch had %s gates' % (len(gates), len(inputs), len(registers), len(moved),
                                                   len(update['function']['gates']) if update else 'no'))


# SPARE LIBERTY
# Copies of the slow corner's Liberty files that hold only the spare kinds, so that synthesis can
# map the patch onto nothing else. Each copy keeps its file's header and templates.

def spare_liberty(options):
    wanted = set(SPARE_KINDS.values())
    found = set()
    os.makedirs(options.out, exist_ok=True)
    for path in sorted(p for pattern in options.liberty for p in glob_all(pattern)):
        text = open(path).read()
        groups = [(name, body) for name, body in liberty_groups(text, 'cell') if name in wanted]
        if not groups:
            continue
        first = re.search(r'\bcell\s*\(', text).start()
        library = re.search(r'library\s*\(\s*"?(\w+)"?\s*\)', text).group(1)
        parts = [text[:first].replace(library, library + '_spares', 1)]
        for name, body in groups:
            parts.append('cell (%s) {%s}\n' % (name, body))
            found.add(name)
        parts.append('}\n')
        with open(os.path.join(options.out, os.path.basename(path)), 'w') as handle:
            handle.write(''.join(parts))
    if found != wanted:
        raise PatchError('no Liberty for %s' % ', '.join(sorted(wanted - found)))


# MAP

def def_positions(path):
    """Lower-left corner in um of every placed component of a DEF."""
    text = open(path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    positions = {}
    for match in re.finditer(r'-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|LOCKED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                             section):
        name = match.group(1).replace('\\[', '[').replace('\\]', ']').replace('\\/', '/')
        positions[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def read_spares(path):
    spares = {}
    with open(path) as handle:
        header = None
        for line in handle:
            if line.startswith('#'):
                continue
            fields = line.rstrip('\n').split('\t')
            if header is None:
                header = fields
                continue
            row = dict(zip(header, fields))
            ties = {}
            if row['ties'] != '-':
                for item in row['ties'].split(','):
                    pin, net = item.split('=')
                    ties[pin] = net
            row['ties'] = ties
            kind = re.fullmatch(r'spare_g\d+_([a-z0-9]+?)(_\d+)?', row['instance'])
            row['kind_name'] = kind.group(1) if kind else None
            row['x'] = float(row['x_um'])
            row['y'] = float(row['y_um'])
            spares[row['instance']] = row
    return spares


def read_chains(path):
    chains = collections.OrderedDict()
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('#'):
                header.append(line)
                continue
            chain, position, name, parity = line.split()
            chains.setdefault(chain, []).append([position, name, int(parity)])
    return header, chains


def unescape(name):
    return name.replace('\\[', '[').replace('\\]', ']')


def tcl_word(text):
    return '{%s}' % text


def map_patch(options):
    with open(options.patch) as handle:
        patch = json.load(handle)
    released = read_netlist(options.released)
    mapped = read_netlist(options.mapped)
    positions = def_positions(options.def_file)
    spares = read_spares(options.spares)
    cells = read_liberty(sorted(p for pattern in options.liberty for p in glob_all(pattern)))

    # Released connectivity by plain net name.
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (master, pins) in released.items():
        cell = cells.get(master)
        for pin, net in pins.items():
            if net.startswith('{'):
                continue
            net = plain(net)
            if cell and cell['pins'].get(pin) == 'output':
                drivers[net] = (plain(name), pin)
            else:
                loads[net].append((plain(name), pin))
    released_nets = set(loads) | set(drivers)

    def where(instance):
        if instance not in positions:
            raise PatchError('no place for %s in the released DEF' % instance)
        return positions[instance]

    # Patch nets that the released design lacks get names of their own.
    renamed = {}
    module_text = open(options.mapped).read()
    mapped_ports = {plain(n.strip()) for declaration in re.findall(r'^\s*(?:input|output)\s+([^;]+);', module_text, re.M)
                    for n in declaration.split(',')}

    def net_name(net, internal=False):
        net = plain(net)
        if not internal and net in released_nets:
            return net
        if net not in renamed:
            renamed[net] = 'eco13_n_%d' % len(renamed)
        return renamed[net]

    register = patch['function']['registers']
    if len(register) != 1:
        raise PatchError('the pool has one spare flop on an apb_clk leaf; the patch has %d registers' % len(register))
    register = register[0]
    flag_d = net_name(register['pins']['D'])
    flag_qn = net_name(register['pins']['QN'])

    gates = []
    for name, (master, pins) in mapped.items():
        kind = [k for k, m in SPARE_KINDS.items() if m == master]
        if not kind:
            raise PatchError('mapped gate %s is %s, not a spare kind' % (name, master))
        gates.append({'name': plain(name), 'kind': kind[0], 'master': master,
                      'pins': {pin: net_name(net, plain(net) not in mapped_ports) for pin, net in pins.items()}})

    # Each gate is placed at the centre of the released pins that its nets reach, nets of other patch
    # gates taken once those have a spare. Gates with the most released pins go first.
    placed = {}
    free = {name: row for name, row in spares.items() if row['kind_name'] in SPARE_KINDS}
    net_points = collections.defaultdict(list)
    # A released net that the patch reads counts at its driver and at each of its readers, since the
    # router joins the new reader to the nearest part of the net; one that the patch drives counts at
    # its readers. A port counts at its readers.
    # An input port counts six times at its readers, which sit at the port, so that a gate that reads
    # it goes beside the pin: a long wire there would load the port, which the views give the chip.
    ports = set()
    for declaration in re.findall(r'^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);', open(options.released).read(), re.M):
        for name in declaration[1].split(','):
            name = plain(name.strip())
            if declaration[0]:
                high, low = (int(v) for v in declaration[0][1:-1].split(':'))
                ports.update('%s[%d]' % (name, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    patch_driven = set(n for g in gates for p, n in g['pins'].items() if cells[g['master']]['pins'].get(p) == 'output')
    for net in set(n for g in gates for n in g['pins'].values()):
        if net in drivers and net not in patch_driven:
            net_points[net].append(where(drivers[net][0]))
            net_points[net].extend(where(instance) for instance, _ in loads.get(net, []))
        else:
            for instance, _ in loads.get(net, []):
                net_points[net].extend([where(instance)] * (6 if net in ports else 1))
    flop_spare = spares[options.flag_spare]
    net_points[flag_qn].append((flop_spare['x'], flop_spare['y']))
    net_points[flag_d].append((flop_spare['x'], flop_spare['y']))
    for move in patch['function']['moved']:
        net_points[net_name(move['new'])].append(where(move['instance']))

    pending = list(gates)
    while pending:
        pending.sort(key=lambda g: -sum(len(net_points[n]) for n in g['pins'].values()))
        gate = pending.pop(0)
        points = [p for n in gate['pins'].values() for p in net_points[n]]
        if not points:
            raise PatchError('gate %s reaches no placed pin' % gate['name'])
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        if gate['name'] in spares:
            # A gate named after a spare takes that spare.
            if gate['name'] not in free or free[gate['name']]['kind_name'] != gate['kind']:
                raise PatchError('gate %s names a spare that is taken or of another kind' % gate['name'])
            best = free[gate['name']]
        else:
            candidates = [row for row in free.values() if row['kind_name'] == gate['kind']]
            if not candidates:
                raise PatchError('no free spare of kind %s' % gate['kind'])
            best = min(candidates, key=lambda row: (math.hypot(row['x'] - cx, row['y'] - cy), row['instance']))
        del free[best['instance']]
        gate['spare'] = best['instance']
        gate['target'] = (round(cx, 2), round(cy, 2))
        gate['distance'] = round(math.hypot(best['x'] - cx, best['y'] - cy), 2)
        for net in gate['pins'].values():
            net_points[net].append((best['x'], best['y']))
        placed[gate['name']] = gate

    # EDITS
    edits = []
    touched = set()
    for gate in gates:
        spare = spares[gate['spare']]
        for pin, tie in spare['ties'].items():
            edits.append('eco13_cut %s %s' % (gate['spare'], pin))
            touched.add(tie)
        for pin, net in sorted(gate['pins'].items()):
            edits.append('eco13_join %s %s %s' % (gate['spare'], pin, tcl_word(net)))
            touched.add(net)
    for move in patch['function']['moved']:
        edits.append('eco13_cut %s %s' % (tcl_word(move['instance']), move['pin']))
        edits.append('eco13_join %s %s %s' % (tcl_word(move['instance']), move['pin'], tcl_word(net_name(move['new']))))
        touched.update([move['old'], net_name(move['new'])])
    moved_pins = {(m['instance'], m['pin']) for m in patch['function']['moved']}
    cuts = []
    for net in set(n for g in gates for p, n in g['pins'].items() if cells[g['master']]['pins'].get(p) == 'output'):
        if net in drivers and drivers[net] not in moved_pins:
            instance, pin = drivers[net]
            edits.append('eco13_cut %s %s' % (tcl_word(instance), pin))
            cuts.append('%s/%s' % (instance, pin))

    # FLAG REGISTER AND ITS CHAIN LINK
    if not flop_spare['clock_leaf'].endswith('_apb_clk'):
        raise PatchError('%s is on %s, not an apb_clk leaf' % (options.flag_spare, flop_spare['clock_leaf']))
    header, chains = read_chains(options.chains)
    links = chains[options.chain]
    flops = [link for link in links if link[0] != 'out']
    fx, fy = flop_spare['x'], flop_spare['y']
    best = None
    for index in range(len(flops) - 1):
        earlier, later = unescape(flops[index][1]), unescape(flops[index + 1][1])
        ex, ey = where(earlier)
        lx, ly = where(later)
        added = math.hypot(ex - fx, ey - fy) + math.hypot(lx - fx, ly - fy) - math.hypot(ex - lx, ey - ly)
        if best is None or added < best[0]:
            best = (added, index, earlier, later)
    added_wire, index, earlier, later = best
    earlier_qn = plain(released['\\' + earlier if '\\' + earlier in released else earlier][1]['QN'])
    later_si = plain(released['\\' + later if '\\' + later in released else later][1]['SI'])
    scan_enable = plain(released['\\' + later if '\\' + later in released else later][1]['SE'])
    later_pin = (tcl_word(later), 'SI')
    chain_override = patch.get('chain')
    if chain_override:
        # The flag goes inside a buffered link: its SI takes a net that buffers alone lead to from the
        # earlier link's QN, and the cut pin is the input of a buffer that buffers alone lead from to
        # the later link's SI.
        def buffered_from(net, source):
            seen = 0
            while net != source:
                instance, _ = drivers.get(net, (None, None))
                master = released.get(instance, released.get('\\' + str(instance), (None, {})))
                if instance is None or not (master[0] or '').startswith('BUF') or seen > 8:
                    return False
                net = plain(master[1]['A'])
                seen += 1
            return True
        if not buffered_from(chain_override['si'], earlier_qn):
            raise PatchError('chain: %s is not %s through buffers' % (chain_override['si'], earlier_qn))
        cut = chain_override['cut_instance']
        cut_cell = released.get(cut, released.get('\\' + cut, (None, {})))
        if not (cut_cell[0] or '').startswith('BUF') or not buffered_from(later_si, plain(cut_cell[1]['Y'])):
            raise PatchError('chain: %s does not lead through buffers to %s/SI' % (cut, later))
        earlier_qn = chain_override['si']
        later_pin = (tcl_word(cut), chain_override['cut_pin'])
        later_si = plain(cut_cell[1][chain_override['cut_pin']])
    for pin in ('D', 'SI', 'SE'):
        edits.append('eco13_cut %s %s' % (options.flag_spare, pin))
        touched.add(flop_spare['ties'][pin])
    edits.append('eco13_join %s D %s' % (options.flag_spare, tcl_word(flag_d)))
    edits.append('eco13_join %s QN %s' % (options.flag_spare, tcl_word(flag_qn)))
    edits.append('eco13_join %s SE %s' % (options.flag_spare, tcl_word(scan_enable)))
    edits.append('eco13_join %s SI %s' % (options.flag_spare, tcl_word(earlier_qn)))
    edits.append('eco13_cut %s %s' % later_pin)
    edits.append('eco13_join %s %s %s' % (later_pin + (tcl_word(flag_qn),)))
    touched.update([flag_d, flag_qn, scan_enable, earlier_qn, later_si])

    # Register pins that the patch reaches, for the timing reports of the stage.
    endpoints = {'%s/D' % options.flag_spare, '%s/SI' % options.flag_spare, '%s/SI' % later}
    outputs = {n for g in gates for p, n in g['pins'].items() if cells[g['master']]['pins'].get(p) == 'output'}
    frontier = [n for n in outputs if n in loads]
    for move in patch['function']['moved']:
        master = released.get(move['instance'], released.get('\\' + move['instance'], (None, {})))[0]
        for pin, net in released.get(move['instance'], released.get('\\' + move['instance'], (None, {})))[1].items():
            if master in cells and cells[master]['pins'].get(pin) == 'output':
                frontier.append(plain(net))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            master = released.get(instance, released.get('\\' + instance, (None, {})))
            cell = cells.get(master[0])
            if cell is None:
                continue
            if cell['kind'] == 'flop':
                if pin == 'D':
                    endpoints.add('%s/D' % instance)
            elif cell['kind'] == 'logic':
                frontier.extend(plain(n) for p, n in master[1].items() if cell['pins'].get(p) == 'output')
    with open(options.endpoints, 'w') as handle:
        handle.write('\n'.join(sorted(endpoints)) + '\n')

    with open(options.tcl, 'w') as handle:
        handle.write('\n'.join(edits) + '\n')
        handle.write('set eco13_touched_nets %s\n' % tcl_word(' '.join(tcl_word(n) for n in sorted(touched))))

    # The new chain record: the flag takes the place after the earlier link, and every later link's
    # parity flips, since each scan flop inverts.
    parity = flops[index][2]
    chain_out = flops[:index + 1] + [[None, options.flag_spare, (parity + 1) % 2]]
    chain_out += [[None, name, (value + 1) % 2] for _, name, value in flops[index + 1:]]
    ports = [link for link in links if link[0] == 'out']
    with open(options.chains_out, 'w') as handle:
        handle.writelines(header)
        for chain, chain_links in chains.items():
            if chain != options.chain:
                for position, name, value in chain_links:
                    handle.write('%s %s %s %d\n' % (chain, position, name, value))
                continue
            for position, (_, name, value) in enumerate(chain_out):
                handle.write('%s %d %s %d\n' % (chain, position, name, value))
            for _, name, value in ports:
                handle.write('%s out %s %d\n' % (chain, name, (value + 1) % 2))

    with open(options.goals, 'w') as handle:
        handle.write('# Written by scripts/eco13_patch.py from the mapped patch of release 1.3; the sign-off\'s\n'
                     '# rebuilt check compares it with the copy that the build writes.\n'
                     '# The router may wire about two neighbours again for each of the %d nets whose\n'
                     '# pins the patch changes.\n' % len(touched))
        handle.write('[[goal]]\nfigure = "nets_rerouted"\nmax = %d\n' % (3 * len(touched)))

    used = collections.Counter(g['kind'] for g in gates)
    pool = collections.Counter(row['kind_name'] for row in spares.values())
    left = collections.Counter(row['kind_name'] for row in free.values())
    record = {
        'before_mapping': [{'name': g['name'], 'master': g['master']} for g in patch['function']['gates']],
        'register': {'name': register['name'], 'spare': options.flag_spare, 'clock_leaf': flop_spare['clock_leaf'],
                     'd': flag_d, 'qn': flag_qn},
        'after_mapping': gates,
        'moved': patch['function']['moved'],
        'cut': cuts,
        'chain': {'chain': options.chain, 'after': earlier, 'before': later, 'added_wire_um': round(added_wire, 2),
                  'si': earlier_qn, 'qn_to': '%s/%s' % (plain(later_pin[0].strip('{}')), later_pin[1]),
                  'scan_enable': scan_enable, 'length': len(flops) + 1},
        'used': dict(used), 'pool': dict(pool), 'left': {k: left[k] for k in pool},
        'touched_nets': sorted(touched), 'renamed': renamed,
    }
    with open(options.json, 'w') as handle:
        json.dump(record, handle, indent=1)
    folder = os.path.dirname(options.json)
    with open(os.path.join(folder, 'used_spares.txt'), 'w') as handle:
        handle.write('\n'.join([g['spare'] for g in gates] + [options.flag_spare]) + '\n')
    with open(os.path.join(folder, 'touched_nets.txt'), 'w') as handle:
        handle.write('\n'.join(sorted(touched)) + '\n')
    print('patch: %d spare gates (%s) and %s for the flag on %s; chain %s joined after %s (%.1f um more wire); '
          '%d nets touched' % (len(gates), ', '.join('%s %d' % item for item in sorted(used.items())),
                               options.flag_spare, flop_spare['clock_leaf'], options.chain, earlier, added_wire,
                               len(touched)))


def glob_all(pattern):
    import glob
    found = glob.glob(pattern)
    if not found:
        raise PatchError('no file matches %s' % pattern)
    return found


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    step = commands.add_parser('extract')
    step.add_argument('--released', required=True, help='the 1.2 top netlist')
    step.add_argument('--updated', required=True, help='the netlist after the netlist update')
    step.add_argument('--liberty', nargs='+', required=True)
    step.add_argument('--verilog', required=True)
    step.add_argument('--json', required=True)
    step = commands.add_parser('hand')
    step.add_argument('--source', required=True, help='the hand-written gate-level patch with its directives')
    step.add_argument('--released', required=True, help='the 1.2 top netlist')
    step.add_argument('--liberty', nargs='+', required=True)
    step.add_argument('--update', help='patch.json of extract, kept in the record')
    step.add_argument('--verilog', required=True)
    step.add_argument('--json', required=True)
    step = commands.add_parser('map')
    step.add_argument('--patch', required=True, help='patch.json of extract')
    step.add_argument('--mapped', required=True, help='the patch after synthesis onto the spare kinds')
    step.add_argument('--released', required=True)
    step.add_argument('--def', dest='def_file', required=True, help='the released final DEF')
    step.add_argument('--spares', required=True, help='the released spare list')
    step.add_argument('--liberty', nargs='+', required=True)
    step.add_argument('--chains', required=True)
    step.add_argument('--chain', default='20')
    step.add_argument('--flag-spare', required=True)
    step.add_argument('--tcl', required=True)
    step.add_argument('--json', required=True)
    step.add_argument('--chains-out', required=True)
    step.add_argument('--endpoints', required=True)
    step.add_argument('--goals', required=True, help='sign-off goal on the rerouted nets, TOML')
    step = commands.add_parser('liberty')
    step.add_argument('--liberty', nargs='+', required=True)
    step.add_argument('--out', required=True)
    options = parser.parse_args()
    try:
        if options.command == 'extract':
            extract(options)
        elif options.command == 'hand':
            hand(options)
        elif options.command == 'map':
            map_patch(options)
        elif options.command == 'liberty':
            spare_liberty(options)
    except PatchError as error:
        print('patch: %s' % error, file=sys.stderr)
        sys.exit(1)


if __name__ == '__main__':
    main()
