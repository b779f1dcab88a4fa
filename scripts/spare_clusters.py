#!/usr/bin/env python3
"""Centres of the spare-cell clusters of a routed level, chosen on its logic cells."""

import argparse
import fnmatch
import re
import sys

NOT_LOGIC = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)$")
REGISTER = re.compile(r"sg13g2_sdfrbpq_\d+$")


def read_sizes(lef_path):
    sizes = {}
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path):
    units = None
    cells = []
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        sys.exit(f"{def_path}: no UNITS line")
    units = int(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-":
            sys.exit(f"{def_path}: component entry not understood: {entry.strip()[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            continue
        name = words[1].replace("\\", "")
        cells.append((name, words[2], int(place.group(1)) / units, int(place.group(2)) / units))
    return cells


# Module of a gate: that of its nearest register, since only registers keep their module's name
def modules_of(logic, registers, bucket=50.0):
    grid = {}
    for x, y, module in registers:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y, module))
    result = []
    for x, y in logic:
        column, row = int(x // bucket), int(y // bucket)
        best = None
        for reach in range(0, 200):
            for i in range(column - reach, column + reach + 1):
                for j in range(row - reach, row + reach + 1):
                    if max(abs(i - column), abs(j - row)) != reach:
                        continue
                    for rx, ry, module in grid.get((i, j), ()):
                        distance = abs(rx - x) + abs(ry - y)
                        if best is None or distance < best[0]:
                            best = (distance, module)
            if best is not None and best[0] <= reach * bucket:
                break
        result.append(best[1] if best else "")
    return result


# Least weighted radius of a set in Manhattan distance, and its centre: in coordinates turned by
# 45 degrees each point bounds the centre to a square of side 2 r / w
def weighted_centre(points):
    def box(radius):
        u_low = max(x + y - radius / w for x, y, w in points)
        u_high = min(x + y + radius / w for x, y, w in points)
        v_low = max(x - y - radius / w for x, y, w in points)
        v_high = min(x - y + radius / w for x, y, w in points)
        return u_low, u_high, v_low, v_high

    low, high = 0.0, 1e5
    for _ in range(50):
        middle = (low + high) / 2
        u_low, u_high, v_low, v_high = box(middle)
        if u_low <= u_high and v_low <= v_high:
            high = middle
        else:
            low = middle
    u_low, u_high, v_low, v_high = box(high)
    u, v = (u_low + u_high) / 2, (v_low + v_high) / 2
    return ((u + v) / 2, (u - v) / 2), high


# Area of fill cells, which mark the free sites, within reach of a place
def free_area(fill, reach, bucket=10.0):
    bins = {}
    for x, y, area in fill:
        key = (int(x // bucket), int(y // bucket))
        bins[key] = bins.get(key, 0.0) + area
    steps = int(reach // bucket)

    def room(place):
        column, row = int(place[0] // bucket), int(place[1] // bucket)
        return sum(bins.get((i, j), 0.0) for i in range(column - steps, column + steps + 1)
                   for j in range(row - steps, row + steps + 1))
    return room


def assign(points, centres):
    owners = []
    for x, y, w in points:
        owners.append(min(range(len(centres)),
                          key=lambda k: (w * (abs(x - centres[k][0]) + abs(y - centres[k][1])), k)))
    return owners


def objective(points, centres):
    return max(w * min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y, w in points)


def choose(points, count):
    cx = sum(x for x, _, _ in points) / len(points)
    cy = sum(y for _, y, _ in points) / len(points)
    first = min(range(len(points)), key=lambda i: (abs(points[i][0] - cx) + abs(points[i][1] - cy), i))
    centres = [points[first][:2]]
    reach = [w * (abs(x - centres[0][0]) + abs(y - centres[0][1])) for x, y, w in points]
    while len(centres) < count:
        far = max(range(len(points)), key=lambda i: (reach[i], -i))
        centres.append(points[far][:2])
        fx, fy = centres[-1]
        reach = [min(r, w * (abs(x - fx) + abs(y - fy))) for r, (x, y, w) in zip(reach, points)]

    best = (objective(points, centres), list(centres))
    for _ in range(30):
        owners = assign(points, centres)
        moved = []
        for k in range(len(centres)):
            members = [points[i] for i, owner in enumerate(owners) if owner == k]
            moved.append(weighted_centre(members)[0] if members else centres[k])
        centres = moved
        score = objective(points, centres)
        if score < best[0] - 1e-6:
            best = (score, list(centres))
    return best[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--clusters", type=int, required=True)
    parser.add_argument("--dense", nargs="*", default=[], help="modules whose logic counts more, as NAME")
    parser.add_argument("--weight", type=float, default=1.0, help="weight of a dense module's logic")
    parser.add_argument("--uncounted", nargs="*", default=[], help="globs of cells that no cluster serves")
    parser.add_argument("--room-um", type=float, default=40.0, help="reach of the free area round a centre")
    parser.add_argument("--room-um2", type=float, default=100.0, help="free area that a centre needs")
    parser.add_argument("--roomless-um", type=float, default=100.0,
                        help="logic with less free area than a centre needs within this reach steers no centre")
    parser.add_argument("--roomless-weight", type=float, default=1.0,
                        help="weight of such logic, below 1 so that it bends the centres less")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    logic = []
    registers = []
    fill = []
    for name, master, x, y in read_components(args.def_file):
        if master.startswith("sg13g2_fill_") and master in sizes:
            width, height = sizes[master]
            fill.append((x + width / 2, y + height / 2, width * height))
        if not master.startswith("sg13g2_") or NOT_LOGIC.match(master) or name.startswith("spare_"):
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.uncounted):
            continue
        if master not in sizes:
            sys.exit(f"{master} of {name} is not in {args.lef}")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        logic.append(centre)
        if REGISTER.match(master):
            registers.append((*centre, re.split(r"[.\[]", name)[0]))
    if not logic or not registers:
        sys.exit(f"{args.def_file}: no logic cells or no registers")

    modules = modules_of(logic, registers)
    weights = [args.weight if module in args.dense else 1.0 for module in modules]
    points = [(x, y, w) for (x, y), w in zip(logic, weights)]
    # A centre stands on a logic cell with free sites round it: a cell stands in a row and off the
    # macros, but the row of repeaters under the keep-out, for one, is full
    room = free_area(fill, args.room_um)
    roomy = [c for c in logic if room(c) >= args.room_um2]
    if not roomy:
        sys.exit(f"no logic cell has {args.room_um2} um2 of free sites within {args.room_um} um")

    # Logic with little room for a cluster within reach counts less, since no centre can come close
    reach_room = free_area(fill, args.roomless_um)
    steering = [point if reach_room(point) >= args.room_um2 else (point[0], point[1], point[2] * args.roomless_weight)
                for point in points]
    centres = [min(roomy, key=lambda c: (abs(c[0] - cx) + abs(c[1] - cy), c))
               for cx, cy in choose(steering, args.clusters)]

    owners = assign(points, centres)
    with open(args.out, "w") as out:
        out.write("# cluster x_um y_um logic_cells farthest_um dense_farthest_um\n")
        for k, (cx, cy) in enumerate(centres):
            members = [(points[i], modules[i]) for i, owner in enumerate(owners) if owner == k]
            far = max((abs(x - cx) + abs(y - cy) for (x, y, _), _ in members), default=0.0)
            dense = max((abs(x - cx) + abs(y - cy) for (x, y, _), module in members if module in args.dense),
                        default=0.0)
            out.write(f"{k:02d} {cx:.2f} {cy:.2f} {len(members)} {far:.1f} {dense:.1f}\n")
    far = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y, _ in points)
    dense = max((min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                 for (x, y, _), module in zip(points, modules) if module in args.dense), default=0.0)
    print(f"{len(centres)} clusters over {len(points)} logic cells: farthest {far:.1f} um, "
          f"farthest in the dense modules {dense:.1f} um")
    roomy_logic = [reach_room(point) >= args.room_um2 for point in points]
    roomless = [point for point, room_near in zip(points, roomy_logic) if not room_near]
    if roomless:
        far = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres) for x, y, _ in roomless)
        print(f"{len(roomless)} logic cells with under {args.room_um2:.0f} um2 free within {args.roomless_um:.0f} um, "
              f"the farthest {far:.1f} um from a centre")
        steered = max(min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
                      for (x, y, _), room_near in zip(points, roomy_logic) if room_near)
        print(f"farthest of the other logic cells {steered:.1f} um")

if __name__ == "__main__":
    main()
