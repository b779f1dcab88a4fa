#!/usr/bin/env python3
"""Signal and clock wire EM of one level, from the layout tool's net dump."""

import argparse
import bisect
import collections
import heapq
import math
import re
import sys
import time


class CheckError(Exception):
    pass


# Technology LEF: DC limits and the wire capacitance terms of each layer
def read_tech_lef(path):
    layers = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            line = line.split("#")[0].strip()
            match = re.match(r"LAYER\s+(\S+)", line)
            if match:
                layer = layers.setdefault(match.group(1), {})
                continue
            if line.startswith("END") or layer is None:
                if line.startswith("END"):
                    layer = None
                continue
            match = re.match(r"TYPE\s+(\S+)\s*;", line)
            if match:
                layer["type"] = match.group(1)
            match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if match:
                layer["dc"] = float(match.group(1))
            match = re.match(r"CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)\s*;", line)
            if match:
                layer["area_cap"] = float(match.group(1))
            match = re.match(r"EDGECAPACITANCE\s+([0-9.eE+-]+)\s*;", line)
            if match:
                layer["edge_cap"] = float(match.group(1))
    return layers


# Liberty pin capacitance in pF, the largest of every file, attribute and edge
def read_liberty(paths):
    caps = {}
    group_open = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([0-9.eE+-]+)\s*;")
    unit = re.compile(r"capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)")
    for path in paths:
        scale = None
        stack = []
        comment = False
        with open(path) as liberty:
            for number, line in enumerate(liberty, 1):
                if comment:
                    if "*/" not in line:
                        continue
                    line = line.split("*/", 1)[1]
                    comment = False
                line = re.sub(r"/\*.*?\*/", "", line)
                if "/*" in line:
                    line, comment = line.split("/*", 1)[0], True
                match = unit.search(line)
                if match:
                    scale = float(match.group(1)) * {"pf": 1.0, "ff": 1e-3}[match.group(2).lower()]
                match = group_open.match(line)
                if match:
                    stack.append((match.group(1), match.group(2).strip()))
                    line = line[match.end():]
                match = attribute.match(line)
                if match and stack and stack[-1][0] in ("pin", "bus"):
                    cells = [name for kind, name in stack if kind == "cell"]
                    if not cells:
                        raise CheckError(f"{path}:{number}: pin capacitance outside a cell")
                    if scale is None:
                        raise CheckError(f"{path}: capacitance before capacitive_load_unit")
                    key = (cells[-1], stack[-1][1])
                    caps[key] = max(caps.get(key, 0.0), float(match.group(2)) * scale)
                for character in line:
                    if character == "{":
                        stack.append(("", ""))
                    elif character == "}":
                        if not stack:
                            raise CheckError(f"{path}:{number}: unbalanced brace")
                        stack.pop()
        if stack:
            raise CheckError(f"{path}: {len(stack)} groups left open at the end")
    return caps


def pin_capacitance(caps, master, pin):
    if (master, pin) in caps:
        return caps[(master, pin)]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if (master, bus) in caps:
        return caps[(master, bus)]
    return None


def plain(name):
    return name.replace("\\", "")


