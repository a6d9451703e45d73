#!/usr/bin/env python3
"""Counts a detailed router's markers (its -output_drc report) by window.

usage: marker_hist.py REPORT [WINDOW_UM] [ROWS]

Prints the marker count, the windows of WINDOW_UM (20 um by default) with
the most markers, the commonest marker types by layer and the nets most
often named. A record whose box cannot be read stops it with an error.
"""
import collections
import re
import sys

BOX = re.compile(r'bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)$')


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    window = float(sys.argv[2]) if len(sys.argv) > 2 else 20.0
    rows = int(sys.argv[3]) if len(sys.argv) > 3 else 10
    windows = collections.Counter()
    kinds = collections.Counter()
    nets = collections.Counter()
    kind = None
    sources = []
    count = 0
    with open(sys.argv[1]) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith('violation type:'):
                kind = line.split(':', 1)[1].strip()
            elif line.startswith('srcs:'):
                sources = line[5:].split()
            elif line.startswith('bbox'):
                match = BOX.match(line)
                if not match or kind is None:
                    sys.exit(f'{sys.argv[1]}:{number}: cannot read the marker record: {line}')
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                x = (x0 + x1) / 2
                y = (y0 + y1) / 2
                windows[(int(x // window), int(y // window))] += 1
                kinds[(kind, match.group(5))] += 1
                for source in sources:
                    if source.startswith('net:'):
                        nets[source[4:]] += 1
                count += 1
                kind = None
                sources = []
            else:
                sys.exit(f'{sys.argv[1]}:{number}: unexpected line: {line}')
    print(f'{count} markers')
    print(f'windows of {window:g} um with the most markers:')
    for (column, row), markers in windows.most_common(rows):
        print(f'  x {column * window:.0f} to {(column + 1) * window:.0f} um, '
              f'y {row * window:.0f} to {(row + 1) * window:.0f} um: {markers}')
    print('types by layer:')
    for (kind, layer), markers in kinds.most_common(rows):
        print(f'  {kind} on {layer}: {markers}')
    print('nets named most often:')
    for net, markers in nets.most_common(rows):
        print(f'  {net}: {markers}')


if __name__ == '__main__':
    main()
