#!/usr/bin/env python3
"""Crosstalk figures of one level against their targets, with the early bound that the timer cannot
take added to each path: a coupling to a faster aggressor can take off its own capacitance once
more, which speeds the victim by at most that charge through the driver's and the wire's resistance."""

import argparse
import glob
import json
import os
import re
import sys

CORNERS = ('slow', 'typ', 'fast')
SECTORS = ('u_sector0', 'u_sector1', 'u_sector2', 'u_sector3')


def drive_resistance(paths):
    """Slope of delay against load of each cell, in kilohm: the largest over its delay tables and
    loads, for each input transition of the tables"""
    resistance = {}
    for path in paths:
        text = open(path).read()
        cells = list(re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M))
        templates = {}
        for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
            body = match.group(2)
            variables = dict(re.findall(r'variable_(\d)\s*:\s*(\w+)', body))
            indices = dict(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', body))
            templates[match.group(1)] = (variables, indices)
        for number, cell in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[cell.end():end]
            slopes = {}
            for table in re.finditer(r'cell_(?:rise|fall)\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', body, re.S):
                variables, defaults = templates.get(table.group(1), ({}, {}))
                indices = dict(defaults)
                indices.update(re.findall(r'index_(\d)\s*\(\s*"([^"]*)"', table.group(2)))
                values = [[float(value) for value in row.split(',')]
                          for row in re.findall(r'"([^"]*)"', table.group(2).split('values', 1)[1])]
                load_axis = '2' if variables.get('2') == 'total_output_net_capacitance' else '1'
                if variables.get(load_axis) != 'total_output_net_capacitance':
                    continue
                loads = [float(value) for value in indices[load_axis].split(',')]
                slew_axis = '1' if load_axis == '2' else '2'
                slews = [float(value) for value in indices[slew_axis].split(',')] if slew_axis in indices else [0.0]
                if load_axis == '1':
                    values = [list(column) for column in zip(*values)]
                for slew, row in zip(slews, values):
                    for index in range(1, len(row)):
                        slope = (row[index] - row[index - 1]) / (loads[index] - loads[index - 1])
                        slopes[slew] = max(slopes.get(slew, slope), slope)
            if slopes:
                table = resistance.setdefault(cell.group(1), {})
                for slew, slope in slopes.items():
                    table[slew] = max(table.get(slew, slope), slope)
    return resistance


def slope_at(table, slew):
    """Largest slope of the rows up to the first whose input transition reaches the given one"""
    result = 0.0
    for index in sorted(table):
        result = max(result, table[index])
        if index >= slew:
            break
    return result


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def number(text, path, what):
    try:
        return float(text)
    except ValueError:
        fail(f'unparsed: {path}: {what} {text!r} is not a number')


def read_report(path):
    if not os.path.exists(path):
        fail(f'unparsed: {path} does not exist')
    figures = {}
    for line in open(path):
        for key, pattern in (('setup', r'^setup worst slack: (\S+) ns'), ('hold', r'^hold worst slack: (\S+) ns'),
                             ('data', r'^data-path worst slew: (\S+) ns at (\S+)'),
                             ('clock', r'^clock-path worst slew: (\S+) ns at (\S+)'),
                             ('data_over', r'^data-path pins over (?:\S+) ns: (\S+)'),
                             ('clock_over', r'^clock-path pins over (?:\S+) ns: (\S+)'),
                             ('missing', r'^drivers without parasitics, ties and unloaded outputs aside: (\S+)')):
            match = re.match(pattern, line)
            if match:
                figures[key] = number(match.group(1), path, key)
                if match.lastindex == 2:
                    figures[key + '_at'] = match.group(2)
    for key in ('setup', 'hold', 'data', 'clock', 'missing', 'data_over', 'clock_over'):
        if key not in figures:
            fail(f'unparsed: {path} has no {key} figure')
    return figures


def read_early(path, scale):
    if not os.path.exists(path):
        fail(f'unparsed: {path} does not exist')
    early = {}
    for line_number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f'unparsed: {path}:{line_number}: {line.strip()!r}')
        early[fields[0]] = (number(fields[1], path, 'capacitance') * scale, number(fields[2], path, 'charge') * scale)
    return early


