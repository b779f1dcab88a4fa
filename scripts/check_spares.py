#!/usr/bin/env python3
"""Spare cells of a level's final DEF: cluster mix, tie nets and distance from the logic cells."""

import argparse
import statistics
import fnmatch
import math
import os
import re
import sys

SPARE_NAME = re.compile(r"spare_(\d\d)_([a-z][a-z0-9]*)_(\d+)$")
TIE_NET_NAME = re.compile(r"spare_(\d\d)_low_(\d+)$")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap)_|sg13g2_antennanp$")
TIE_KIND = "tie"
TIE_LOADS_MAX = 8
PERCENTILES = (50, 90, 99)
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class InputError(Exception):
    pass


# Cell LEF

def read_lef(path):
    """Size in um and signal pins by direction of every macro."""
    if not os.path.isfile(path):
        raise InputError(f"cell LEF {path} does not exist")
    macros = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "inputs": set(), "outputs": set(), "supplies": set()}
                macros[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin["name"]:
                if pin["use"] in ("POWER", "GROUND"):
                    macro["supplies"].add(pin["name"])
                elif pin["direction"] == "INPUT":
                    macro["inputs"].add(pin["name"])
                else:
                    macro["outputs"].add(pin["name"])
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                macro = pin = None
    if not macros:
        raise InputError(f"cell LEF {path} holds no MACRO")
    return macros


# DEF

def statements(lines, section, path):
    """Token lists of the statements of a DEF section, up to its END line."""
    tokens = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise InputError(f"{path}:{number}: END {section} inside a statement")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise InputError(f"{path}: {section} section has no END {section}")


def read_components(lines, path, definition):
    for tokens in statements(lines, "COMPONENTS", path):
        if len(tokens) < 3 or tokens[0] != "-":
            raise InputError(f"{path}: COMPONENTS statement '{' '.join(tokens[:6])}' does not parse")
        name, master = tokens[1], tokens[2]
        place = None
        for index, word in enumerate(tokens):
            if word in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                try:
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orientation = tokens[index + 5]
                except (IndexError, ValueError):
                    raise InputError(f"{path}: placement of {name} does not parse") from None
                if orientation not in ORIENTATIONS:
                    raise InputError(f"{path}: {name} has orientation '{orientation}'")
                place = (x, y, orientation)
        definition["components"][name] = (master, place)


def read_nets(lines, path, definition):
    """Connections of every net. Routing after the first '+' is skipped line by line, since it is
    most of the file."""
    nets = definition["nets"]
    net = None
    in_routing = False
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if in_routing:
            if words[-1] == ";":
                net = None
                in_routing = False
            continue
        if net is None:
            if words[:2] == ["END", "NETS"]:
                return
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path}:{number}: NETS statement '{line.strip()[:60]}' does not parse")
            net = words[1]
            nets[net] = []
            words = words[2:]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                try:
                    close = words.index(")", index)
                except ValueError:
                    raise InputError(f"{path}:{number}: connection of net {net} does not close") from None
                if close - index < 3:
                    raise InputError(f"{path}:{number}: connection of net {net} does not parse")
                nets[net].append((words[index + 1], words[index + 2]))
                index = close + 1
            elif word == ";":
                net = None
                break
            elif word == "+":
                in_routing = words[-1] != ";"
                if not in_routing:
                    net = None
                break
            else:
                raise InputError(f"{path}:{number}: unexpected '{word}' in the connections of net {net}")
    raise InputError(f"{path}: NETS section has no END NETS")


