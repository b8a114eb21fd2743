#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of one top, for a metal-only change."""

# The comparison follows the hierarchy. The top cell's own shapes are compared by XOR on each layer,
# its instances by cell, transformation and array, and every other cell's definition by its own
# shapes and instances. An instance that only one file has counts on each layer that its cell
# draws, at its place. A layer that differs passes only if the change may touch it, or lies within a
# margin of another layer's changes (M1 shapes that are the bottom enclosures of changed V1 vias).
# Exits 1 on any other difference.

import argparse
import collections
import json
import re
import sys

import klayout.db as db


def layer_names(lyt):
    text = open(lyt).read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit('%s has no cell %s' % (path, top))
    return layout, cell


def instance_keys(layout, cell):
    keys = collections.Counter()
    for instance in cell.each_inst():
        array = ''
        if instance.is_regular_array():
            array = '%s %s %d %d' % (instance.a, instance.b, instance.na, instance.nb)
        keys[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
    return keys


def own_region(layout, cell, key):
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def placed_region(layout, key, name, trans, array):
    """The shapes of one instance's cell on one layer, at the instance's place."""
    if array:
        raise SystemExit('an array instance of %s differs; arrays are not compared' % name)
    index = layout.find_layer(db.LayerInfo(*key))
    if index is None:
        return db.Region()
    return db.Region(layout.cell(name).begin_shapes_rec(index)).transformed(db.ICplxTrans.from_s(trans))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--lyt', required=True, help='technology file with the layer map')
    parser.add_argument('--allowed', nargs='*', default=[], help='layers that may change')
    parser.add_argument('--within', nargs='*', default=[],
                        help="LAYER:OTHER:MARGIN_UM, a layer that may change only within MARGIN of OTHER's changes")
    parser.add_argument('--report', required=True)
    parser.add_argument('--json', required=True)
    options = parser.parse_args()

    names = layer_names(options.lyt)
    old_layout, old_top = read(options.old, options.top)
    new_layout, new_top = read(options.new, options.top)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise SystemExit('the files have different database units')

    keys = set()
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    # CELL DEFINITIONS
    # Cells other than the top: the kit's cells, vias and the slice, which must be the same in both.
    definitions = []
    old_names = {old_layout.cell(i).name for i in range(old_layout.cells())}
    new_names = {new_layout.cell(i).name for i in range(new_layout.cells())}
    for name in sorted((old_names | new_names) - {options.top}):
        if name not in old_names or name not in new_names:
            definitions.append((name, 'only in %s' % ('new' if name in new_names else 'old'), None))
            continue
        old_cell, new_cell = old_layout.cell(name), new_layout.cell(name)
        if instance_keys(old_layout, old_cell) != instance_keys(new_layout, new_cell):
            definitions.append((name, 'instances differ', None))
        for key in keys:
            if not (own_region(old_layout, old_cell, key) ^ own_region(new_layout, new_cell, key)).is_empty():
                definitions.append((name, 'shapes differ', key))

    # TOP INSTANCES
    old_instances = instance_keys(old_layout, old_top)
    new_instances = instance_keys(new_layout, new_top)
    removed = old_instances - new_instances
    added = new_instances - old_instances

    rows = []
    changes = {}
    for key in sorted(keys):
        name = names.get(key, '%d/%d' % key)
        old = own_region(old_layout, old_top, key)
        new = own_region(new_layout, new_top, key)
        difference = old ^ new
        touched = 0
        for instances, layout in ((removed, old_layout), (added, new_layout)):
            for (cell, trans, array), count in instances.items():
                index = layout.find_layer(db.LayerInfo(*key))
                if index is None or layout.cell(cell).bbox(index).empty():
                    continue
                touched += count
                difference += placed_region(layout, key, cell, trans, array)
        difference.merge()
        redefined = [cell for cell, _, layer in definitions if layer == key]
        row = {'layer': name, 'gds': '%d/%d' % key, 'top_shapes_old': old.count(), 'top_shapes_new': new.count(),
               'instances_changed': touched, 'changed_shapes': difference.count(), 'cells_redefined': redefined}
        changes[name] = difference
        rows.append(row)

    within = {}
    for item in options.within:
        layer, other, margin = item.split(':')
        within[layer] = (other, float(margin))
    failures = []
    for row in rows:
        if row['cells_redefined']:
            row['verdict'] = 'cells redefined, not allowed'
            failures.append(row['layer'])
        elif row['changed_shapes'] == 0:
            row['verdict'] = 'same'
        elif row['layer'] in options.allowed:
            row['verdict'] = 'changed, allowed'
        elif row['layer'] in within:
            other, margin = within[row['layer']]
            reach = changes.get(other, db.Region()).sized(int(round(margin / new_layout.dbu)))
            outside = changes[row['layer']] - reach
            if outside.is_empty():
                row['verdict'] = 'changed within %g um of %s changes, allowed' % (margin, other)
            else:
                row['verdict'] = 'changed, %d shapes beyond %s changes' % (outside.count(), other)
                failures.append(row['layer'])
        else:
            row['verdict'] = 'changed, not allowed'
            failures.append(row['layer'])
    for name, what, layer in definitions:
        if layer is None:
            failures.append('cell %s' % name)

    lines = ['top instances: %d old, %d new, %d removed, %d added' % (
        sum(old_instances.values()), sum(new_instances.values()), sum(removed.values()), sum(added.values()))]
    lines.append('cell definitions that differ: %s' % (', '.join('%s (%s)' % (n, w) for n, w, _ in definitions) or 'none'))
    lines.append('%-10s %-8s %11s %11s %10s %10s  %s' % ('layer', 'gds', 'top shapes', 'top shapes', 'instances',
                                                          'changed', 'verdict'))
    lines.append('%-10s %-8s %11s %11s %10s %10s' % ('', '', 'old', 'new', 'changed', 'shapes'))
    for row in rows:
        lines.append('%-10s %-8s %11d %11d %10d %10d  %s' % (
            row['layer'], row['gds'], row['top_shapes_old'], row['top_shapes_new'], row['instances_changed'],
            row['changed_shapes'], row['verdict']))
    verdict = 'FAIL: %s' % ', '.join(failures) if failures else 'PASS'
    lines.append('mask comparison: %s' % verdict)
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    with open(options.json, 'w') as handle:
        json.dump({'old': options.old, 'new': options.new, 'layers': rows, 'failures': failures,
                   'instances_removed': sum(removed.values()), 'instances_added': sum(added.values()),
                   'definitions': [[n, w] for n, w, _ in definitions]}, handle, indent=1)
    print('\n'.join(line for line in lines if not line.rstrip().endswith('same')))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
