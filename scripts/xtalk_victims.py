#!/usr/bin/env python3
"""Victims of the crosstalk bound at one level: every net with a pin over its transition limit, and
every net of a path whose slack with crosstalk and the early bound is below zero."""

import argparse
import json
import os
import sys

import xtalk_check


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--reports', required=True)
    parser.add_argument('--last', required=True)
    parser.add_argument('--parts', nargs='+', required=True)
    parser.add_argument('--libs', nargs='+', required=True)
    parser.add_argument('--cap-scale', default='slow=1.12 typ=1.0 fast=0.88')
    parser.add_argument('--data-slew', required=True)
    parser.add_argument('--port-cell', default='sg13g2_buf_4')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    scale = xtalk_check.limits(arguments.cap_scale)
    data_limit = xtalk_check.limits(arguments.data_slew)
    libs = {}
    for item in arguments.libs:
        corner, path = item.split('=', 1)
        libs.setdefault(corner, []).append(path)

    victims = set()
    counts = {'transition': 0, 'setup': 0, 'hold': 0}
    for corner in xtalk_check.CORNERS:
        resistance = xtalk_check.drive_resistance(libs[corner])
        tables = [(xtalk_check.read_early(os.path.join(arguments.reports, corner, f'{part}_{arguments.last}_early.early'),
                                          scale[corner]),
                   xtalk_check.SECTORS if part == 'sector' and len(arguments.parts) > 1 else ())
                  for part in arguments.parts]
        for mode in ('func', 'shift'):
            stem = os.path.join(arguments.reports, corner, f'{arguments.last}_{mode}.rpt')
            for line in open(stem + '.over'):
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f'{stem}.over: unparsed line {line!r}')
                victims.add(fields[3])
                counts['transition'] += 1
            for check in ('setup', 'hold'):
                for item in json.load(open(f'{stem}.{check}.json')).get('checks', []):
                    launch = item.get('source_clock_path', [])
                    capture = item.get('target_clock_path', [])
                    shared = 0
                    while shared < min(len(launch), len(capture)) and \
                            launch[shared].get('pin') == capture[shared].get('pin'):
                        shared += 1
                    if check == 'setup':
                        bounded = capture
                        points = launch + item.get('source_path', []) + capture
                    else:
                        bounded = launch[shared:] + item.get('source_path', [])
                        points = bounded + capture[shared:]
                    steps = xtalk_check.net_steps(bounded, arguments.port_cell, resistance, tables, data_limit[corner])
                    if item['slack'] * 1e9 - sum(step for _, step in steps) < 0:
                        counts[check] += 1
                        victims.update(point['net'] for point in points if point.get('net'))

    with open(arguments.out, 'w') as out:
        out.write(''.join(f'{name}\n' for name in sorted(victims)))
    print(f'victims: {len(victims)}, from {counts["transition"]} pins over their limit, {counts["setup"]} setup '
          f'and {counts["hold"]} hold paths below zero')


if __name__ == '__main__':
    main()