def net_steps(points, port_cell, resistance, early_tables, first_slew):
    """Early bound of each net along a path, with the net's first pin taken as its driver. The first
    driver's input transition is not on the path, so the corner's limit stands in for it. A stage
    cannot take less than no time, so no bound exceeds the stage's own delay on the path."""
    # A port's own point names no net: it drives the net of the point after it
    points = [dict(point, net=points[index + 1].get('net'))
              if not point.get('net') and not point.get('instance') and index + 1 < len(points) else point
              for index, point in enumerate(points)]
    steps = []
    seen = set()
    input_slew = first_slew
    input_arrival = None
    for index, point in enumerate(points):
        net = point.get('net')
        if not net or net in seen:
            input_slew = point.get('slew', 0.0) * 1e9
            input_arrival = point.get('arrival')
            continue
        seen.add(net)
        cell = point.get('cell') if point.get('instance') else port_cell
        if not point.get('instance'):
            input_arrival = None
        capacitance, charge = 0.0, 0.0
        for table, instances in early_tables:
            head, _, rest = net.partition('/')
            name = rest if instances and head in instances and rest else net
            if (instances and name == net) or (not instances and '/' in net and head in SECTORS):
                continue
            if name in table:
                capacitance, charge = table[name]
                break
        if capacitance == 0.0:
            steps.append((net, 0.0))
            continue
        if cell not in resistance:
            fail(f'no drive resistance for cell {cell} of net {net}')
        # driver's slope times the capacitance, and each coupling through the wire's resistance to it
        step = capacitance * slope_at(resistance[cell], input_slew) + charge / 1000.0
        load = next((later for later in points[index + 1:] if later.get('net') == net), None)
        if input_arrival is not None and load is not None and 'arrival' in load:
            step = min(step, max(0.0, (load['arrival'] - input_arrival) * 1e9))
        steps.append((net, step))
        input_slew = point.get('slew', 0.0) * 1e9
    return steps


def early_bound(path, check, port_cell, resistance, early_tables, first_slew):
    """Worst slack of each endpoint with the early bound taken off, and the largest bound found"""
    if not os.path.exists(path):
        fail(f'unparsed: {path} does not exist')
    try:
        checks = json.load(open(path)).get('checks', [])
    except ValueError as error:
        fail(f'unparsed: {path}: {error}')
    worst = None
    largest = 0.0
    below = 0
    for item in checks:
        if 'slack' not in item:
            fail(f'unparsed: {path}: a path without slack')
        slack = item['slack'] * 1e9
        if check == 'setup':
            # capture clock early, with no common path credit in the setup run
            points = item.get('target_clock_path', [])
        else:
            # launch clock after the common path, and the data path
            launch = item.get('source_clock_path', [])
            capture = item.get('target_clock_path', [])
            shared = 0
            while shared < min(len(launch), len(capture)) and launch[shared].get('pin') == capture[shared].get('pin'):
                shared += 1
            common_nets = {point.get('net') for point in launch[:shared]}
            points = [point for point in launch[shared:] if point.get('net') not in common_nets]
            points += item.get('source_path', [])
        bound = sum(step for _, step in net_steps(points, port_cell, resistance, early_tables, first_slew))
        largest = max(largest, bound)
        figure = (slack - bound, slack, bound, item.get('endpoint', '?'))
        if figure[0] < 0:
            below += 1
        if worst is None or figure[0] < worst[0]:
            worst = figure
    return worst, largest, len(checks), below