def read_def(path, sections):
    if not os.path.isfile(path):
        raise InputError(f"DEF {path} does not exist")
    definition = {"path": path, "design": None, "units": None, "components": {}, "nets": {},
                  "declared": {}, "read": set()}
    readers = {"COMPONENTS": read_components, "NETS": read_nets}
    with open(path) as handle:
        lines = enumerate(handle, start=1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                definition["design"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                definition["units"] = int(words[3])
            elif words[0] in readers and words[0] in sections:
                try:
                    definition["declared"][words[0]] = int(words[1])
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: {words[0]} header does not parse") from None
                readers[words[0]](lines, path, definition)
                definition["read"].add(words[0])

    for key, what in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS")):
        if definition[key] is None:
            raise InputError(f"{path} has no {what} line")
    for section in sections:
        if section not in definition["read"]:
            raise InputError(f"{path} has no {section} section")
    for section, found in (("COMPONENTS", definition["components"]), ("NETS", definition["nets"])):
        if section in sections and len(found) != definition["declared"][section]:
            raise InputError(f"{path}: {section} declares {definition['declared'][section]} but "
                             f"{len(found)} were read")
    return definition


def parse_mix(words):
    mix = []
    for word in words.split():
        parts = word.split(":")
        if len(parts) != 3 or not parts[2].isdigit() or int(parts[2]) < 1:
            raise InputError(f"spare mix word '{word}' is not KIND:CELL:COUNT")
        if parts[0] == TIE_KIND or not re.fullmatch(r"[a-z][a-z0-9]*", parts[0]):
            raise InputError(f"spare kind '{parts[0]}' cannot be used in spare names")
        mix.append((parts[0], parts[1], int(parts[2])))
    if not mix:
        raise InputError("the spare mix is empty")
    if len({kind for kind, _, _ in mix}) != len(mix):
        raise InputError("the spare mix names a kind twice")
    return mix


def centre(place, size, units):
    x, y, orientation = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def percentile(ordered, share):
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


# One level

def check_level(path, clusters_expected, mix, tie_cell, bound, lef, say, uncounted=()):
    errors = []

    def error(text):
        errors.append(text)

    definition = read_def(path, ("COMPONENTS", "NETS"))
    level = definition["design"]
    units = definition["units"]
    components = definition["components"]
    mix_cell = {kind: cell for kind, cell, _ in mix}
    mix_count = {kind: count for kind, _, count in mix}
    for cell in list(mix_cell.values()) + [tie_cell]:
        if cell not in lef or lef[cell]["size"] is None:
            raise InputError(f"cell {cell} of the spare mix is not in the cell LEF")

    # Spares and ties by name
    spares = {}
    ties = {}
    logic = []
    left_out = []
    for name, (master, place) in components.items():
        if not name.startswith("spare_"):
            if master.startswith("sg13g2_") and not NOT_LOGIC.match(master):
                if any(fnmatch.fnmatchcase(name, glob) for glob in uncounted):
                    left_out.append(name)
                else:
                    logic.append((name, master, place))
            continue
        match = SPARE_NAME.match(name)
        if not match:
            error(f"{name} ({master}) has the spare prefix but is named neither spare_CC_KIND_I nor spare_CC_tie_I")
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if kind == TIE_KIND:
            expected = tie_cell
        elif kind in mix_cell:
            expected = mix_cell[kind]
            if index >= mix_count[kind]:
                error(f"{name}: kind {kind} has {mix_count[kind]} a cluster, numbered from 0 to {mix_count[kind] - 1}")
        else:
            error(f"{name} ({master}) is of kind '{kind}', which the spare mix does not name")
            continue
        if master != expected:
            error(f"{name} is a {master}, expected {expected}")
            continue
        if place is None:
            error(f"{name} is not placed")
        (ties if kind == TIE_KIND else spares)[name] = (cluster, kind, index, master, place)

    # Mix of every cluster
    found = {}
    for cluster, kind, _, _, _ in list(spares.values()) + list(ties.values()):
        found.setdefault(cluster, {}).setdefault(kind, 0)
        found[cluster][kind] += 1
    if len(found) != clusters_expected:
        error(f"{len(found)} clusters hold spare or tie cells, {clusters_expected} expected")
    for cluster in range(clusters_expected):
        if cluster not in found:
            error(f"cluster {cluster:02d} has no cells")
    for cluster in sorted(found):
        if cluster >= clusters_expected:
            error(f"cluster {cluster:02d} is beyond the {clusters_expected} clusters expected (00 to "
                  f"{clusters_expected - 1:02d})")
        for kind, cell, count in mix:
            have = found[cluster].get(kind, 0)
            if have != count:
                error(f"cluster {cluster:02d} has {have} of kind {kind} ({cell}), {count} expected")
        tie_numbers = sorted(index for (where, kind, index, _, _) in ties.values() if where == cluster)
        if not tie_numbers:
            error(f"cluster {cluster:02d} has no tie cell")
        elif tie_numbers != list(range(len(tie_numbers))):
            error(f"cluster {cluster:02d} numbers its ties {' '.join(map(str, tie_numbers))}, not from 0 without gaps")

    # Pins of spares and ties on nets
    pin_net = {}
    for net, connections in definition["nets"].items():
        for instance, pin in connections:
            if instance.startswith("spare_"):
                if instance not in components:
                    error(f"net {net} connects {instance} {pin}, which is not in COMPONENTS")
                elif (instance, pin) in pin_net:
                    error(f"{instance} {pin} is on nets {pin_net[(instance, pin)]} and {net}")
                pin_net[(instance, pin)] = net

    # Tie nets
    tie_of_net = {}
    for name, (cluster, _, index, master, _) in sorted(ties.items()):
        outputs = [(pin, pin_net[(name, pin)]) for pin in sorted(lef[master]["outputs"]) if (name, pin) in pin_net]
        if not outputs:
            error(f"{name} drives no net")
            continue
        for pin, net in outputs:
            if net in tie_of_net:
                error(f"net {net} is driven by both {tie_of_net[net]} and {name}")
                continue
            tie_of_net[net] = name
            if net != f"spare_{cluster:02d}_low_{index}":
                error(f"{name} {pin} drives net {net}, expected spare_{cluster:02d}_low_{index}")
    for net in definition["nets"]:
        if TIE_NET_NAME.match(net) and net not in tie_of_net:
            error(f"net {net} is named as a tie net but no spare tie drives it")

    tie_loads = {}
    for net, tie in sorted(tie_of_net.items()):
        loads = 0
        for instance, pin in definition["nets"][net]:
            if instance == tie:
                continue
            if instance == "PIN":
                error(f"tie net {net} connects port {pin}")
            elif instance in spares and pin in lef[spares[instance][3]]["inputs"]:
                loads += 1
            elif instance in spares or (instance.startswith("spare_") and instance not in ties):
                continue
            elif instance in ties:
                error(f"tie net {net} also connects tie {instance} {pin}")
            else:
                master = components.get(instance, ("not in COMPONENTS",))[0]
                error(f"tie net {net} connects {instance} {pin} ({master}), which is not a spare")
        tie_loads[net] = loads
        if loads == 0:
            error(f"tie net {net} has no spare input")
        elif loads > TIE_LOADS_MAX:
            error(f"tie net {net} has {loads} loads, at most {TIE_LOADS_MAX} allowed")

    # Inputs tied in their own cluster, outputs open
    for name, (cluster, _, _, master, _) in sorted(spares.items()):
        pins = lef[master]
        for pin in sorted(pins["inputs"]):
            net = pin_net.get((name, pin))
            if net is None:
                error(f"{name} input {pin} is not connected")
            elif net not in tie_of_net:
                error(f"{name} input {pin} is on net {net}, which no spare tie drives")
            elif ties[tie_of_net[net]][0] != cluster:
                error(f"{name} input {pin} is on net {net} of {tie_of_net[net]}, a tie of cluster "
                      f"{ties[tie_of_net[net]][0]:02d}")
        for pin in sorted(pins["outputs"]):
            if (name, pin) in pin_net:
                error(f"{name} output {pin} is connected to net {pin_net[(name, pin)]}")
    for (instance, pin), net in sorted(pin_net.items()):
        if instance in spares or instance in ties:
            master = components[instance][0]
            if pin not in lef[master]["inputs"] | lef[master]["outputs"]:
                error(f"{instance} has no signal pin {pin} ({master}), but net {net} connects it")

    # Cluster centres: the median of the spares' centres in x and in y, which a flip-flop that found
    # room only far from the rest of its cluster does not move
    places = {}
    for cluster, _, _, master, place in spares.values():
        if place is None:
            continue
        places.setdefault(cluster, []).append(centre(place, lef[master]["size"], units))
    centres = {cluster: (statistics.median(x for x, _ in points), statistics.median(y for _, y in points))
               for cluster, points in places.items()}
    for cluster in sorted(found):
        if cluster not in centres:
            error(f"cluster {cluster:02d} has no spare cell, so it has no centre")

    # Nearest cluster of every logic cell
    distances = []
    farthest = None
    for name, master, place in logic:
        if master not in lef or lef[master]["size"] is None:
            error(f"logic cell {name} is a {master}, which is not in the cell LEF")
            continue
        if place is None:
            error(f"logic cell {name} ({master}) is not placed")
            continue
        if not centres:
            continue
        x, y = centre(place, lef[master]["size"], units)
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
        distances.append(distance)
        if farthest is None or distance > farthest[0]:
            farthest = (distance, name, master, x, y, cluster)
    if not logic:
        error("the DEF holds no logic cell")
    elif not centres:
        error("no cluster has a spare cell, so no distance is measured")
    elif farthest and farthest[0] > bound:
        error(f"logic cell {farthest[1]} ({farthest[2]}) is {farthest[0]:.1f} um from the nearest cluster "
              f"centre ({farthest[5]:02d}), over the bound of {bound:g} um")

    # Level table
    say(f"Spare cells of {level}")
    say(f"  DEF: {path}")
    say(f"  clusters: {len(found)} found, {clusters_expected} expected")
    say("")
    say(f"  {'kind':<8}{'cell':<20}{'per cluster':>12}{'expected':>10}{'total':>8}")
    counts = {}
    for kind, cell, count in mix + [(TIE_KIND, tie_cell, None)]:
        per = [found[cluster].get(kind, 0) for cluster in sorted(found)] or [0]
        span = f"{min(per)}" if min(per) == max(per) else f"{min(per)}-{max(per)}"
        counts[kind] = sum(per)
        say(f"  {kind:<8}{cell:<20}{span:>12}{'-' if count is None else count:>10}{counts[kind]:>8}")
    per_cluster = sum(count for _, _, count in mix)
    say(f"  {'spares':<28}{'':>12}{per_cluster:>10}{len(spares):>8}")
    say("")
    loads = sorted(tie_loads.values())
    if loads:
        say(f"  tie nets: {len(loads)}, {loads[0]} to {loads[-1]} spare inputs each")
    logic_count = len(logic)
    share = 100 * len(spares) / (logic_count + len(spares)) if logic_count + len(spares) else 0.0
    say(f"  logic cells: {logic_count}, spares {share:.2f}% of logic and spare cells")
    if left_out:
        say(f"  cells that no cluster serves, left out of the distance and the count: {' '.join(sorted(left_out))}")
    if distances:
        ordered = sorted(distances)
        spread = "  ".join(f"p{rank} {percentile(ordered, rank):.1f}" for rank in PERCENTILES)
        say(f"  distance to the nearest cluster centre (um): {spread}  max {ordered[-1]:.1f}")
        distance, name, master, x, y, cluster = farthest
        say(f"  farthest logic cell: {name} ({master}) at ({x:.2f}, {y:.2f}), {distance:.1f} um from "
            f"cluster {cluster:02d}, bound {bound:g} um")
    say("")
    return {"level": level, "definition": definition, "counts": counts, "spares": len(spares),
            "logic": logic_count, "errors": [f"{level}: {text}" for text in errors]}


# Whole design

def design_table(parent, child, mix, tie_cell, say):
    instances = sum(1 for master, _ in parent["definition"]["components"].values() if master == child["level"])
    say(f"Spare cells of the whole design: {parent['level']} with {instances} instances of {child['level']}")
    say("")
    say(f"  {'kind':<8}{'cell':<20}{child['level']:>14}{parent['level']:>14}{'design':>10}")
    for kind, cell, _ in mix + [(TIE_KIND, tie_cell, None)]:
        total = instances * child["counts"][kind] + parent["counts"][kind]
        say(f"  {kind:<8}{cell:<20}{child['counts'][kind]:>14}{parent['counts'][kind]:>14}{total:>10}")
    spares = instances * child["spares"] + parent["spares"]
    logic = instances * child["logic"] + parent["logic"]
    say(f"  {'spares':<28}{child['spares']:>14}{parent['spares']:>14}{spares:>10}")
    say(f"  {'logic cells':<28}{child['logic']:>14}{parent['logic']:>14}{logic:>10}")
    share = 100 * spares / (logic + spares) if logic + spares else 0.0
    say(f"  spares: {share:.2f}% of the design's logic and spare cells")
    say("")
    if instances == 0:
        return [f"design: {parent['level']} holds no instance of {child['level']}"]
    return []


def check(args):
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    errors = []
    levels = []
    try:
        mix = parse_mix(args.mix)
        lef = read_lef(args.lef)
    except InputError as problem:
        errors.append(str(problem))
        mix = lef = None
    if lef is not None:
        for path, clusters in args.level:
            if not clusters.isdigit():
                errors.append(f"cluster count '{clusters}' of {path} is not a number")
                continue
            try:
                levels.append(check_level(path, int(clusters), mix, args.tie_cell, args.bound, lef, say,
                                          args.uncounted))
            except InputError as problem:
                errors.append(str(problem))
        for level in levels:
            errors.extend(level["errors"])
        if len(levels) == 2 and len(args.level) == 2:
            child, parent = levels
            errors.extend(design_table(parent, child, mix, args.tie_cell, say))

    for text in errors:
        say(f"ERROR {text}")
    checked = " and ".join(level["level"] for level in levels) or " and ".join(path for path, _ in args.level)
    say(f"{'FAIL' if errors else 'PASS'} spare cells of {checked}: {len(errors)} error{'' if len(errors) == 1 else 's'}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if errors else 0


# Spare list for ECO tools

def write_list(args):
    try:
        definition = read_def(args.definition, ("COMPONENTS",))
    except InputError as problem:
        print(f"spare list: {problem}", file=sys.stderr)
        return 1
    units = definition["units"]
    rows = []
    status = 0
    for name, (master, place) in definition["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or place is None:
            print(f"spare list: {name} ({master}) is {'not placed' if match else 'not a spare or tie name'}",
                  file=sys.stderr)
            status = 1
            continue
        key = (int(match.group(1)), match.group(2) == TIE_KIND, match.group(2), int(match.group(3)))
        x, y, orientation = place
        rows.append((key, f"{name} {master} {x / units:.3f} {y / units:.3f} {orientation} {match.group(1)}"))
    if not rows:
        print(f"spare list: {args.definition} holds no spare or tie cell", file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(f"# instance cell x_um y_um orientation cluster ({definition['design']})\n")
        for _, row in sorted(rows):
            handle.write(row + "\n")
    print(f"spare list: {len(rows)} cells of {definition['design']} in {args.output}")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="check the spares of one level, or of a block and its parent")
    checker.add_argument("--level", nargs=2, action="append", required=True, metavar=("DEF", "CLUSTERS"),
                         help="a level's DEF and its cluster count; given twice, the block first, then the "
                              "level that holds it, for the whole design's counts")
    checker.add_argument("--mix", required=True, help="KIND:CELL:COUNT words of one cluster")
    checker.add_argument("--tie-cell", default="sg13g2_tielo")
    checker.add_argument("--bound", type=float, required=True,
                         help="largest distance in um from a logic cell to the nearest cluster centre")
    checker.add_argument("--lef", default=os.environ.get("CELL_LEF"), help="cell LEF, $CELL_LEF by default")
    checker.add_argument("--uncounted", nargs="*", default=[], help="globs of cells that no cluster serves")
    checker.add_argument("--report")

    lister = commands.add_parser("list", help="write the spare and tie cells of a DEF with their placement")
    lister.add_argument("definition", metavar="DEF")
    lister.add_argument("output")

    args = parser.parse_args()
    if args.command == "check":
        if not args.lef:
            parser.error("no cell LEF: give --lef or set CELL_LEF")
        if len(args.level) > 2:
            parser.error("--level is given at most twice")
        sys.exit(check(args))
    sys.exit(write_list(args))


if __name__ == "__main__":
    main()
