"""Glitch noise of a level's nets while their drivers hold them.

Every coupling injects Cc * Vdd / t_agg into the victim's RC network, whose driver node goes to
ground through the driver's holding resistance. The glitch at a receiver is the sum of those currents
times the transfer resistance to the receiver, capped at the charge-sharing level of the net.
"""

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np  # noqa: E402

# Receiver classes in report order; the first four are held to half the immunity
CLASSES = ("clock", "async", "clock_gate", "sram", "flop_data", "other")
HALF_CLASSES = ("clock", "async", "clock_gate", "sram")
CLASS_TITLES = {
    "clock": "clock nets and clock pins",
    "async": "asynchronous reset and set",
    "clock_gate": "clock-gate enables",
    "sram": "SRAM pins",
    "flop_data": "flip-flop data inputs",
    "other": "other receivers",
}
ASYNC_PINS = ("RESET_B", "SET_B")
CLOCK_GATE_CELLS = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_GATE_PINS = ("GATE", "SCE")
SRAM_CELLS = re.compile(r"^RM_IHPSG13_")

# The kit's tie cells have no timing arcs. Their output devices (tiehi PMOS 1.155 um, tielo NMOS
# 0.88 um, both 0.13 um long and fully on) are at least as wide as those of sg13g2_inv_1 (1.12 um
# and 0.74 um), so the inverter's holding resistance bounds theirs.
TIE_HOLDING_CELL = "sg13g2_inv_1"

TOP_ROWS = 10


class Failures:
    def __init__(self):
        self.items = defaultdict(list)

    def add(self, kind, text):
        self.items[kind].append(text)

    def count(self):
        return sum(len(texts) for texts in self.items.values())


# Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|(?:[^\s(){}:;,"\[]|\[[^\]]*\])+|[(){}:;,]', text)