def limits(text):
    result = {}
    for item in text.split():
        corner, value = item.split('=')
        result[corner] = float(value)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True)
    parser.add_argument('--reports', required=True)
    parser.add_argument('--kind', required=True, choices=('bound', 'windows'))
    parser.add_argument('--last', required=True, help='the pass that makes the bound')
    parser.add_argument('--parts', nargs='+', required=True, help='sector alone, or top and sector flat')
    parser.add_argument('--modes', nargs='+', default=['func', 'shift'])
    parser.add_argument('--libs', nargs='+', required=True, help='CORNER=FILE for each Liberty file')
    parser.add_argument('--cap-scale', default='slow=1.12 typ=1.0 fast=0.88')
    parser.add_argument('--port-cell', default='sg13g2_buf_4')
    parser.add_argument('--path-slack', type=float, required=True)
    parser.add_argument('--data-slew', required=True)
    parser.add_argument('--clock-slew', required=True)
    parser.add_argument('--reference', help='release 1.3 figures: setup=CORNER:VALUE,... hold=...')
    arguments = parser.parse_args()

    data_limit = limits(arguments.data_slew)
    clock_limit = limits(arguments.clock_slew)
    scale = limits(arguments.cap_scale)
    libs = {}
    for item in arguments.libs:
        corner, path = item.split('=', 1)
        libs.setdefault(corner, []).append(path)
    reference = {}
    if arguments.reference:
        for item in arguments.reference.split():
            check, values = item.split('=')
            reference[check] = limits(values.replace(':', '=').replace(',', ' '))

    failures = []
    lines = []
    for corner in CORNERS:
        resistance = drive_resistance(libs[corner])
        if not resistance:
            fail(f'no delay tables in {libs[corner]}')
        for mode in arguments.modes:
            run = arguments.last if arguments.kind == 'bound' else f'w_{mode}'
            stem = os.path.join(arguments.reports, corner, f'{run}_{mode}')
            tables = [(read_early(os.path.join(arguments.reports, corner, f'{part}_{run}_early.early'), scale[corner]),
                       SECTORS if part == 'sector' and len(arguments.parts) > 1 else ())
                      for part in arguments.parts]
            figures = read_report(stem + '.rpt')
            name = f'{arguments.level} {arguments.kind} {mode} {corner}'
            if figures['missing'] > 0:
                failures.append(f'{name}: {figures["missing"]:.0f} drivers without parasitics')
            for check in ('setup', 'hold'):
                worst, largest, count, below = early_bound(f'{stem}.rpt.{check}.json', check, arguments.port_cell,
                                                    resistance, tables, data_limit[corner])
                timer = figures[check]
                bounded = timer if worst is None else min(timer, worst[0])
                if largest > arguments.path_slack / 2:
                    failures.append(f'{name} {check}: early bound up to {largest:.4f} ns, over half the '
                                    f'{arguments.path_slack} ns within which paths were reported')
                against = ''
                if check in reference and corner in reference[check]:
                    against = f', release 1.3 {reference[check][corner]:+.4f} ns, change {bounded - reference[check][corner]:+.4f} ns'
                detail = '' if worst is None else f' (worst {worst[3]}: timer {worst[1]:+.4f}, early bound {worst[2]:.4f})'
                line = (f'{name} {check}: timer {timer:+.4f} ns, with the early bound {bounded:+.4f} ns over '
                        f'{count} paths, {below} below zero{detail}{against}')
                lines.append(line)
                if bounded < 0:
                    failures.append(line)
            for kind, limit in (('data', data_limit), ('clock', clock_limit)):
                line = (f'{name} {kind}-path transition {figures[kind]:.4f} ns at {figures[kind + "_at"]}, '
                        f'limit {limit[corner]:.4f} ns, {figures[kind + "_over"]:.0f} pins over it')
                lines.append(line)
                if figures[kind] > limit[corner]:
                    failures.append(line)

    for line in lines:
        print(line)
    for line in failures:
        print(f'FAIL {line}')
    print(f'{"FAIL" if failures else "PASS"} {arguments.level} crosstalk {arguments.kind}: {len(failures)} misses')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