# Sign-off's activity file: transitions per second of each net and pin
def read_activity(path):
    toggles = {}
    line_format = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    trailer = None
    with open(path) as activity:
        for number, line in enumerate(activity, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue

            # The file ends with the loop that hands every entry to the power analysis
            if trailer is not None or line.startswith("foreach {objects setter}"):
                trailer = (trailer or "") + line + "\n"
                continue
            match = line_format.match(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line '{line[:80]}'")
            try:
                value = float(match.group(2))
            except ValueError:
                raise CheckError(f"{path}:{number}: '{match.group(2)}' is not a number")
            toggles[plain(match.group(1))] = value
    if not toggles:
        raise CheckError(f"{path} holds no activity")
    if trailer is not None and (trailer.count("{") != trailer.count("}") or "set_power_pin_activity" not in trailer):
        raise CheckError(f"{path}: unparsed lines at its end, from '{trailer.splitlines()[0][:60]}'")
    return toggles


# Wire capacitance of every net in pF: ground capacitance once and coupling twice, for a neighbour
# that switches against it
def read_spef(path):
    names = {}
    wire_caps = {}
    cap_scale = None
    section = None
    net = None
    ground = coupling = 0.0
    units = {"PF": 1.0, "FF": 1e-3}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                cap_scale = float(fields[1]) * units[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "names"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if cap_scale is None:
                    raise CheckError(f"{path}: no *C_UNIT before the first net")
                net = plain(names.get(fields[1], fields[1]))
                ground = coupling = 0.0
                section = "net"
            elif head in ("*CONN", "*RES"):
                section = head
            elif head == "*CAP":
                section = "cap"
            elif head == "*END":
                wire_caps[net] = (ground + 2.0 * coupling) * cap_scale
                net = None
                section = None
            elif section == "cap":
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                else:
                    raise CheckError(f"{path}:{number}: unparsed capacitance line '{line.strip()}'")
            elif section == "names" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1]
            elif section in ("ports", "*CONN", "*RES", "names") or head.startswith("*") or head.startswith("//"):
                continue
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    if net is not None:
        raise CheckError(f"{path}: net {net} has no *END, the file is cut short")
    if not wire_caps:
        raise CheckError(f"{path} holds no net")
    return wire_caps


Net = collections.namedtuple("Net", "name kind period slew pins loads wires vias")


# The layout tool's dump: every signal and clock net with its pins, wires and vias
def read_dump(path):
    header = {}
    nets = []
    net = None
    done = None
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                head = fields[0]
                if head in ("level", "database", "dbu", "tech_lef", "parasitics") and net is None:
                    header[head] = fields[1]
                elif head == "liberty" and net is None and len(fields) == 2:
                    header.setdefault("liberty", []).append(fields[1])
                elif head == "net" and net is None and len(fields) == 5:
                    period = None if fields[3] == "-" else float(fields[3])
                    slew = None if fields[4] == "-" else float(fields[4])
                    net = Net(fields[1], fields[2], period, slew, [], {}, [], [])
                elif head == "pin" and net is not None and len(fields) in (6, 10):
                    role, name, key, master = fields[1:5]
                    shape = None
                    if len(fields) == 10:
                        shape = (fields[5], *map(int, fields[6:10]))
                    net.pins.append((role, name, key, master, shape))
                elif head == "load" and net is not None and len(fields) == 3:
                    net.loads[fields[1]] = float(fields[2])
                elif head == "wire" and net is not None and len(fields) == 8:
                    net.wires.append((fields[1], int(fields[2]), *map(int, fields[3:7]), fields[7]))
                elif head == "via" and net is not None and len(fields) == 7:
                    net.vias.append((fields[1], int(fields[2]), fields[3], fields[4], int(fields[5]), int(fields[6])))
                elif head == "end" and net is not None:
                    nets.append(net)
                    net = None
                elif head == "done" and net is None:
                    done = int(fields[1])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
    for key in ("level", "dbu", "tech_lef", "liberty"):
        if key not in header:
            raise CheckError(f"{path}: no '{key}' line")
    if done is None or net is not None:
        raise CheckError(f"{path} is cut short: no closing 'done' line")
    if done != len(nets):
        raise CheckError(f"{path} names {done} nets at its end but holds {len(nets)}")
    return header, nets


class Nodes:
    """Union-find over wire nodes and pins"""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent == key:
            return key
        root = self.find(parent)
        self.parent[key] = root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def inside(rect, x, y):
    return rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]


# Net graph: wires merged along their tracks and split at every point where something joins them,
# vias between their two layers, and every node in a pin shape merged into that pin
def net_graph(net, unit_caps):
    points = collections.defaultdict(set)
    tracks = collections.defaultdict(list)
    for layer, width, x0, y0, x1, y1, rule in net.wires:
        if x0 == x1 and y0 == y1:
            continue
        if x0 != x1 and y0 != y1:
            raise CheckError(f"net {net.name}: {layer} wire ({x0} {y0})-({x1} {y1}) is not Manhattan")
        if y0 == y1:
            tracks[(layer, "h", y0)].append((min(x0, x1), max(x0, x1), width, rule))
        else:
            tracks[(layer, "v", x0)].append((min(y0, y1), max(y0, y1), width, rule))
        points[layer].update({(x0, y0), (x1, y1)})
    for cut, cuts, bottom, top, x, y in net.vias:
        points[bottom].add((x, y))
        points[top].add((x, y))

    # Overlapping wires on one track are one piece of metal
    merged = {}
    for track, spans in tracks.items():
        spans.sort()
        pieces = []
        for low, high, width, rule in spans:
            if pieces and low < pieces[-1][1]:
                last = pieces[-1]
                pieces[-1] = [last[0], max(last[1], high), max(last[2], width), last[3] if last[3] != "-" else rule]
            else:
                pieces.append([low, high, width, rule])
        merged[track] = pieces

    # A pin shape that a wire crosses without ending in it is joined in the middle of the crossing
    shapes = [(name, shape) for role, name, key, master, shape in net.pins if shape is not None]
    for name, (layer, px0, py0, px1, py1) in shapes:
        for (track_layer, direction, at), pieces in merged.items():
            if track_layer != layer:
                continue
            if direction == "h" and not py0 <= at <= py1 or direction == "v" and not px0 <= at <= px1:
                continue
            span_low, span_high = (px0, px1) if direction == "h" else (py0, py1)
            for low, high, width, rule in pieces:
                low_cross, high_cross = max(low, span_low), min(high, span_high)
                if low_cross > high_cross:
                    continue
                along = (low_cross + high_cross) // 2
                points[layer].add((along, at) if direction == "h" else (at, along))

    # Split every piece at the points that lie on it
    on_line = collections.defaultdict(list)
    for layer, layer_points in points.items():
        for x, y in layer_points:
            on_line[(layer, "h", y)].append(x)
            on_line[(layer, "v", x)].append(y)
    for line_points in on_line.values():
        line_points.sort()
    edges = []
    for (layer, direction, at), pieces in merged.items():
        line_points = on_line[(layer, direction, at)]
        unit = unit_caps[layer]
        for low, high, width, rule in pieces:
            start = bisect.bisect_right(line_points, low)
            stop = bisect.bisect_left(line_points, high)
            stops = [low] + line_points[start:stop] + [high]
            for first, second in zip(stops, stops[1:]):
                if direction == "h":
                    ends = ((layer, first, at), (layer, second, at))
                else:
                    ends = ((layer, at, first), (layer, at, second))
                length = second - first
                edges.append(["wire", ends, layer, width, length, rule, length * unit(width)])

    # Vias stacked at one place on one cut are one via
    vias = {}
    for cut, cuts, bottom, top, x, y in net.vias:
        key = (cut, x, y)
        vias[key] = max(vias.get(key, (0,))[0], cuts), bottom, top
    for (cut, x, y), (cuts, bottom, top) in vias.items():
        edges.append(["via", ((bottom, x, y), (top, x, y)), cut, cuts, 0, "-", 0.0])

    nodes = Nodes()
    for layer, layer_points in points.items():
        for x, y in layer_points:
            nodes.find((layer, x, y))
    for name, (layer, px0, py0, px1, py1) in shapes:
        pin = ("pin", name)
        nodes.find(pin)
        for x, y in points.get(layer, ()):
            if px0 <= x <= px1 and py0 <= y <= py1:
                nodes.join(pin, (layer, x, y))
    for role, name, key, master, shape in net.pins:
        nodes.find(("pin", name))
    return edges, nodes


# Capacitance downstream of every wire and via, in pF, and the net's faults
def downstream(net, edges, nodes, wire_cap, pin_caps):
    faults = []
    drivers = sorted({name for role, name, key, master, shape in net.pins if role == "O"})
    if not drivers:
        drivers = sorted({name for role, name, key, master, shape in net.pins if role == "B"})
    if len(drivers) != 1:
        return None, [f"net {net.name}: {len(drivers)} drivers ({', '.join(drivers) or 'none'})"]
    root = nodes.find(("pin", drivers[0]))

    loads = collections.defaultdict(float)
    for node_key, value in pin_caps.items():
        loads[nodes.find(("pin", node_key))] += value
    weight = sum(edge[6] for edge in edges)
    for edge in edges:
        edge[6] = wire_cap * edge[6] / weight if weight > 0 else 0.0

    adjacent = collections.defaultdict(list)
    inner = []
    for index, edge in enumerate(edges):
        first, second = nodes.find(edge[1][0]), nodes.find(edge[1][1])
        if first == second:
            inner.append((index, first))
            continue
        adjacent[first].append((index, second))
        adjacent[second].append((index, first))

    parent = {root: None}
    depth = {root: 0}
    order = [root]
    loops = []
    tree_edge = set()
    for node in order:
        for index, other in adjacent[node]:
            if other not in parent:
                parent[other] = (index, node)
                depth[other] = depth[node] + 1
                order.append(other)
                tree_edge.add(index)
    reached = set(parent)
    for index, edge in enumerate(edges):
        first, second = nodes.find(edge[1][0]), nodes.find(edge[1][1])
        if first not in reached or second not in reached:
            faults.append(f"net {net.name}: {edge[2]} {edge[0]} at {edge[1][0][1:]} is not connected to the driver "
                          f"{drivers[0]}")
            break
        if first != second and index not in tree_edge:
            loops.append((index, first, second))
    for role, name, key, master, shape in net.pins:
        if nodes.find(("pin", name)) not in reached:
            faults.append(f"net {net.name}: pin {name} is not connected to the driver {drivers[0]}")
            break

    below = collections.defaultdict(float)
    for node in reversed(order):
        below[node] += loads[node]
        if parent[node] is not None:
            index, up = parent[node]
            below[up] += below[node] + edges[index][6]
    current_cap = [0.0] * len(edges)
    for node in order[1:]:
        index, up = parent[node]
        current_cap[index] = below[node] + edges[index][6]
    # Inside a pin shape a wire runs beside the pin's own metal, and takes all that enters the pin
    for index, node in inner:
        current_cap[index] = (below[node] if node != root else below[root]) + edges[index][6]

    # A loop shares the current of its highest node, which bounds every branch of it
    for index, first, second in loops:
        while depth[first] > depth[second]:
            first = parent[first][1]
        while depth[second] > depth[first]:
            second = parent[second][1]
        top_first, top_second = first, second
        while top_first != top_second:
            top_first, top_second = parent[top_first][1], parent[top_second][1]
        bound = below[top_first]
        for start in (nodes.find(edges[index][1][0]), nodes.find(edges[index][1][1])):
            node = start
            while node != top_first:
                step, up = parent[node]
                current_cap[step] = max(current_cap[step], bound)
                node = up
        current_cap[index] = max(current_cap[index], bound)
    return (current_cap, len(loops), below[root]), faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--spef", required=True, help="extraction whose capacitance is used")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty of blocks, beside the kit's")
    parser.add_argument("--voltage", type=float, required=True)
    parser.add_argument("--load-scale", type=float, default=1.25)
    parser.add_argument("--limit-share", type=float, default=0.6)
    parser.add_argument("--slew-share", type=float, default=0.6,
                        help="share of the swing between the timer's slew thresholds")
    parser.add_argument("--max-use", type=float, default=100.0)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    started = time.time()
    failures = []
    try:
        header, nets = read_dump(arguments.dump)
        layers = read_tech_lef(header["tech_lef"])
        wire_caps = read_spef(arguments.spef)
        activity = read_activity(arguments.activity)
        liberty_caps = read_liberty(header["liberty"] + arguments.liberty)
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    level = header["level"]
    dbu = float(header["dbu"])

    # Capacitance per DBU of length at a width in DBU, for sharing a net's wire capacitance
    unit_caps = {}
    for name, layer in layers.items():
        if layer.get("type") == "ROUTING":
            area, edge = layer.get("area_cap", 0.0), layer.get("edge_cap", 0.0)
            unit_caps[name] = lambda width, area=area, edge=edge: (area * width / dbu + 2.0 * edge) / dbu

    def limit_of(layer, size):
        if layer not in layers or "dc" not in layers[layer]:
            raise CheckError(f"layer {layer} has no DC current limit in {header['tech_lef']}")
        return layers[layer]["dc"] * size * arguments.limit_share

    rows = []
    missing_activity = []
    missing_spef = []
    missing_pin_caps = set()
    unrouted = []
    counts = collections.Counter()
    trunks = {}
    for net in nets:
        counts["nets"] += 1
        counts[f"{net.kind} nets"] += 1
        pin_names = {name for role, name, key, master, shape in net.pins}
        if not net.wires and not net.vias:
            if len(pin_names) > 1:
                unrouted.append(net.name)
            continue

        # Transitions per second: clocks at two a cycle, or more where the workload has more
        drivers = [pin for pin in net.pins if pin[0] == "O"]
        entries = [activity[plain(key)] for role, name, key, master, shape in net.pins if plain(key) in activity]
        driver_entries = [activity[plain(pin[2])] for pin in drivers if plain(pin[2]) in activity]
        if plain(net.name) in activity:
            entries.append(activity[plain(net.name)])
        if driver_entries:
            toggles = max(driver_entries)
        elif entries:
            toggles = max(entries)
        elif drivers and all(re.match(r"sg13g2_tie", pin[3]) for pin in drivers):
            toggles = 0.0
        else:
            toggles = None
            missing_activity.append(net.name)
        if net.kind == "clock":
            toggles = max(toggles or 0.0, 2.0 / (net.period * 1e-9))
        if plain(net.name) not in wire_caps:
            missing_spef.append(net.name)
            continue

        pin_caps = {}
        for role, name, key, master, shape in net.pins:
            if role == "O" or name in pin_caps:
                continue
            if master == "PORT":
                pin_caps[name] = net.loads.get(name, 0.0)
                continue
            value = pin_capacitance(liberty_caps, master, name.rsplit("/", 1)[1])
            if value is None:
                missing_pin_caps.add(f"{master}/{name.rsplit('/', 1)[1]}")
                value = 0.0
            pin_caps[name] = value

        try:
            edges, nodes = net_graph(net, unit_caps)
        except (CheckError, KeyError) as error:
            failures.append(f"net {net.name}: {error}")
            continue
        result, faults = downstream(net, edges, nodes, wire_caps[plain(net.name)], pin_caps)
        failures.extend(faults)
        if result is None:
            continue
        current_caps, loops, total_cap = result
        if loops:
            counts["nets with loops"] += 1
            counts["loops"] += loops
            failures.append(f"net {net.name}: its wires close {loops} loop{'s' if loops > 1 else ''}, so they form no tree")
        if toggles is None:
            continue

        trunk = any(wire[6] != "-" for wire in net.wires)

        # Charge of one transition, its average, and a triangular pulse over the full edge for RMS and peak
        for edge, cap in zip(edges, current_caps):
            kind, ends, layer, size, length, rule, _ = edge
            charge = arguments.load_scale * cap * 1e-12 * arguments.voltage
            average = charge * toggles * 1e3
            rms = peak = None
            if net.slew is not None and toggles > 0:
                ramp = net.slew * 1e-9 / arguments.slew_share
                peak = 2.0 * charge / ramp * 1e3
                rms = 2.0 * charge * math.sqrt(toggles / (3.0 * ramp)) * 1e3
            if kind == "wire":
                limit = limit_of(layer, size / dbu)
                place = f"({ends[0][1] / dbu:.3f} {ends[0][2] / dbu:.3f})-({ends[1][1] / dbu:.3f} {ends[1][2] / dbu:.3f})"
                shape = f"width {size / dbu:.2f}"
                counts["wire segments"] += 1
            else:
                limit = limit_of(layer, size)
                place = f"({ends[0][1] / dbu:.3f} {ends[0][2] / dbu:.3f})"
                shape = f"{size} cut{'s' if size > 1 else ''}"
                counts["vias"] += 1
            use = 100.0 * average / limit
            row = (use, average, limit, rms, peak, kind, layer, shape, place, net.name, net.kind, rule)
            rows.append(row)
            if trunk:
                worst = trunks.get(net.name, {})
                if use > worst.get(kind, (-1,))[0]:
                    worst[kind] = row
                trunks[net.name] = worst

    def line(row):
        use, average, limit, rms, peak, kind, layer, shape, place, name, net_kind, rule = row
        rms_text = f"{rms:9.4f}" if rms is not None else "      n/a"
        peak_text = f"{peak:9.4f}" if peak is not None else "      n/a"
        return (f"{use:7.2f}% {average:9.5f} {limit:8.4f} {rms_text} {peak_text}  {kind:4s} {layer:9s} {shape:11s} "
                f"{place:34s} {name} ({net_kind})")

    title = f"{'use':>8s} {'avg mA':>9s} {'limit mA':>8s} {'rms mA':>9s} {'peak mA':>9s}  kind layer     size        place"
    over = [row for row in rows if row[0] > arguments.max_use]
    if missing_activity:
        failures.append(f"{len(missing_activity)} nets without activity and not tied, such as {missing_activity[0]}")
    if missing_spef:
        failures.append(f"{len(missing_spef)} routed nets missing from {arguments.spef}, such as {missing_spef[0]}")
    if missing_pin_caps:
        failures.append(f"no Liberty capacitance for {len(missing_pin_caps)} pins, such as {sorted(missing_pin_caps)[0]}")
    if unrouted:
        failures.append(f"{len(unrouted)} nets with several pins and no wire, such as {unrouted[0]}")
    if not rows:
        failures.append("no wire or via was checked")
    if over:
        failures.append(f"{len(over)} wires and vias over {arguments.max_use:g}% of the derated limit")

    with open(arguments.report, "w") as report:
        print(f"signal and clock wire EM of {level}", file=report)
        print(f"layout {header.get('database')}", file=report)
        print(f"capacitance {arguments.spef}", file=report)
        print(f"transitions timed on {header.get('parasitics')}", file=report)
        print(f"activity {arguments.activity}", file=report)
        print(f"supply {arguments.voltage:g} V, load scale {arguments.load_scale:g}, limit "
              f"{100 * arguments.limit_share:g}% of the technology LEF's DC limit, use allowed "
              f"{arguments.max_use:g}%", file=report)
        print("method: each net is a tree of wire pieces and vias from its driver. A piece or via carries the charge of "
              "all capacitance beyond it, which is the net's wire capacitance from the extraction (ground once, "
              "coupling twice) shared out by length times the layer's LEF capacitance per um, and the largest "
              "Liberty capacitance over the corners of every receiver beyond it, with the constraints' load at ports. "
              "Average current = load scale x C x V x transitions per second, from the activity at the driver, and "
              "clock nets at two transitions per period of their clock at least. RMS and peak take a triangular pulse "
              "over the full edge, the driver's transition at fast divided by the slew threshold span "
              f"({arguments.slew_share:g}).", file=report)
        print("The kit gives DC limits alone, so RMS and peak currents are listed without a limit.", file=report)
        print("", file=report)
        print(f"{'layer':10s} {'DC limit':>10s} {'derated':>10s}", file=report)
        for name, layer in layers.items():
            if "dc" in layer:
                unit = "mA/um" if layer.get("type") == "ROUTING" else "mA/cut"
                print(f"{name:10s} {layer['dc']:10.3f} {layer['dc'] * arguments.limit_share:10.3f} {unit}", file=report)
        print("", file=report)
        for key in ("nets", "signal nets", "clock nets", "wire segments", "vias", "nets with loops", "loops"):
            print(f"{key}: {counts[key]}", file=report)
        print(f"nets without activity: {len(missing_activity)}", file=report)
        print(f"routed nets without parasitics: {len(missing_spef)}", file=report)
        print(f"wires and vias over {arguments.max_use:g}%: {len(over)}", file=report)
        print("", file=report)

        print(f"worst {arguments.worst} by use of the derated limit", file=report)
        print(title, file=report)
        for row in heapq.nlargest(arguments.worst, rows, key=lambda row: row[0]):
            print(line(row), file=report)
        print("", file=report)
        for net_kind in ("signal", "clock"):
            for kind in ("wire", "via"):
                chosen = [row for row in rows if row[10] == net_kind and row[5] == kind]
                if chosen:
                    print(f"worst {net_kind} {kind}: {line(max(chosen, key=lambda row: row[0]))}", file=report)
        print("", file=report)
        print(f"nets routed with a non-default rule (clock trunks): {len(trunks)}", file=report)
        for kind in ("wire", "via"):
            chosen = [worst[kind] for worst in trunks.values() if kind in worst]
            if chosen:
                print(f"worst trunk {kind}: {line(max(chosen, key=lambda row: row[0]))}", file=report)
        chosen = [row for row in rows if row[11] != "-"]
        if chosen:
            print(f"worst wire on the rule: {line(max(chosen, key=lambda row: row[0]))}", file=report)
        print(title, file=report)
        for name in sorted(trunks):
            for kind in ("wire", "via"):
                if kind in trunks[name]:
                    print(line(trunks[name][kind]), file=report)
        print("", file=report)
        for row in sorted(over, reverse=True):
            print(f"OVER {line(row)}", file=report)
        for failure in failures:
            print(f"FAIL {failure}", file=report)
        print(f"run time {time.time() - started:.0f} s", file=report)
        print(f"{level} {'FAIL' if failures else 'PASS'}", file=report)
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
