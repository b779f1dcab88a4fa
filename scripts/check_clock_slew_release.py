#!/usr/bin/env python3
"""Worst clock-path slew of a level, from the reports of its clock slew check, against a release's figures."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
WORST = re.compile(r"worst \(slew ns, limit ns, cell, pin\): ([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(\S+)\s*$")


def worst_slew(path):
    if not os.path.isfile(path):
        sys.exit(f"clock_slew_release: {path} does not exist")
    with open(path) as handle:
        found = [WORST.match(line) for line in handle if line.startswith("worst ")]
    if len(found) != 1 or found[0] is None:
        sys.exit(f"clock_slew_release: {path} has no worst line that parses")
    slew, _, cell, pin = found[0].groups()
    return float(slew), cell, pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("report_dir", help="folder of the level's clock_slew_MODE_CORNER.rpt files")
    parser.add_argument("bounds", nargs="+", help="CORNER=NS, the release's worst slew at that corner")
    args = parser.parse_args()

    status = 0
    for bound in args.bounds:
        corner, _, value = bound.partition("=")
        try:
            limit = float(value)
        except ValueError:
            sys.exit(f"clock_slew_release: bound '{bound}' is not CORNER=NS")
        for mode in MODES:
            slew, cell, pin = worst_slew(os.path.join(args.report_dir, f"clock_slew_{mode}_{corner}.rpt"))
            verdict = "WORSE" if slew > limit else "ok"
            print(f"{verdict:<5} {args.level} {mode} {corner}: worst {slew:.4f} ns at {pin} ({cell}),"
                  f" release {limit:.4f} ns")
            if slew > limit:
                status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
