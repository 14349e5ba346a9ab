#!/usr/bin/env python3
import argparse
import csv
import re
import sys

from check_spares import SpareError, read_def

GROUP = re.compile(r'^spare_(x\d+_y\d+)_\w+$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', required=True, help='CSV of the spares, one a line')
    parser.add_argument('def_file', metavar='DEF')
    arguments = parser.parse_args()

    try:
        units, components, _ = read_def(arguments.def_file)
    except (OSError, SpareError) as error:
        print(f'spare places: {error}')
        return 1

    rows = []
    for name, (master, status, x, y, orient) in components.items():
        if not name.startswith('spare_'):
            continue
        group = GROUP.match(name)
        if group is None or x is None:
            print(f'spare places: {name} has no group in its name or no place')
            return 1
        rows.append((group.group(1), name, master, x / units, y / units, orient))
    if not rows:
        print(f'spare places: no spares in {arguments.def_file}')
        return 1

    rows.sort(key=lambda row: (row[0], row[1]))
    with open(arguments.output, 'w', newline='') as handle:
        writer = csv.writer(handle, lineterminator='\n')
        writer.writerow(['name', 'cell', 'x_um', 'y_um', 'orientation', 'group'])
        for group, name, master, x, y, orient in rows:
            writer.writerow([name, master, f'{x:.3f}', f'{y:.3f}', orient, group])
    groups = len({row[0] for row in rows})
    print(f'spare places: {len(rows)} spares in {groups} groups written to {arguments.output}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
