#!/usr/bin/env python3
"""Tables of the release 1.3 metal-only change: patch, spares, wires, timing and masks."""

import argparse
import collections
import json
import math
import os
import re
import sys


def net_lengths(def_path, names):
    """Routed wire length in um of each named net, from the DEF's segments."""
    text = open(def_path).read()
    units = float(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    section = text[text.index('\nNETS '):text.index('END NETS')]
    lengths = {}
    for block in section.split(';'):
        match = re.match(r'\s*-\s+(\S+)', block)
        if not match:
            continue
        name = match.group(1).replace('\\', '')
        if name not in names:
            continue
        total = 0.0
        for route in re.split(r'\b(?:ROUTED|NEW)\s+', block)[1:]:
            points = []
            for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', route):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == '*' else int(x) / units, last[1] if y == '*' else int(y) / units))
            total += sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        lengths[name] = total
    return lengths


def worst_slack(path):
    values = [float(v) for v in re.findall(r'^\s*(-?[\d.]+)\s+slack', open(path).read(), re.M)]
    return min(values) if values else None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = ' '.join('=' * width for width in widths)
    lines = [rule, ' '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [' '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patch-dir', required=True, help='the stage\'s patch folder')
    parser.add_argument('--stage-dir', required=True, help='the stage\'s report folder')
    parser.add_argument('--start-def', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--out', required=True)
    options = parser.parse_args()

    patch = json.load(open(os.path.join(options.patch_dir, 'patch.json')))
    mapping = json.load(open(os.path.join(options.patch_dir, 'map.json')))
    sections = []

    # PATCH
    # The netlist update's patch, kept in the record, and the patch that was mapped: the same when
    # the mapping synthesis took the update's patch, or the hand-written gate-level patch.
    update = patch['update'] if patch.get('source') == 'hand' else patch['function']
    before = collections.Counter(gate['master'] for gate in update['gates'])
    rows = [[master, count] for master, count in sorted(before.items())]
    rows.append(['register (DFFHQNx1_ASAP7_75t_R)', len(update['registers'])])
    sections.append('Patch from the netlist update\n\n' + table(['cell', 'count'], rows))
    scan = patch['scan']
    sections.append('Scan differences left out: %d flop kind changes, %d scan pins, %d scan port nets, %d scan_out '
                    'ties, %d cells that the update removed.' % (scan['kind_changes'], scan['scan_pins'],
                                                                  len(scan['scan_nets']), len(scan['scan_out_ties']),
                                                                  patch['removed']))
    moves = [[m['instance'], m['pin'], m['old'], m['new']] for m in update['moved']]
    sections.append('Released pins that the update moved\n\n' + table(['instance', 'pin', 'from', 'to'], moves))
    if patch.get('source') == 'hand':
        reads = sorted(patch['inputs'])
        sections.append('Patch mapped: the hand-written gate-level patch (%d gates), which reads %d released nets: %s'
                        % (len(patch['function']['gates']), len(reads), ', '.join(reads)))
        moves = [[m['instance'], m['pin'], m['old'], m['new']] for m in patch['function']['moved']]
        sections.append('Released pins that the patch moves\n\n' + table(['instance', 'pin', 'from', 'to'], moves))
    sections.append('Released outputs cut: %s' % (', '.join(mapping['cut']) or 'none'))
    chain = mapping['chain']
    sections.append('Chain %s: the flag follows %s and precedes %s; its SI takes %s and its QN drives %s '
                    '(%d flops).' % (chain['chain'], chain['after'], chain['before'], chain.get('si', '-'),
                                     chain.get('qn_to', chain['before'] + '/SI'), chain['length']))

    # SPARES
    used = mapping['used']
    rows = [[kind, used.get(kind, 0), mapping['pool'][kind], mapping['left'][kind]]
            for kind in sorted(mapping['pool']) if kind not in ('tiehi', 'tielo', 'ff')]
    rows.append(['ff', 1, mapping['pool']['ff'], mapping['pool']['ff'] - 1])
    sections.append('Spares used and left in the top\n\n' + table(['kind', 'used', 'pool', 'left'], rows))

    # WIRES
    nets = set(mapping['touched_nets'])
    old = net_lengths(options.start_def, nets)
    new = net_lengths(options.def_file, nets)
    rows = []
    for gate in sorted(mapping['after_mapping'], key=lambda g: g['spare']):
        output = [net for pin, net in gate['pins'].items() if pin == 'Y'][0]
        rows.append([gate['spare'], gate['kind'], output, '%.1f' % gate['distance'],
                     '%.1f' % (new.get(output, 0.0) - old.get(output, 0.0))])
    register = mapping['register']
    rows.append([register['spare'], 'ff', register['qn'], '0.0',
                 '%.1f' % (new.get(register['qn'], 0.0) - old.get(register['qn'], 0.0))])
    sections.append('Patch gates, the distance from each gate\'s target to its spare, and the wire added on its '
                    'output net (um)\n\n' + table(['spare', 'kind', 'output net', 'distance', 'added wire'], rows))
    total_old = sum(old.values())
    total_new = sum(new.values())
    sections.append('Nets whose pins changed: %d, wire %.1f um before and %.1f um after (%+.1f um).'
                    % (len(nets), total_old, total_new, total_new - total_old))

    # TIMING
    measure = {}
    for label in ('before', 'after'):
        for line in open(os.path.join(options.stage_dir, 'measure_%s.txt' % label)):
            kind, corner, value, _ = line.split()
            measure[(label, kind, corner)] = value
    rows = [['%s %s' % (kind, corner), measure[('before', kind, corner)], measure[('after', kind, corner)]]
            for kind, corner in (('setup', 'SS'), ('hold', 'FF'), ('hold', 'SS'), ('setup', 'FF'))]
    for corner, delay in (('SS', 'max'), ('FF', 'min')):
        rows.append(['patch endpoints, %s %s' % ('setup' if delay == 'max' else 'hold', corner),
                     '%.1f' % worst_slack(os.path.join(options.stage_dir, 'patch_before_%s_%s.rpt' % (corner, delay))),
                     '%.1f' % worst_slack(os.path.join(options.stage_dir, 'patch_after_%s_%s.rpt' % (corner, delay)))])
    rows.append(['chain 20 prdata[4] to prdata[30], hold FF',
                 '%.1f' % worst_slack(os.path.join(options.stage_dir, 'chain20_before_FF.rpt')),
                 '%.1f' % worst_slack(os.path.join(options.stage_dir, 'chain20_after_FF.rpt'))])
    sections.append('Worst slack in the stage, ps\n\n' + table(['path', 'before', 'after'], rows))

    with open(options.out, 'w') as handle:
        handle.write('\n\n'.join(sections) + '\n')
    print('\n\n'.join(sections))


if __name__ == '__main__':
    sys.exit(main())
