#!/usr/bin/env python3
# Router markers by place, beside the cells and power vias under them

import argparse
import bisect
import collections
import csv
import re
import sys
from pathlib import Path


def read_markers(path):
    markers = []
    kind = None
    pattern = re.compile(r'bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)')
    for line in Path(path).read_text().splitlines():
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].strip()
            continue
        match = pattern.search(line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            markers.append({'kind': kind, 'layer': match.group(5), 'x': (x0 + x1) / 2, 'y': (y0 + y1) / 2})
        elif line.strip().startswith('bbox'):
            sys.exit(f'route_markers: cannot read the line "{line.strip()}"')
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report', help='the router\'s marker report')
    parser.add_argument('data', help='the folder that route_markers.tcl wrote')
    parser.add_argument('--bin', type=float, default=10.0, help='width of a column of the table, um')
    parser.add_argument('--near', type=float, default=0.3, help='distance from a via stack that counts as on it, um')
    args = parser.parse_args()

    # Read the layout's parts
    data = Path(args.data)
    outlines = list(csv.DictReader(open(data / 'outlines.csv')))
    tiles = [row for row in outlines if row['kind'] == 'tile']
    die = next(row for row in outlines if row['kind'] == 'die')
    die_width = float(die['x1'])
    die_height = float(die['y1'])
    tiles_top = max(float(tile['y1']) for tile in tiles)
    tiles_bottom = min(float(tile['y0']) for tile in tiles)
    markers = read_markers(args.report)
    if not markers and Path(args.report).stat().st_size > 0:
        sys.exit('route_markers: the report is not empty but holds no marker')
    print(f'route_markers: {len(markers)} markers, north strip from y = {tiles_top:.1f} um')

    # Count markers by part of the floorplan, kind and layer
    def part(x, y):
        if y > tiles_top:
            return 'north strip'
        if y < tiles_bottom:
            return 'south strip'
        for tile in tiles:
            if float(tile['x0']) <= x <= float(tile['x1']) and float(tile['y0']) <= y <= float(tile['y1']):
                return 'over a tile'
        return 'channels'
    parts = collections.Counter(part(marker['x'], marker['y']) for marker in markers)
    kinds = collections.Counter((marker['kind'], marker['layer']) for marker in markers
                                if part(marker['x'], marker['y']) == 'north strip')
    print('route_markers: by part ' + ', '.join(f'{name} {count}' for name, count in parts.most_common()))
    print('route_markers: north strip by kind and layer')
    for (kind, layer), count in kinds.most_common(12):
        print(f'  {count:6d}  {kind} on {layer}')

    # Find the power via stacks of the strip, by the x of their lowest cut
    stacks = collections.defaultdict(list)
    for via in csv.DictReader(open(data / 'power_vias.csv')):
        if via['layer'] == 'M2' and float(via['y']) > tiles_top:
            stacks[round(float(via['x']), 3)].append(float(via['y']))
    columns = sorted(stacks)
    widths = [float(via['width']) for via in csv.DictReader(open(data / 'power_vias.csv'))
              if via['layer'] == 'M3' and float(via['y']) > tiles_top]
    half_width = (max(widths) / 2 if widths else 0.0) + args.near
    print(f'route_markers: {sum(len(values) for values in stacks.values())} power via stacks in '
          f'{len(columns)} columns over the strip')

    # Share of strip markers within reach of a stack column, against the share of the strip's width there
    def on_column(x):
        index = bisect.bisect_left(columns, x)
        return any(abs(columns[i] - x) <= half_width for i in (index - 1, index) if 0 <= i < len(columns))
    strip_markers = [marker for marker in markers if marker['y'] > tiles_top]
    near = sum(on_column(marker['x']) for marker in strip_markers)
    steps = 20000
    width_share = sum(on_column(die_width * (i + 0.5) / steps) for i in range(steps)) / steps
    if strip_markers:
        print(f'route_markers: {near} of {len(strip_markers)} strip markers ({100 * near / len(strip_markers):.0f}%) '
              f'lie within {half_width:.2f} um of a stack column, which covers {100 * width_share:.0f}% of the width')
        by_layer = collections.defaultdict(lambda: [0, 0])
        for marker in strip_markers:
            by_layer[marker['layer']][0] += 1
            by_layer[marker['layer']][1] += on_column(marker['x'])
        for layer, (count, close) in sorted(by_layer.items()):
            print(f'  {layer}: {close} of {count} near a column')

    # Table of the strip by columns of the die
    cells = list(csv.DictReader(open(data / 'cells.csv')))
    bins = collections.defaultdict(lambda: collections.Counter())
    for cell in cells:
        x0, y0, x1, y1 = (float(cell[key]) for key in ('x0', 'y0', 'x1', 'y1'))
        if y0 < tiles_top or cell['master'].startswith(('TAPCELL', 'FILL', 'DECAP')):
            continue
        column = int((x0 + x1) / 2 // args.bin)
        bins[column]['cells'] += 1
        bins[column]['area'] += (x1 - x0) * (y1 - y0)
        bins[column]['pins'] += int(cell['pins'])
        if re.match(r'(BUF|HB|INVx)', cell['master']):
            bins[column]['buffers'] += 1
    for marker in strip_markers:
        bins[int(marker['x'] // args.bin)]['markers'] += 1
    for column in columns:
        bins[int(column // args.bin)]['stacks'] += len(stacks[column])
    strip_height = die_height - tiles_top
    print(f'route_markers: north strip by {args.bin:g} um columns')
    print('      x  markers  cells  density  pins  buffers  stacks')
    for column in range(int(die_width // args.bin) + 1):
        row = bins[column]
        print(f'  {column * args.bin:5.0f}  {row["markers"]:7d}  {row["cells"]:5d}  '
              f'{row["area"] / (args.bin * strip_height):7.2f}  {row["pins"]:4d}  {row["buffers"]:7d}  {row["stacks"]:6d}')


if __name__ == '__main__':
    main()
