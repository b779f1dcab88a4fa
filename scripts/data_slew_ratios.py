#!/usr/bin/env python3
"""Slow-to-typical and fast-to-typical ratios of the kit's output transitions, cell by cell at each
data-path output's own input slew and load (from data_slew_loads.tcl), for the data transition limits
in the document Implementation, section Data transitions."""

import argparse
import bisect
import re
import statistics


def parse_transitions(path):
    """{(cell, pin): [(index_1, index_2, values), ...]} for rise and fall transition tables"""
    tables = {}
    cell = pin = None
    text = open(path).read()
    pattern = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\bpin\s*\(\s*"?([\w]+)"?\s*\)|'
                         r'\b(rise_transition|fall_transition)\s*\(\s*\w+\s*\)\s*\{([^}]*)\}')
    for match in pattern.finditer(text):
        if match.group(1):
            cell = match.group(1)
        elif match.group(2):
            pin = match.group(2)
        else:
            body = match.group(4)
            index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(',')]
            index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(',')]
            rows = re.search(r'values\s*\((.*)\)\s*;', body, re.S).group(1)
            values = [[float(v) for v in row.split(',')] for row in re.findall(r'"([^"]*)"', rows)]
            tables.setdefault((cell, pin), []).append((index_1, index_2, values))
    return tables


def interpolate(index, value):
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    low, high = index[position], index[position + 1]
    return position, (value - low) / (high - low)


def lookup(table, slew, load):
    index_1, index_2, values = table
    i, fraction_i = interpolate(index_1, slew)
    j, fraction_j = interpolate(index_2, load)
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * fraction_j
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * fraction_j
    return low + (high - low) * fraction_i


def transition(tables, cell, pin, slew, load):
    return statistics.mean(lookup(table, slew, load) for table in tables[(cell, pin)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--slow', required=True)
    parser.add_argument('--typical', required=True)
    parser.add_argument('--fast', required=True)
    parser.add_argument('loads', nargs='+')
    args = parser.parse_args()
    corners = {name: parse_transitions(path) for name, path in
               (('slow', args.slow), ('typical', args.typical), ('fast', args.fast))}

    slow_ratios, fast_ratios = [], []
    for path in args.loads:
        for line in open(path):
            cell, pin, slew, load = line.split()
            if (cell, pin) not in corners['typical']:
                raise SystemExit(f'{path}: no transition table for {cell}/{pin}')
            typical = transition(corners['typical'], cell, pin, float(slew), float(load))
            slow_ratios.append(transition(corners['slow'], cell, pin, float(slew), float(load)) / typical)
            fast_ratios.append(transition(corners['fast'], cell, pin, float(slew), float(load)) / typical)
    if not slow_ratios:
        raise SystemExit('no data-path outputs read')

    print(f'data-path outputs: {len(slow_ratios)}')
    for name, ratios in (('slow/typical', slow_ratios), ('fast/typical', fast_ratios)):
        deciles = statistics.quantiles(ratios, n=10)
        print(f'{name}: median {statistics.median(ratios):.3f}, 10% {deciles[0]:.3f}, 90% {deciles[-1]:.3f}, '
              f'range {min(ratios):.3f} to {max(ratios):.3f}')


if __name__ == '__main__':
    main()