def liberty_group(tokens, position):
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        if token == ";":
            position += 1
            continue
        name = token
        position += 1
        if position < len(tokens) and tokens[position] == ":":
            # A simple attribute is one token, and the kit's SRAM files leave out some semicolons
            group["attributes"][name] = tokens[position + 1].strip('"')
            position += 2
            continue
        if position >= len(tokens) or tokens[position] != "(":
            raise ValueError(f"unexpected token '{name}'")
        depth = 0
        arguments = []
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
                continue
            if token == ")":
                depth -= 1
                if depth == 0:
                    break
                continue
            if token != ",":
                arguments.append(token.strip('"'))
        if position < len(tokens) and tokens[position] == "{":
            child, position = liberty_group(tokens, position + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"][name] = arguments
    return group, position


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def holding_resistance(pin_group, templates, threshold_factor, cell, pin, failures):
    """Highest holding resistance of an output pin over its arcs, in ohm.

    A held output behaves as a resistance to its rail, and the output transition of a driver into a
    load grows as that resistance times the load. We take the slope of the transition against load,
    fitted over every load point at the smallest input slew, and divide it by ln((1 - lower) /
    (1 - upper)) of the library's slew thresholds. The switching transistor averages over saturation,
    so this is above the linear-region resistance of a held output.
    """
    highest = 0.0
    for timing in (group for group in pin_group["groups"] if group["type"] == "timing"):
        if "three_state" in timing["attributes"].get("timing_type", ""):
            continue
        for table in timing["groups"]:
            if table["type"] not in ("rise_transition", "fall_transition"):
                continue
            template = templates.get(table["arguments"][0] if table["arguments"] else "", {})
            variables = [template.get("variable_1"), template.get("variable_2")]
            indexes = [numbers(table["attributes"].get("index_1", template.get("index_1", []))),
                       numbers(table["attributes"].get("index_2", template.get("index_2", [])))]
            values = numbers(table["attributes"].get("values", []))
            if "total_output_net_capacitance" not in variables:
                failures.add("liberty", f"{cell}/{pin}: {table['type']} has no load axis")
                continue
            load_axis = variables.index("total_output_net_capacitance")
            loads = np.array(indexes[load_axis])
            if variables[1 - load_axis] is None or not indexes[1 - load_axis]:
                row = np.array(values)
            else:
                grid = np.array(values).reshape(len(indexes[0]), len(indexes[1]))
                row = grid[0, :] if load_axis == 1 else grid[:, 0]
            if len(row) != len(loads) or len(loads) < 2:
                failures.add("liberty", f"{cell}/{pin}: {table['type']} does not match its index")
                continue
            slope = np.polyfit(loads, row, 1)[0]
            highest = max(highest, slope * 1e3 / threshold_factor)
    return highest


def read_liberty(paths, failures):
    """Cells by name: output pins with holding resistance, input pins with their clock attribute."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            failures.add("input", f"Liberty file {path} does not exist")
            continue
        with open(path) as handle:
            tokens = liberty_tokens(handle.read())
        try:
            top, _ = liberty_group(tokens, 0)
        except (ValueError, IndexError) as error:
            failures.add("liberty", f"{path}: {error}")
            continue
        for library in top["groups"]:
            attributes = library["attributes"]
            capacitance_unit = attributes.get("capacitive_load_unit", ["1", "pf"])
            time_unit = attributes.get("time_unit", "1ns")
            if [item.lower() for item in capacitance_unit] != ["1", "pf"] or time_unit.lower() != "1ns":
                failures.add("liberty", f"{path}: units {capacitance_unit} and {time_unit}, not 1 pF and 1 ns")
                continue
            lower = float(attributes.get("slew_lower_threshold_pct_rise", 20)) / 100
            upper = float(attributes.get("slew_upper_threshold_pct_rise", 80)) / 100
            threshold_factor = math.log((1 - lower) / (1 - upper))
            templates = {}
            for group in library["groups"]:
                if group["type"] == "lu_table_template":
                    templates[group["arguments"][0]] = group["attributes"]
            for cell_group in (group for group in library["groups"] if group["type"] == "cell"):
                name = cell_group["arguments"][0]
                cell = {"outputs": {}, "inputs": {}}
                for pin_group in cell_group["groups"]:
                    if pin_group["type"] not in ("pin", "bus"):
                        continue
                    pin = re.sub(r"\[.*\]$", "", pin_group["arguments"][0])
                    direction = pin_group["attributes"].get("direction", "")
                    if direction == "output":
                        cell["outputs"][pin] = holding_resistance(pin_group, templates, threshold_factor,
                                                                  name, pin, failures)
                    elif direction == "input":
                        cell["inputs"][pin] = pin_group["attributes"].get("clock", "false") == "true"
                cells[name] = cell
    for tie in ("sg13g2_tiehi", "sg13g2_tielo"):
        if tie in cells and TIE_HOLDING_CELL in cells:
            for pin in cells[tie]["outputs"]:
                cells[tie]["outputs"][pin] = max(cells[TIE_HOLDING_CELL]["outputs"].values())
    return cells


# Parasitics

def read_spef(path, failures):
    """Nets of a SPEF file with their connections, capacitances and resistors, in farad and ohm."""
    spef = {"names": {}, "ports": {}, "nets": {}, "c_unit": None, "r_unit": None}
    if not os.path.exists(path):
        failures.add("input", f"parasitics {path} do not exist")
        return spef
    units = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
    names = spef["names"]
    section = "header"
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            try:
                if keyword == "*C_UNIT":
                    spef["c_unit"] = float(fields[1]) * units[fields[2].upper()]
                elif keyword == "*R_UNIT":
                    spef["r_unit"] = float(fields[1]) * units[fields[2].upper()]
                elif keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = keyword
                elif keyword == "*D_NET":
                    name = names.get(fields[1], fields[1]).replace("\\", "")
                    net = {"name": name, "id": fields[1], "total": float(fields[2]) * spef["c_unit"],
                           "pins": [], "ground": defaultdict(float), "couplings": [], "resistors": []}
                    spef["nets"][name] = net
                    section = "*D_NET"
                elif keyword == "*END":
                    net = None
                    section = "between"
                elif section == "header" and keyword.startswith("*"):
                    pass
                elif section == "*NAME_MAP" and len(fields) == 2 and keyword.startswith("*"):
                    names[keyword] = fields[1]
                elif section == "*PORTS" and len(fields) >= 2 and not keyword.startswith("*"):
                    spef["ports"][keyword.replace("\\", "")] = fields[1]
                elif section == "*CONN" and keyword in ("*P", "*I"):
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    net["pins"].append((fields[1], keyword, fields[2], cell))
                elif section == "*CAP" and len(fields) == 3:
                    net["ground"][fields[1]] += float(fields[2]) * spef["c_unit"]
                elif section == "*CAP" and len(fields) == 4:
                    net["couplings"].append((fields[1], fields[2], float(fields[3]) * spef["c_unit"]))
                elif section == "*RES" and len(fields) == 4:
                    net["resistors"].append((fields[1], fields[2], float(fields[3]) * spef["r_unit"]))
                else:
                    raise ValueError
            except (ValueError, IndexError, KeyError, TypeError):
                failures.add("spef", f"{path}:{number}: {line.strip()}")
    return spef


def display(spef, node):
    """A SPEF node with its mapped instance or net name."""
    if node.startswith("*"):
        head, _, tail = node.partition(":")
        return (spef["names"].get(head, head) + (":" + tail if tail else "")).replace("\\", "")
    return node.replace("\\", "")


def node_owners(spef):
    """The net of every pin and port node of the level."""
    owners = {}
    net_ids = {}
    for net in spef["nets"].values():
        net_ids[net["id"]] = net["name"]
        for node, _, _, _ in net["pins"]:
            owners[node] = net["name"]
    return owners, net_ids


def owner(node, owners, net_ids):
    if node in owners:
        return owners[node]
    head, _, tail = node.partition(":")
    if tail.isdigit() and head in net_ids:
        return net_ids[head]
    return None


# Inputs from the timer and the immunity table

def read_transitions(paths, failures):
    """Fastest transition of each net over the given runs, and its kind. A net that has no transition
    in any of them is held constant by case analysis in every mode, and comes back as None."""
    transitions = {}
    for path in paths:
        if not os.path.exists(path):
            failures.add("input", f"transition file {path} does not exist")
            continue
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    if len(fields) != 4 or fields[3] not in ("clock", "data"):
                        raise ValueError
                    fastest = float(fields[1]) * 1e-9
                    if fastest < 0:
                        raise ValueError
                except ValueError:
                    failures.add("input", f"{path}:{number}: {line.strip()}")
                    continue
                known, kind = transitions.get(fields[0], (None, "data"))
                if fastest > 0 and (known is None or fastest < known):
                    known = fastest
                transitions[fields[0]] = (known, "clock" if "clock" in (kind, fields[3]) else "data")
    return transitions


def read_immunity(path, failures):
    """Lowest immunity of each (cell, pin) in volt, over both held levels and the slow and fast corners."""
    rows = defaultdict(dict)
    if not os.path.exists(path):
        failures.add("input", f"immunity table {path} does not exist")
        return {}
    columns = ["cell", "pin", "corner", "held_low_v", "held_high_v", "method"]
    with open(path, newline="") as handle:
        lines = [(number, line) for number, line in enumerate(handle, 1) if line.strip() and not line.startswith("#")]
    if not lines or next(csv.reader([lines[0][1]])) != columns:
        failures.add("input", f"{path}: no header {','.join(columns)}")
        return {}
    for number, line in lines[1:]:
        fields = next(csv.reader([line]))
        try:
            corner = fields[2].split("_")[0]
            value = min(float(fields[3]), float(fields[4]))
            if len(fields) != len(columns) or value <= 0:
                raise ValueError
        except (ValueError, IndexError):
            failures.add("input", f"{path}:{number}: {line.strip()}")
            continue
        if corner in ("slow", "fast"):
            # a bus row (A_ADDR[8:0]) stands for each of its bits
            pins = [fields[1]]
            bus = re.match(r"^(.*)\[(\d+):(\d+)\]$", fields[1])
            if bus:
                first, last = sorted((int(bus.group(2)), int(bus.group(3))))
                pins = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + 1)]
            for pin in pins:
                key = (fields[0], pin)
                rows[key][corner] = min(value, rows[key].get(corner, value))
    return {key: min(corners.values()) for key, corners in rows.items() if len(corners) == 2}


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def immunity_of(immunity, cell, pin):
    if (cell, pin) in immunity:
        return immunity[(cell, pin)]
    return immunity.get((cell, bus_base(pin)))


# Boundary of a hardened block, written by its own run and read by the level above

def read_boundary(path, failures):
    boundary = {"input": defaultdict(list), "output": {}}
    if not os.path.exists(path):
        failures.add("input", f"block boundary {path} does not exist")
        return boundary
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                if fields[0] == "input" and len(fields) == 12:
                    boundary["input"][fields[1]].append({
                        "receiver": fields[2], "cell": fields[3], "class": fields[4], "immunity": float(fields[5]),
                        "glitch": float(fields[6]), "current": float(fields[7]), "source": float(fields[8]),
                        "coupling": float(fields[9]), "ground": float(fields[10]), "aggressor": fields[11]})
                elif fields[0] == "unused" and len(fields) == 2:
                    boundary["input"][fields[1]] = []
                elif fields[0] == "output" and len(fields) == 8:
                    boundary["output"][fields[1]] = {
                        "driver": fields[2], "source": float(fields[3]), "glitch": float(fields[4]),
                        "coupling": float(fields[5]), "ground": float(fields[6]), "aggressor": fields[7]}
                else:
                    raise ValueError
            except ValueError:
                failures.add("input", f"{path}:{number}: {line.strip()}")
    return boundary


# Transfer resistance

def transfer_rows(nodes, resistors, driver, holding, receivers, net_name, failures):
    """Rows Z(receiver, node) of the net's network with the driver node held through its resistance.

    A tree takes the resistance of the path that the two share from the driver, plus the holding
    resistance. A net with a loop solves its conductance matrix.
    """
    index = {node: position for position, node in enumerate(nodes)}
    count = len(nodes)
    adjacency = defaultdict(list)
    for first, second, value in resistors:
        adjacency[index[first]].append((index[second], value))
        adjacency[index[second]].append((index[first], value))

    # Order from the driver
    parent = [-1] * count
    path = [0.0] * count
    order = [index[driver]]
    seen = {index[driver]}
    for current in order:
        for neighbour, value in adjacency[current]:
            if neighbour in seen:
                continue
            seen.add(neighbour)
            parent[neighbour] = current
            path[neighbour] = path[current] + value
            order.append(neighbour)
    if len(seen) != count:
        lost = [nodes[position] for position in range(count) if position not in seen]
        failures.add("network", f"{net_name}: {len(lost)} nodes not connected to the driver (first {lost[0]})")
        return None
    # Parallel resistors and zero values go to the matrix as well
    loop = len(resistors) != count - 1 or any(value <= 0 for _, _, value in resistors)

    rows = {}
    if not loop:
        for receiver in receivers:
            on_path = set()
            position = index[receiver]
            while position >= 0:
                on_path.add(position)
                position = parent[position]
            shared = [0.0] * count
            for position in order:
                if position in on_path:
                    shared[position] = path[position]
                else:
                    shared[position] = shared[parent[position]]
            rows[receiver] = np.array(shared) + holding
        return rows

    conductance = np.zeros((count, count))
    for first, second, value in resistors:
        value = max(value, 1e-3)
        a, b = index[first], index[second]
        conductance[a, a] += 1 / value
        conductance[b, b] += 1 / value
        conductance[a, b] -= 1 / value
        conductance[b, a] -= 1 / value
    conductance[index[driver], index[driver]] += 1 / holding
    unit = np.zeros((count, len(receivers)))
    for column, receiver in enumerate(receivers):
        unit[index[receiver], column] = 1.0
    solved = np.linalg.solve(conductance, unit)
    for column, receiver in enumerate(receivers):
        rows[receiver] = solved[:, column]
    return rows


# Receivers

def receiver_class(cell, pin, kind, cells):
    if kind == "clock" or cells.get(cell, {}).get("inputs", {}).get(bus_base(pin)):
        return "clock"
    if SRAM_CELLS.match(cell):
        return "sram"
    if pin in ASYNC_PINS:
        return "async"
    if CLOCK_GATE_CELLS.match(cell) and pin in CLOCK_GATE_PINS:
        return "clock_gate"
    if pin == "D" and re.match(r"^sg13g2_s?df", cell):
        return "flop_data"
    return "other"


def analyse(arguments):
    failures = Failures()
    vdd = arguments.vdd
    cells = read_liberty(arguments.liberty, failures)
    spef = read_spef(arguments.spef, failures)
    filled = read_spef(arguments.fill_spef, failures)
    transitions = read_transitions(arguments.transitions, failures)
    immunity = read_immunity(arguments.immunity, failures)
    blocks = {}
    for block in arguments.block:
        name, _, path = block.partition("=")
        blocks[name] = read_boundary(path, failures)
    owners, net_ids = node_owners(spef)
    filled_totals = {name: net["total"] for name, net in filled["nets"].items()}

    boundary_cell = cells.get(arguments.boundary_driver, {}).get("outputs", {})
    if not boundary_cell:
        failures.add("liberty", f"boundary driver {arguments.boundary_driver} is not in the Liberty files")
    boundary_holding = max(boundary_cell.values()) if boundary_cell else 0.0

    # Constant nets driven by tie cells switch never, so they are victims but not aggressors
    constants = set()
    for net in spef["nets"].values():
        drivers = [cell for _, kind, direction, cell in net["pins"] if kind == "*I" and direction == "O"]
        if drivers and all(cell and cell.startswith("sg13g2_tie") for cell in drivers):
            constants.add(net["name"])

    # A cell whose outputs reach no receiver cannot pass a glitch on (spare cells, for one)
    loaded = set()
    for net in spef["nets"].values():
        if any((kind == "*P" and direction == "O") or (kind == "*I" and direction == "I" and (
                cell in blocks or cells.get(cell, {}).get("outputs"))) for _, kind, direction, cell in net["pins"]):
            loaded.update(node.partition(":")[0] for node, kind, direction, _ in net["pins"]
                          if kind == "*I" and direction == "O")
    unloaded = []

    missing_transitions = set()

    def aggressor_time(name):
        if name in constants:
            return None
        if name not in transitions:
            missing_transitions.add(name)
            return None
        return transitions[name][0]

    results = []
    boundary_lines = []
    unjudged = []
    for net in spef["nets"].values():
        name = net["name"]
        if name not in transitions and name not in constants:
            missing_transitions.add(name)
        kind = transitions.get(name, (None, "data"))[1]

        # Driver and holding resistance
        drivers = []
        errors = failures.count()
        for node, pin_kind, direction, cell in net["pins"]:
            if pin_kind == "*P" and direction == "I":
                drivers.append((node, boundary_holding, arguments.boundary_driver, None))
            elif pin_kind == "*I" and direction == "O":
                pin = node.partition(":")[2].replace("\\", "")
                if cell in blocks:
                    port = blocks[cell]["output"].get(pin)
                    if port is None:
                        failures.add("input", f"{name}: block {cell} has no boundary line for output {pin}")
                        continue
                    drivers.append((node, port["source"], f"{cell}/{port['driver']}", port))
                    continue
                holding = cells.get(cell, {}).get("outputs", {}).get(bus_base(pin))
                if not holding:
                    failures.add("liberty", f"{name}: no holding resistance for driver {cell}/{pin}")
                    continue
                drivers.append((node, holding, cell, None))
        if len(drivers) != 1:
            if not drivers and failures.count() == errors:
                failures.add("driver", f"{name}: no driver")
            elif drivers:
                failures.add("driver", f"{name}: {len(drivers)} drivers")
            continue
        driver, holding, driver_cell, block_output = drivers[0]

        # Couplings, by aggressor
        injected = defaultdict(float)
        by_aggressor = defaultdict(list)
        coupling_total = 0.0
        quiet_coupling = 0.0
        fastest_neighbour = None
        own_nodes = {node for node, _, _, _ in net["pins"]}
        for first, second, value in net["couplings"]:
            first_owner = owner(first, owners, net_ids)
            second_owner = owner(second, owners, net_ids)
            if first_owner == name:
                own, other, other_net = first, second, second_owner
            elif second_owner == name:
                own, other, other_net = second, first, first_owner
            else:
                failures.add("spef", f"{name}: coupling {display(spef, first)} {display(spef, second)} "
                             "has no node of the net")
                continue
            if other_net is None:
                failures.add("spef", f"{name}: coupling to {display(spef, other)}, which no net holds")
                continue
            own_nodes.add(own)
            time = aggressor_time(other_net)
            if time is None:
                quiet_coupling += value
                continue
            if fastest_neighbour is None or time < fastest_neighbour[1]:
                fastest_neighbour = (other_net, time)
            if value <= 0:
                continue
            current = value * vdd / time
            injected[own] += current
            by_aggressor[other_net].append((own, current))
            coupling_total += value

        # Floating fill allowance. A net without a switching neighbour takes it as ground capacitance.
        allowance = 0.0
        if name not in filled_totals:
            failures.add("input", f"{name}: not in the parasitics with fill")
        else:
            allowance = max(0.0, filled_totals[name] - net["total"])
        allowance_current = 0.0
        if allowance > 0 and fastest_neighbour is not None:
            allowance_current = allowance * vdd / fastest_neighbour[1]
        elif allowance > 0:
            quiet_coupling += allowance
            allowance = 0.0
        ground = sum(net["ground"].values()) + quiet_coupling

        # Receivers and boundary outputs
        receivers = []
        for node, pin_kind, direction, cell in net["pins"]:
            if pin_kind == "*P" and direction == "O":
                receivers.append((node, "port", None))
            elif pin_kind == "*I" and direction == "I":
                if cell in blocks:
                    receivers.append((node, "block", cell))
                elif cell not in cells:
                    failures.add("liberty", f"{name}: receiver cell {cell} is not in the Liberty files")
                elif cells[cell]["outputs"]:
                    receivers.append((node, "cell", cell))
        if not receivers:
            continue

        nodes = set(net["ground"]) | own_nodes | {driver}
        for first, second, _ in net["resistors"]:
            nodes.update((first, second))
        nodes.update(node for node, _, _ in receivers)
        nodes = sorted(nodes)
        rows = transfer_rows(nodes, net["resistors"], driver, holding, [node for node, _, _ in receivers],
                             name, failures)
        if rows is None:
            continue
        index = {node: position for position, node in enumerate(nodes)}
        current_vector = np.zeros(len(nodes))
        for node, current in injected.items():
            current_vector[index[node]] += current
        total_current = sum(injected.values())
        block_coupling = block_output["coupling"] if block_output else 0.0
        block_ground = block_output["ground"] if block_output else 0.0

        for node, receiver_kind, cell in receivers:
            row = rows[node]
            glitch = float(row @ current_vector) + allowance_current * row[index[node]]
            contributions = {aggressor: sum(row[index[own]] * current for own, current in couplings)
                             for aggressor, couplings in by_aggressor.items()}
            if allowance_current:
                key = f"fill:{fastest_neighbour[0]}"
                contributions[key] = contributions.get(key, 0.0) + allowance_current * row[index[node]]
            if block_output:
                glitch += block_output["glitch"]
                contributions[f"{driver_cell.split('/')[0]}:{block_output['aggressor']}"] = block_output["glitch"]
            dominant = max(contributions, key=contributions.get) if contributions else "-"
            coupling = coupling_total + allowance + block_coupling
            ground_total = ground + block_ground
            pin_name = display(spef, node)

            if receiver_kind == "port":
                boundary_lines.append(("output", pin_name, driver_cell, float(row[index[node]]), glitch,
                                       coupling, ground_total, dominant))
                unjudged.append((name, pin_name, min(glitch, charge_cap(vdd, coupling, ground_total))))
                continue

            if receiver_kind == "block":
                pin = node.partition(":")[2].replace("\\", "")
                inner = blocks[cell]["input"].get(pin)
                if inner is None:
                    failures.add("input", f"{name}: block {cell} has no boundary line for input {pin}")
                    continue
                instance = pin_name.partition(":")[0]
                for entry in inner:
                    # The block's own run held its port through the boundary driver. Every current
                    # injected inside leaves through the port, so the real source resistance raises
                    # each inner node by that current times the difference.
                    inner_glitch = entry["glitch"] + entry["current"] * (row[index[node]] - entry["source"])
                    parts = dict(contributions)
                    parts[f"{instance}:{entry['aggressor']}"] = inner_glitch
                    capped = min(glitch + inner_glitch, charge_cap(vdd, coupling + entry["coupling"],
                                                                   ground_total + entry["ground"]))
                    results.append(judge(name, f"{instance}/{entry['receiver']}",
                                         "clock" if kind == "clock" else entry["class"], capped, entry["immunity"],
                                         max(parts, key=parts.get), entry["cell"]))
                continue

            pin = node.partition(":")[2].replace("\\", "")
            value = immunity_of(immunity, cell, pin)
            receiver = receiver_class(cell, pin, kind, cells)
            capped = min(glitch, charge_cap(vdd, coupling, ground_total))
            if node.partition(":")[0] not in loaded:
                unloaded.append((name, pin_name, capped))
                continue
            if value is None:
                failures.add("immunity", f"{cell}/{pin}")
                continue
            results.append(judge(name, pin_name, receiver, capped, value, dominant, cell))

            ports = [port for port, pin_kind, direction, _ in net["pins"] if pin_kind == "*P" and direction == "I"]
            if ports:
                boundary_lines.append(("input", display(spef, ports[0]), pin_name, cell, receiver, value, glitch,
                                       total_current + allowance_current, holding, coupling, ground_total, dominant))

    # Inputs of the level that reach no judged receiver, so that the level above knows them
    written = {line[1] for line in boundary_lines if line[0] == "input"}
    for port, direction in spef["ports"].items():
        if direction == "I" and port not in written:
            boundary_lines.append(("unused", port))

    for missing in sorted(missing_transitions):
        failures.add("transition", missing)
    return results, failures, boundary_lines, unjudged, unloaded, boundary_holding, spef["c_unit"] or 0.0


def charge_cap(vdd, coupling, ground):
    total = coupling + ground
    return vdd * coupling / total if total > 0 else 0.0


def judge(net, receiver, receiver_class_name, glitch, immunity, aggressor, cell):
    limit = immunity / 2 if receiver_class_name in HALF_CLASSES else immunity
    return {"net": net, "receiver": receiver, "class": receiver_class_name, "glitch": glitch, "limit": limit,
            "ratio": glitch / limit, "aggressor": aggressor, "cell": cell}


# Report

def write_report(arguments, results, failures, unjudged, unloaded, boundary_holding, capacitance_unit):
    lines = [
        f"glitch check of {arguments.level}",
        "",
        f"parasitics without fill: {arguments.spef}",
        f"capacitance: as that file gives it, at {capacitance_unit * 1e12:g} pF a unit",
        f"floating fill allowance: each net's total capacitance with fill above its total without, from "
        f"{arguments.fill_spef}, added as one more coupling at each receiver's own node to the net's "
        "fastest neighbour",
        f"aggressor transitions: fastest driver slew of {', '.join(arguments.transitions)}",
        f"immunity: {arguments.immunity}, lowest of held low and held high at slow and fast",
        "holding resistance: slope of output transition against load at the smallest input slew, over "
        "ln((1 - lower) / (1 - upper)) of the library's slew thresholds, highest arc and edge at slow",
        f"level inputs: held by {arguments.boundary_driver} ({boundary_holding:.0f} ohm)",
        "quiet nets: tie nets, held through sg13g2_inv_1's resistance, with their couplings counted as ground",
        f"supply: {arguments.vdd:g} V",
        "glitch = min(sum Cc * Vdd / t_agg * Z(receiver, coupling), Vdd * Cc / (Cc + Cground))",
        "limit: half the immunity on clock, asynchronous set and reset, clock-gate enable and SRAM pins, "
        "the full immunity elsewhere",
    ]
    for block in arguments.block:
        lines.append(f"hardened block boundary: {block}")
    lines.append("")

    misses = []
    over_total = 0
    for name in CLASSES:
        members = sorted((item for item in results if item["class"] == name), key=lambda item: -item["ratio"])
        over = [item for item in members if item["ratio"] > 1]
        over_total += len(over)
        misses.extend(over)
        worst = f", worst ratio {members[0]['ratio']:.3f}" if members else ""
        lines.append(f"class {name} ({CLASS_TITLES[name]}): {len(members)} receivers, {len(over)} over the limit{worst}")
        if name == "flop_data" and over:
            lines.append("these misses need the timer's windows to show that each settles before its capture window opens")
        lines.append(f"  {'net':48} {'receiver':44} {'glitch V':>9} {'limit V':>8} {'ratio':>6}  aggressor")
        for item in members[:TOP_ROWS]:
            lines.append(f"  {item['net']:48} {item['receiver']:44} {item['glitch']:9.4f} {item['limit']:8.4f} "
                         f"{item['ratio']:6.3f}  {item['aggressor']}")
        lines.append("")

    if unjudged:
        worst = max(unjudged, key=lambda item: item[2])
        lines.append(f"output ports, received outside the level and not judged here: {len(unjudged)}, "
                     f"highest {worst[2]:.4f} V at {worst[1]}")
    if unloaded:
        worst = max(unloaded, key=lambda item: item[2])
        lines.append(f"receivers whose cell drives nothing, not judged: {len(unloaded)}, highest {worst[2]:.4f} V "
                     f"at {worst[1]} ({worst[0]})")
    lines.append(f"every receiver over its limit: {arguments.misses}")
    lines.append("")

    for kind, texts in sorted(failures.items.items()):
        title = {"immunity": "receiver kinds missing from the immunity table",
                 "transition": "nets missing from the transition file",
                 "spef": "unparsed parasitics", "driver": "nets without a single driver",
                 "input": "input errors", "liberty": "Liberty errors",
                 "network": "broken networks"}.get(kind, kind)
        unique = sorted(set(texts))
        lines.append(f"ERROR {title}: {len(unique)}")
        for text in unique[:20]:
            lines.append(f"  {text}")
    passed = over_total == 0 and failures.count() == 0 and len(results) > 0
    if not results:
        lines.append("ERROR no receiver was checked")
    lines.append(f"receivers over the limit: {over_total}")
    lines.append(f"{'PASS' if passed else 'FAIL'} {arguments.level} glitch")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(arguments.misses, "w") as handle:
        handle.write("# class net receiver glitch_V limit_V ratio aggressor\n")
        for item in misses:
            note = " settling_by_timing_window_not_shown" if item["class"] == "flop_data" else ""
            handle.write(f"{item['class']} {item['net']} {item['receiver']} {item['glitch']:.4f} {item['limit']:.4f} "
                         f"{item['ratio']:.3f} {item['aggressor']}{note}\n")
    return passed


def write_boundary(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("# input PORT RECEIVER CELL CLASS IMMUNITY_V GLITCH_V CURRENT_A SOURCE_OHM COUPLING_F GROUND_F "
                     "AGGRESSOR\n# output PORT DRIVER SOURCE_OHM GLITCH_V COUPLING_F GROUND_F AGGRESSOR\n# unused PORT\n")
        for line in lines:
            fields = [f"{value:.6g}" if isinstance(value, float) else str(value) for value in line]
            handle.write(" ".join(fields) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--spef", required=True, help="parasitics without fill")
    parser.add_argument("--fill-spef", required=True, help="parasitics with grounded fill, for the allowance")
    parser.add_argument("--liberty", nargs="+", required=True, help="slow-corner Liberty files")
    parser.add_argument("--transitions", nargs="+", required=True)
    parser.add_argument("--immunity", required=True)
    parser.add_argument("--vdd", type=float, default=1.32)
    parser.add_argument("--boundary-driver", default="sg13g2_buf_4")
    parser.add_argument("--block", action="append", default=[], help="CELL=BOUNDARY of a hardened block")
    parser.add_argument("--boundary", help="write this level's boundary for the level above")
    parser.add_argument("--report", required=True)
    parser.add_argument("--misses", help="every receiver over its limit; beside the report by default")
    arguments = parser.parse_args()
    if not arguments.misses:
        arguments.misses = os.path.join(os.path.dirname(arguments.report), "misses.txt")

    results, failures, boundary_lines, unjudged, unloaded, boundary_holding, capacitance_unit = analyse(arguments)
    # The level above must not read a boundary from a run that could not read its own inputs
    if arguments.boundary:
        if failures.count() == 0:
            write_boundary(arguments.boundary, boundary_lines)
        elif os.path.exists(arguments.boundary):
            os.remove(arguments.boundary)
    passed = write_report(arguments, results, failures, unjudged, unloaded, boundary_holding, capacitance_unit)
    with open(arguments.report) as handle:
        text = handle.read()
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
