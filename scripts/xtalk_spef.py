#!/usr/bin/env python3
"""Late or early parasitics for the crosstalk bound: each coupling capacitance goes to ground at the
victim's node, times a switch factor chosen by the two nets' transitions, and each net's fill
capacitance is taken as one more coupling to a faster neighbour."""

import argparse
import heapq
import re
import sys

# Switch factors: an aggressor faster than its victim can slow it by three times the coupling, or
# speed it as if the coupling were taken off once more; one no faster by two and none. The timer
# reads a negative capacitance as zero, so a negative factor is written as zero and the rest of it
# listed for the early bound of scripts/xtalk_check.py.
FACTORS = {'late': (3.0, 2.0), 'early': (-1.0, 0.0)}


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def clean(name):
    return name.replace('\\', '')


def read_transitions(paths, instances):
    """Fastest driver and slowest pin transition of each net over the given reports. A net inside a
    sector instance counts under its name in the sector, over all instances."""
    fastest = {}
    slowest = {}
    for path in paths:
        try:
            lines = open(path).read().split('\n')
        except OSError as error:
            fail(f'transitions: {error}')
        if not any(lines):
            fail(f'transitions: {path} is empty')
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.split()
            try:
                name, fast, slow = fields[0], float(fields[1]), float(fields[2])
            except (IndexError, ValueError):
                fail(f'transitions: {path}:{number}: unparsed line {line!r}')
            name = clean(name)
            if instances is not None:
                head, _, rest = name.partition('/')
                if head in instances and rest:
                    name = rest
                elif instances:
                    continue
            fastest[name] = min(fast, fastest.get(name, fast))
            slowest[name] = max(slow, slowest.get(name, slow))
    return fastest, slowest


def read_windows(paths, instances):
    """Switching windows of each net, as intervals in ns with the slowest transition added at both
    ends, and the clocks that launch it"""
    windows = {}
    domains = {}
    for path in paths:
        try:
            lines = open(path).read().split('\n')
        except OSError as error:
            fail(f'windows: {error}')
        if not any(lines):
            fail(f'windows: {path} is empty')
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) == 8:
                fields.insert(2, '')
            if len(fields) != 9 or fields[3] != 'rise' or fields[6] != 'fall':
                fail(f'windows: {path}:{number}: unparsed line {line!r}')
            name = clean(fields[0])
            if instances is not None:
                head, _, rest = name.partition('/')
                if head in instances and rest:
                    name = rest
                elif instances:
                    continue
            try:
                slew = float(fields[1])
                intervals = []
                for first, last in ((fields[4], fields[5]), (fields[7], fields[8])):
                    if first == 'none':
                        continue
                    intervals.append((float(first) - slew, float(last) + slew))
            except ValueError:
                fail(f'windows: {path}:{number}: unparsed line {line!r}')
            entry = windows.setdefault(name, [])
            # A net without an arrival is taken to switch at any time
            entry.append(intervals if intervals else None)
            domains.setdefault(name, set()).update(filter(None, fields[2].split(',')))
    return windows, domains


def overlap(first, second, period):
    """Whether two lists of intervals overlap when both repeat every period"""
    for a_start, a_end in first:
        for b_start, b_end in second:
            if (a_end - a_start) + (b_end - b_start) >= period:
                return True
            shift = b_start - a_start
            turns = shift // period
            for k in (turns - 1, turns, turns + 1):
                start = b_start - k * period
                end = b_end - k * period
                if start <= a_end and a_start <= end:
                    return True
    return False


def path_resistance(resistors, drivers):
    """Resistance from the nearest driver to each node of a net's resistor network"""
    links = {}
    for first, second, value in resistors:
        links.setdefault(first, []).append((second, value))
        links.setdefault(second, []).append((first, value))
    distance = {driver: 0.0 for driver in drivers}
    queue = [(0.0, driver) for driver in drivers]
    while queue:
        here, node = heapq.heappop(queue)
        if here > distance.get(node, float('inf')):
            continue
        for neighbour, value in links.get(node, []):
            if here + value < distance.get(neighbour, float('inf')):
                distance[neighbour] = here + value
                heapq.heappush(queue, (here + value, neighbour))
    return distance


