#!/usr/bin/env python3
"""Copy of a block's timing view whose max_clock_tree_path lies a given share of the way from its
min path to its max path."""
import argparse
import re
import sys

TABLE = re.compile(r'(timing_type\s*:\s*(min|max)_clock_tree_path\s*;.*?cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\);\s*\}\s*'
                   r'cell_fall\([^)]*\)\s*\{\s*values\("([^"]*)"\);)', re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--view', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--share', type=float, required=True)
    args = parser.parse_args()
    text = open(args.view).read()
    tables = {match.group(2): match for match in TABLE.finditer(text)}
    if set(tables) != {'min', 'max'}:
        sys.exit(f'{args.view}: expected one min and one max clock tree path, found {sorted(tables)}')

    def numbers(field):
        return [float(value) for value in field.split(',')]

    low, high = tables['min'], tables['max']
    rise = [a + args.share * (b - a) for a, b in zip(numbers(low.group(3)), numbers(high.group(3)))]
    fall = [a + args.share * (b - a) for a, b in zip(numbers(low.group(4)), numbers(high.group(4)))]
    block = high.group(1)
    block = block.replace(f'values("{high.group(3)}")', 'values("' + ','.join(f'{v:.2f}' for v in rise) + '")', 1)
    block = block.replace(f'values("{high.group(4)}")', 'values("' + ','.join(f'{v:.2f}' for v in fall) + '")', 1)
    with open(args.out, 'w') as target:
        target.write(text[:high.start(1)] + block + text[high.end(1):])
    print(f'{args.out}: max clock tree path {high.group(3).split(",")[0]} -> {rise[0]:.2f} ps (first entry)')


if __name__ == '__main__':
    main()
