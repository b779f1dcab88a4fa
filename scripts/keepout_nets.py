#!/usr/bin/env python3
"""Signal and clock nets of the top whose wiring crosses the monitor keep-out, with the layers and
length inside it and their transitions, as aggressors for the monitor's own layout."""

import argparse
import re
import sys


def fail(message):
    print(f'FAIL {message}')
    sys.exit(1)


def keepout(text):
    boxes = re.findall(r'^\s*- LAYER Metal4 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;', text, re.M)
    if len(boxes) != 1:
        fail(f'{len(boxes)} Metal4 keep-outs in the DEF, not one')
    return tuple(int(value) for value in boxes[0])


def inside(start, end, box):
    """Length of an upright or level segment inside the box"""
    (x1, y1), (x2, y2) = start, end
    left, bottom, right, top = box
    if y1 == y2:
        if not bottom <= y1 <= top:
            return 0
        return max(0, min(max(x1, x2), right) - max(min(x1, x2), left))
    if x1 == x2:
        if not left <= x1 <= right:
            return 0
        return max(0, min(max(y1, y2), top) - max(min(y1, y2), bottom))
    fail(f'a segment neither level nor upright: {start} {end}')


def routed_lengths(entry, box):
    lengths = {}
    wiring = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b', entry)[1:]
    for part in wiring:
        tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        index = 1
        while index < len(tokens):
            if tokens[index] == 'RECT':
                index += 6
                continue
            if tokens[index] == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    fail(f'unparsed point in {entry[:80]!r}')
                previous = points[-1] if points else (None, None)
                x = previous[0] if values[0] == '*' else int(values[0])
                y = previous[1] if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = close + 1
                continue
            if tokens[index] in (';', '+'):
                break
            index += 1
        for start, end in zip(points, points[1:]):
            length = inside(start, end, box)
            if length:
                lengths[layer] = lengths.get(layer, 0) + length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('--transitions', nargs='+', required=True, help='CORNER=FILE of the flat run')
    parser.add_argument('--layers', nargs='+', default=['Metal5', 'TopMetal1', 'TopMetal2'])
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    box = keepout(text)
    section = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.S | re.M)
    if not section:
        fail('no NETS section')

    transitions = {}
    for item in arguments.transitions:
        corner, path = item.split('=', 1)
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if len(fields) != 4:
                fail(f'{path}:{number}: unparsed line')
            transitions.setdefault(fields[0], {})[corner] = (float(fields[1]), float(fields[2]), fields[3])

    rows = []
    for entry in re.findall(r'^    - .*?;\n', section.group(1), re.S | re.M):
        name = entry.split()[1].replace('\\', '')
        lengths = {layer: value for layer, value in routed_lengths(entry, box).items() if layer in arguments.layers}
        if not lengths:
            continue
        if name not in transitions:
            fail(f'net {name} crosses the keep-out and has no transitions')
        rows.append((name, lengths, transitions[name]))

    print(f'keep-out ({box[0] / units:.2f}, {box[1] / units:.2f}) to ({box[2] / units:.2f}, {box[3] / units:.2f}) um')
    print(f'{"net":32s} {"kind":5s} {"layers and um inside":40s} fastest / slowest transition, ns, by corner')
    for name, lengths, corners in sorted(rows, key=lambda row: -sum(row[1].values())):
        kind = next(iter(corners.values()))[2]
        layers = ', '.join(f'{layer} {value / units:.0f}' for layer, value in sorted(lengths.items()))
        figures = ', '.join(f'{corner} {fast:.3f} / {slow:.3f}' for corner, (fast, slow, _) in sorted(corners.items()))
        print(f'{name:32s} {kind:5s} {layers:40s} {figures}')
    print(f'nets crossing: {len(rows)}')


if __name__ == '__main__':
    main()
