#!/usr/bin/env python3
"""Figures of the ECO trials beside those of the unchanged layout, by corner"""

import re
import sys

PATTERNS = {
    'setup': r'^mtp_sector bound func (\w+) setup: .*with the early bound (\S+) ns over \d+ paths, (\d+) below zero',
    'hold': r'^mtp_sector bound func (\w+) hold: .*with the early bound (\S+) ns over \d+ paths, (\d+) below zero',
    'data': r'^mtp_sector bound func (\w+) data-path transition (\S+) ns .*, (\d+) pins over it',
    'clock': r'^mtp_sector bound func (\w+) clock-path transition (\S+) ns .*, (\d+) pins over it',
}


def read(path):
    figures = {}
    for line in open(path):
        for check, pattern in PATTERNS.items():
            match = re.match(pattern, line)
            if match:
                figures[(check, match.group(1))] = (float(match.group(2)), int(match.group(3)))
    if len(figures) != 12:
        sys.exit(f'{path}: {len(figures)} of 12 figures found')
    return figures


def main():
    runs = [(path.rsplit('/', 1)[-1].split('.')[0], read(path)) for path in sys.argv[1:]]
    print(f'{"check":8s} {"corner":6s} ' + ' '.join(f'{name:>18s}' for name, _ in runs))
    for check in PATTERNS:
        for corner in ('slow', 'typ', 'fast'):
            cells = [f'{figures[(check, corner)][0]:+8.4f} ({figures[(check, corner)][1]:5d})' for _, figures in runs]
            print(f'{check:8s} {corner:6s} ' + ' '.join(f'{cell:>18s}' for cell in cells))


if __name__ == '__main__':
    main()
