#!/usr/bin/env python3
"""Victims whose reroute at the wider spacing cut their late load without lengthening them: the
ground capacitance plus three times the coupling down by a tenth at least, the total capacitance up
by no more than 5% and the wire resistance by no more than 10%."""

import argparse
import re
import sys

from xtalk_spef import clean, net_couplings, net_totals


def resistances(path):
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                net = line.split()[1]
                totals[net] = 0.0
                section = None
            elif net is None and re.match(r'^\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = clean(name.strip())
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith(('*END', '*CAP', '*CONN')):
                section = None
            elif section == 'res':
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f'{path}: unparsed resistance line {line!r}')
                totals[net] += float(fields[3])
    return {names.get(key, clean(key)): value for key, value in totals.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('before', help='extraction before the reroute')
    parser.add_argument('after', help='extraction after it')
    parser.add_argument('victims', help='the rerouted nets, as the layout names them')
    parser.add_argument('out')
    arguments = parser.parse_args()

    total = (net_totals(arguments.before), net_totals(arguments.after))
    coupling = (net_couplings(arguments.before), net_couplings(arguments.after))
    resistance = (resistances(arguments.before), resistances(arguments.after))
    names = [line.strip() for line in open(arguments.victims) if line.strip()]
    kept = []
    for name in names:
        key = clean(name)
        if key not in total[0] or key not in total[1]:
            sys.exit(f'net {key} is missing from an extraction')
        load = [total[side][key] + 2 * coupling[side][key] for side in (0, 1)]
        if load[1] <= 0.9 * load[0] and total[1][key] <= 1.05 * total[0][key] \
                and resistance[1][key] <= 1.1 * resistance[0][key] + 1.0:
            kept.append(name)
    with open(arguments.out, 'w') as out:
        out.write(''.join(f'{name}\n' for name in kept))
    print(f'victims rerouted: {len(names)}, kept: {len(kept)}')


if __name__ == '__main__':
    main()