def net_couplings(path):
    """Summed coupling capacitance of each net, by name"""
    names = {}
    couplings = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*D_NET'):
                net = line.split()[1]
                couplings[net] = 0.0
                section = None
            elif net is None and re.match(r'^\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = clean(name.strip())
            elif line.startswith('*CAP'):
                section = 'cap'
            elif line.startswith(('*RES', '*END', '*CONN')):
                section = None
            elif section == 'cap':
                fields = line.split()
                if len(fields) == 4:
                    couplings[net] += float(fields[3])
    return {names.get(key, clean(key)): value for key, value in couplings.items()}


def net_totals(path):
    """Total capacitance of each net from the D_NET lines, in the file's own unit"""
    names = {}
    totals = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                unit = line.split()[1]
            elif line.startswith('*D_NET'):
                fields = line.split()
                totals[fields[1]] = float(fields[2])
            elif re.match(r'^\*\d+ ', line):
                key, name = line.split(None, 1)
                names[key] = clean(name.strip())
    if unit != '1':
        fail(f'{path}: capacitance unit {unit} PF, not 1 PF')
    return {names.get(key, clean(key)): value for key, value in totals.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spef')
    parser.add_argument('output')
    parser.add_argument('--side', choices=FACTORS, required=True)
    parser.add_argument('--transitions', nargs='+', required=True)
    parser.add_argument('--instances', nargs='*', default=None,
                        help='take the transitions of nets inside these instances; none: only top-level nets')
    parser.add_argument('--fill-with', help='extraction with the fill grounded, for the fill allowance')
    parser.add_argument('--fill-without', help='extraction without the fill')
    parser.add_argument('--fill-factor', type=float, default=0.0,
                        help='times each net\'s fill capacitance added to its ground capacitance')
    parser.add_argument('--windows', nargs='+',
                        help='switching windows; a coupling whose nets never switch together counts once, grounded')
    parser.add_argument('--period', type=float, help='period of the clock that times both nets, ns')
    parser.add_argument('--asynchronous', nargs='*', default=[],
                        help='clocks whose nets may switch at any time against every other net')
    parser.add_argument('--early-list', help='per net, the couplings to faster aggressors for the early bound')
    parser.add_argument('--factors', nargs=2, type=float, metavar=('FASTER', 'SLOWER'),
                        help='switch factors in place of those of the side')
    parser.add_argument('--margin', type=float, default=0.05,
                        help='share by which an aggressor may be slower than its victim and still count as faster')
    parser.add_argument('--cap-unit', default='1', help='capacitance unit written, to scale the corner')
    parser.add_argument('--summary', required=True)
    arguments = parser.parse_args()

    instances = None if arguments.instances is None else set(arguments.instances)
    fastest, slowest = read_transitions(arguments.transitions, instances)
    windows, domains = read_windows(arguments.windows, instances) if arguments.windows else ({}, {})
    if arguments.windows and not arguments.period:
        fail('windows need the clock period')
    asynchronous = set(arguments.asynchronous)

    def apart(victim, aggressor):
        if victim not in windows or aggressor not in windows:
            return False
        if (domains[victim] | domains[aggressor]) & asynchronous:
            return False
        if None in windows[victim] or None in windows[aggressor]:
            return False
        first = [interval for intervals in windows[victim] for interval in intervals]
        second = [interval for intervals in windows[aggressor] for interval in intervals]
        return not overlap(first, second, arguments.period)
    if not fastest:
        fail('no net in the transition reports')

    fill = {}
    if arguments.fill_factor:
        if not (arguments.fill_with and arguments.fill_without):
            fail('a fill factor needs both extractions')
        with_fill = net_totals(arguments.fill_with)
        without_fill = net_totals(arguments.fill_without)
        for name, total in with_fill.items():
            if name not in without_fill:
                fail(f'net {name} of {arguments.fill_with} is missing from {arguments.fill_without}')
            fill[name] = max(0.0, total - without_fill[name])

    # Grounded fill shields some couplings, so the late side takes each net's couplings at the larger
    # of the two extractions' sums
    coupling_scale = {}
    if arguments.side == 'late' and arguments.fill_without:
        with_fill = net_couplings(arguments.spef)
        without_fill = net_couplings(arguments.fill_without)
        for name, value in with_fill.items():
            if value > 0 and without_fill.get(name, 0.0) > value:
                coupling_scale[name] = without_fill[name] / value

    faster_factor, slower_factor = arguments.factors or FACTORS[arguments.side]
    lines = open(arguments.spef).read().split('\n')

    # Names and the net that each pin node belongs to
    names = {}
    pin_net = {}
    unit = None
    net = None
    section = None
    for line in lines:
        if line.startswith('*C_UNIT'):
            unit = line.split()[1]
        elif re.match(r'^\*\d+ ', line) and net is None:
            key, name = line.split(None, 1)
            names[key] = clean(name.strip())
        elif line.startswith('*D_NET'):
            net = line.split()[1]
            section = None
        elif line.startswith('*CONN'):
            section = 'conn'
        elif line.startswith(('*CAP', '*RES', '*END')):
            section = None
        elif section == 'conn' and line.startswith(('*P', '*I')):
            pin_net[line.split()[1]] = net
    if unit != '1':
        fail(f'{arguments.spef}: capacitance unit {unit} PF, not 1 PF')

    def node_net(node):
        if node in pin_net:
            return pin_net[node]
        head, colon, tail = node.rpartition(':')
        if colon and tail.isdigit():
            return head
        return None

    def full(key):
        return names.get(key, clean(key))

    # Each net's section is rewritten once it is read whole
    counts = {'couplings': 0, 'faster': 0, 'slower': 0, 'unknown aggressor': 0, 'unknown victim': 0,
              'set aside by windows': 0}
    early_list = {}
    output = []
    negative = 0
    section = None
    for number, line in enumerate(lines, 1):
        if line.startswith('*D_NET'):
            net = line.split()[1]
            header = line
            conn, caps, resistors = [], [], []
            section = 'head'
            continue
        if section is None:
            output.append(line)
            continue
        if line.startswith('*CONN'):
            section = 'conn'
        elif line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*END'):
            victim = full(net)
            drivers = [fields[1] for fields in (entry.split() for entry in conn)
                       if (fields[0] == '*I' and fields[2] == 'O') or (fields[0] == '*P' and fields[2] == 'I')]
            distance = path_resistance(resistors, drivers)
            farthest = max(distance.values(), default=0.0)
            scale = coupling_scale.get(victim, 1.0)
            ground = {}
            order = []
            fast_capacitance = 0.0
            fast_charge = 0.0
            for own, other, value in caps:
                if own not in ground:
                    ground[own] = 0.0
                    order.append(own)
                if other is None:
                    ground[own] += value
                    continue
                counts['couplings'] += 1
                aggressor_key = node_net(other)
                aggressor = full(aggressor_key) if aggressor_key else None
                if victim not in slowest:
                    counts['unknown victim'] += 1
                    faster = True
                elif aggressor not in fastest:
                    counts['unknown aggressor'] += 1
                    faster = True
                else:
                    faster = fastest[aggressor] < slowest[victim] * (1 + arguments.margin)
                if arguments.windows and aggressor is not None and apart(victim, aggressor):
                    counts['set aside by windows'] += 1
                    ground[own] += value
                    continue
                counts['faster' if faster else 'slower'] += 1
                factor = faster_factor if faster else slower_factor
                ground[own] += value * scale * max(factor, 0.0)
                if factor < 0:
                    fast_capacitance -= factor * value * scale
                    fast_charge -= factor * value * scale * distance.get(own, farthest)

            # Fill capacitance as one more coupling to a faster neighbour, spread as the ground is
            extra = arguments.fill_factor * fill.get(victim, 0.0)
            ground_total = sum(value for value in ground.values() if value > 0)
            if extra and ground_total > 0:
                shares = {node: value / ground_total for node, value in ground.items() if value > 0}
                if extra < 0:
                    fast_capacitance -= extra
                    fast_charge -= extra * sum(share * distance.get(node, farthest) for node, share in shares.items())
                else:
                    for node, share in shares.items():
                        ground[node] += extra * share
            if fast_capacitance:
                early_list[victim] = (fast_capacitance, fast_charge)
            if sum(ground.values()) < 0:
                negative += 1

            output.append(header)
            output.append('*CONN')
            output.extend(conn)
            output.append('*CAP')
            for index, node in enumerate(order, 1):
                output.append(f'{index} {node} {ground[node]:.6g}')
            output.append('*RES')
            output.extend(f'{index} {first} {second} {value:.6g}'
                          for index, (first, second, value) in enumerate(resistors, 1))
            output.append(line)
            section = None
            continue
        elif section == 'conn' and line.strip():
            conn.append(line)
        elif section == 'cap' and line.strip():
            fields = line.split()
            if len(fields) == 3:
                caps.append((fields[1], None, float(fields[2])))
            elif len(fields) == 4:
                first, second, value = fields[1], fields[2], float(fields[3])
                own = first if node_net(first) == net else second if node_net(second) == net else None
                if own is None:
                    fail(f'{arguments.spef}:{number}: neither node of the coupling belongs to net {full(net)}')
                if value != 0:
                    caps.append((own, second if own == first else first, value))
            else:
                fail(f'{arguments.spef}:{number}: unparsed capacitance line {line!r}')
        elif section == 'res' and line.strip():
            fields = line.split()
            if len(fields) != 4:
                fail(f'{arguments.spef}:{number}: unparsed resistance line {line!r}')
            resistors.append((fields[1], fields[2], float(fields[3])))
        elif section == 'head' and line.strip():
            fail(f'{arguments.spef}:{number}: unparsed line {line!r}')

    output = [f'*C_UNIT {arguments.cap_unit} PF' if line.startswith('*C_UNIT') else line for line in output]
    with open(arguments.output, 'w') as spef:
        spef.write('\n'.join(output))
    if arguments.early_list:
        with open(arguments.early_list, 'w') as listing:
            for name in sorted(early_list):
                listing.write(f'{name} {early_list[name][0]:.6g} {early_list[name][1]:.6g}\n')
    with open(arguments.summary, 'w') as summary:
        summary.write(f'side {arguments.side}, factors {faster_factor:g} for a faster aggressor and '
                      f'{slower_factor:g} otherwise, fill factor {arguments.fill_factor:g}\n')
        for key, value in counts.items():
            summary.write(f'{key}: {value}\n')
        summary.write(f'fill capacitance added: {arguments.fill_factor * sum(fill.values()):.6g} pF\n')
        summary.write(f'nets with a negative total: {negative}\n')
    print(open(arguments.summary).read(), end='')


if __name__ == '__main__':
    main()
