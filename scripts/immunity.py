#!/usr/bin/env python3
"""Noise immunity of the receiving pin kinds of the layout netlists, from DC transfers in ngspice."""

import argparse
import csv
import itertools
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

# Corner name: model section, supply in V, temperature in C
CORNERS = {
    "slow": ("mos_ss", 1.08, 125.0),
    "fast": ("mos_ff", 1.32, -40.0),
}
SWEEP_STEP = 0.002
RAIL_FRACTION = 0.1
TABLE_COLUMNS = ["cell", "pin", "corner", "held_low_v", "held_high_v", "method"]
SUPPLIES = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!", "0"}


class ImmunityError(Exception):
    pass


# Liberty

def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    token = re.compile(r'\s*(?:(/\*.*?\*/)|(\\\n)|(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;|(\}))',
                       re.S)
    root = ("library", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            raise ImmunityError(f"Liberty line {line}: cannot parse '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(3):
            group = (match.group(3), match.group(4).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6).strip().strip('"')
        elif match.group(9):
            stack.pop()
    return root


def liberty_cells(path, wanted):
    """Input pins, output functions and kind of each wanted cell of a Liberty file."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for start in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text, re.M):
        name = start.group(1)
        if name not in wanted:
            continue
        depth = 0
        end = start.end() - 1
        for end in range(start.end() - 1, len(text)):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
        cell = liberty_groups(text[start.start():end + 1])[3][0]
        inputs, functions, classes = [], {}, {}
        sequential = False
        for kind, pin, attributes, children in cell[3]:
            if kind in ("ff", "latch", "statetable"):
                sequential = True
                for key in ("clear", "preset"):
                    for signal in re.findall(r"\w+", attributes.get(key, "")):
                        classes[signal] = "reset/set"
            if kind == "bus":
                direction = attributes.get("direction")
                if direction == "input":
                    inputs.append(pin)
                continue
            if kind != "pin":
                continue
            if attributes.get("direction") == "input":
                inputs.append(pin)
                if attributes.get("clock") == "true":
                    classes.setdefault(pin, "clock")
                if attributes.get("clock_gate_clock_pin") == "true":
                    classes[pin] = "clock"
                if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true":
                    classes[pin] = "clock-gate enable"
            elif attributes.get("direction") == "output" and "function" in attributes:
                functions[pin] = attributes["function"]
        if "clock_gating_integrated_cell" in cell[2]:
            sequential = True
        cells[name] = {"inputs": inputs, "functions": functions, "sequential": sequential, "classes": classes}
    return cells


def sram_liberty_inputs(path, name):
    """Input pins and buses of a macro. Its Liberty leaves out some semicolons, so we only read directions."""
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(name), text):
        raise ImmunityError(f"{path} has no cell {name}")
    inputs = [match.group(1) for match in
              re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bdirection\s*:\s*\"?(\w+)", text)
              if match.group(2) == "input"]
    if not inputs:
        raise ImmunityError(f"{path}: no input pin of {name} found")
    return {name: {"inputs": inputs, "functions": {}, "sequential": True, "classes": {}}}


def evaluate(expression, values):
    """Value of a Liberty function (! * + ^ and parentheses) for 0/1 inputs."""
    tokens = re.findall(r"\w+|[!*+^()&|']", expression)
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = alternatives()
            position += 1
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    def product():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value &= primary()
        return value

    def exclusive():
        nonlocal position
        value = product()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value ^= product()
        return value

    def alternatives():
        nonlocal position
        value = exclusive()
        while position < len(tokens) and tokens[position] in ("+", "|"):
            position += 1
            value |= exclusive()
        return value

    result = alternatives()
    if position != len(tokens):
        raise ImmunityError(f"function '{expression}' does not parse")
    return result


# Netlists

def netlist_receivers(paths, known):
    """(master, pin) of every connected input of a known master in the Verilog netlists."""
    receivers = set()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    for path in paths:
        if not os.path.exists(path):
            raise ImmunityError(f"netlist {path} does not exist")
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        count = 0
        for statement in text.split(";"):
            match = instance.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            master = match.group(1)
            if master not in known:
                continue
            count += 1
            for pin, net in connection.findall(match.group(3)):
                if net.strip() and pin in known[master]["inputs"]:
                    receivers.add((master, pin))
        if count == 0:
            raise ImmunityError(f"netlist {path} has no instance of a kit cell")
    return receivers


def spice_subcircuits(path):
    """Ports, transistors and instances of each subcircuit of a SPICE or CDL file."""
    with open(path) as handle:
        lines = []
        for raw in handle:
            raw = raw.rstrip("\n")
            if raw.startswith("+") and lines:
                lines[-1] += " " + raw[1:]
            else:
                lines.append(raw)
    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*") or words[0].startswith("$"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {"ports": words[2:], "devices": [], "instances": [], "text": [line]}
            subcircuits[words[1]] = current
            continue
        if current is None:
            continue
        current["text"].append(line)
        if keyword == ".ends":
            current = None
        elif keyword[0] in "mx":
            fields = [word for word in words if "=" not in word and word != "/"]
            model = fields[-1]
            if model in ("sg13_lv_nmos", "sg13_lv_pmos") and len(fields) >= 6:
                kind = "n" if model.endswith("nmos") else "p"
                current["devices"].append((words[0], kind, fields[1], fields[2], fields[3]))
            elif keyword[0] == "x":
                current["instances"].append((words[0], model, fields[1:-1]))
    return subcircuits


def stage_nodes(cell, pin):
    """Output nodes of the stages whose transistors have the pin as gate.

    A stage output is a node on the channels of both an n and a p device. Nodes on one type only are
    inside a series stack, so we go on through them to the stage output.
    """
    by_node = {}
    for device in cell["devices"]:
        for node in (device[2], device[4]):
            by_node.setdefault(node, []).append(device)
    outputs = set()
    seen = set()
    queue = [device for device in cell["devices"] if device[3] == pin]
    while queue:
        device = queue.pop()
        if device[0] in seen:
            continue
        seen.add(device[0])
        for node in (device[2], device[4]):
            if node in SUPPLIES or node == pin:
                continue
            kinds = {other[1] for other in by_node[node]}
            if len(kinds) == 2:
                outputs.add(node)
            else:
                queue.extend(other for other in by_node[node] if other[1] == device[1])
    return sorted(outputs)


def trace_sram_pin(subcircuits, master, net, path=""):
    """(subcircuit, local pin, instance path) of each first stage that a net of master reaches."""
    cell = subcircuits[master]
    found = []
    if any(device[3] == net for device in cell["devices"]):
        found.append((master, net, path or master))
    for name, child, nets in cell["instances"]:
        if child not in subcircuits:
            raise ImmunityError(f"subcircuit {child} of {master} is not in the SRAM netlist")
        ports = subcircuits[child]["ports"]
        if len(ports) != len(nets):
            raise ImmunityError(f"instance {name} of {child} in {master}: {len(nets)} nets for {len(ports)} ports")
        for port, local in zip(ports, nets):
            if local == net:
                found.extend(trace_sram_pin(subcircuits, child, port, f"{path}/{name}" if path else name))
    return found


# Decks

def gate_inputs(cell):
    """Ports that reach transistor gates and no channel, the inputs of a cell without Liberty."""
    gates = {device[3] for device in cell["devices"]}
    channels = {node for device in cell["devices"] for node in (device[2], device[4])}
    return [port for port in cell["ports"] if port in gates and port not in channels and port not in SUPPLIES]


def output_cases(liberty, pin):
    """Side-input assignments that make an output depend on the pin, for a combinational cell."""
    cases = []
    sides = [other for other in liberty["inputs"] if other != pin]
    for output, function in sorted(liberty["functions"].items()):
        for bits in itertools.product((0, 1), repeat=len(sides)):
            values = dict(zip(sides, bits))
            if evaluate(function, {**values, pin: 0}) != evaluate(function, {**values, pin: 1}):
                cases.append({"node": output, "sides": values, "start": None})
    return cases


def stage_cases(cell, pin, inputs):
    """Every state of the other inputs, with the stage node started at either rail.

    The node may sit in a latch loop (a reset that acts on the master latch, the clock gate's
    latch), where the DC solution depends on the stored value. Starting the node at each rail in
    turn covers both stored values, and a state in which the pin does not move the node is dropped
    later.
    """
    cases = []
    sides = [other for other in inputs if other != pin]
    for node in stage_nodes(cell, pin):
        for bits in itertools.product((0, 1), repeat=len(sides)):
            for start in (0, 1):
                cases.append({"node": node, "sides": dict(zip(sides, bits)), "start": start})
    return cases


def write_deck(path, title, corner, subcircuit_lines, subcircuit_name, ports, pin, cases, include):
    section, supply, temperature = CORNERS[corner]
    models = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/ngspice/models/cornerMOSlv.lib")
    lines = [f"* {title}", f".temp {temperature}", f".lib {models} {section}"]
    if include:
        lines.append(f".include {include}")
    else:
        lines.extend(subcircuit_lines)
    lines += [f"vdd vdd 0 {supply}", f"vhigh high 0 {supply}", "vin in 0 0"]
    probes = []
    for index, case in enumerate(cases):
        nets = []
        for port in ports:
            if port == pin:
                nets.append("in")
            elif port in ("VDD", "VDD!", "VDDARRAY!"):
                nets.append("vdd")
            elif port in ("VSS", "VSS!"):
                nets.append("0")
            elif port in case["sides"]:
                nets.append("high" if case["sides"][port] else "0")
            else:
                nets.append(f"n{index}_{port}".replace("!", ""))
        lines.append(f"x{index} {' '.join(nets)} {subcircuit_name}")
        if case["node"] in ports:
            probe = nets[ports.index(case["node"])]
        else:
            probe = f"x{index}.{case['node']}"
        if case["start"] is not None:
            lines.append(f".nodeset v({probe})={supply if case['start'] else 0}")
        probes.append(f"v({probe})")
    osdi = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/ngspice/osdi")
    folder = os.path.dirname(path)
    lines += [".control", "pre_set num_threads=1", f"pre_osdi {osdi}/psp103.osdi", f"pre_osdi {osdi}/psp103_nqs.osdi", "set wr_singlescale", "set wr_vecnames",
              f"dc vin 0 {supply} {SWEEP_STEP}", f"wrdata {folder}/rise.txt {' '.join(probes)}",
              f"dc vin {supply} 0 -{SWEEP_STEP}", f"wrdata {folder}/fall.txt {' '.join(probes)}",
              "quit 0", ".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_sweep(path, columns):
    if not os.path.exists(path):
        raise ImmunityError(f"{path} was not written")
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if len(header) != columns + 1:
            raise ImmunityError(f"{path}: {len(header) - 1} columns in the header, {columns} expected")
        for number, line in enumerate(handle, 2):
            fields = line.split()
            try:
                values = [float(field) for field in fields]
            except ValueError:
                raise ImmunityError(f"{path}:{number}: '{line.strip()}' does not parse")
            if len(values) != columns + 1:
                raise ImmunityError(f"{path}:{number}: {len(values)} columns, {columns + 1} expected")
            rows.append(values)
    if not rows:
        raise ImmunityError(f"{path} holds no sweep")
    return rows


def immunity_of(glitch, node, supply):
    """Glitch at which the node leaves its starting rail by a tenth of the supply, or reaches unity
    gain if that comes first, with the criterion that gave it.

    Glitches are in volts from the held rail, so a net held high that falls to 0.8 V at 1.08 V has
    a glitch of 0.28 V. None where the node does not start at a rail or never reaches the other one,
    since the pin does not control it in that state.
    """
    margin = RAIL_FRACTION * supply
    start = node[0]
    if start > supply - margin:
        rail = supply
    elif start < margin:
        rail = 0.0
    else:
        return None
    if max(abs(value - rail) for value in node) < supply - margin:
        return None
    departure = None
    for index in range(1, len(node)):
        if abs(node[index] - rail) >= margin:
            before, after = abs(node[index - 1] - rail), abs(node[index] - rail)
            departure = glitch[index - 1] + (margin - before) / (after - before) * (glitch[index] - glitch[index - 1])
            break
    gain_point = None
    previous_gain = 0.0
    for index in range(1, len(node)):
        gain = abs(node[index] - node[index - 1]) / (glitch[index] - glitch[index - 1])
        if gain >= 1.0:
            middle = (glitch[index] + glitch[index - 1]) / 2
            if index > 1 and gain > previous_gain:
                earlier = (glitch[index - 1] + glitch[index - 2]) / 2
                middle = earlier + (1.0 - previous_gain) / (gain - previous_gain) * (middle - earlier)
            gain_point = middle
            break
        previous_gain = gain
    if gain_point is not None and gain_point < departure:
        return gain_point, "unity gain"
    return departure, "10% of supply"


def describe(case):
    sides = " ".join(f"{name}={value}" for name, value in sorted(case["sides"].items())) or "no side input"
    if case["start"] is None:
        return sides
    return f"{sides} started at {case['start']}"


# Kinds and runs

def collect_kinds(arguments):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    cell_liberty = os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    sram_liberty = os.path.join(kit, f"sg13g2_sram/lib/{arguments.sram}_slow_1p08V_125C.lib")
    cell_spice = os.path.join(kit, "sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    sram_cdl = os.path.join(kit, f"sg13g2_sram/cdl/{arguments.sram}.cdl")
    for path in (cell_liberty, sram_liberty, cell_spice, sram_cdl):
        if not os.path.exists(path):
            raise ImmunityError(f"kit file {path} does not exist")

    with open(cell_liberty) as handle:
        names = set(re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', handle.read(), re.M))
    liberty = liberty_cells(cell_liberty, names)
    liberty.update(sram_liberty_inputs(sram_liberty, arguments.sram))
    receivers = netlist_receivers(arguments.netlists, liberty)
    cells = spice_subcircuits(cell_spice)
    sram = spice_subcircuits(sram_cdl)

    kinds = []
    skipped = []
    for master, pin in sorted(receivers):
        if arguments.only and f"{master}/{pin}" not in arguments.only:
            continue
        if master == arguments.sram:
            continue
        if master not in cells:
            raise ImmunityError(f"{master} is not in {cell_spice}")
        cell = cells[master]
        if not any(device[3] == pin for device in cell["devices"]):
            skipped.append(f"{master} {pin}: no transistor gate on the pin, not a receiver")
            continue
        info = liberty[master]

        # The output of a flop or clock gate does not follow its inputs at DC, so we take the node
        # that the pin's own transistors drive, in every state of the other inputs. A glitch that
        # moves that node is one the cell can sample, and the states where the stage is cut off
        # (a D input with the scan mux on SCD, say) drop out because the node does not move.
        if info["sequential"]:
            cases = stage_cases(cell, pin, info["inputs"])
            method = "first stage"
        else:
            cases = output_cases(info, pin)
            method = "output"
        if not cases:
            raise ImmunityError(f"{master} {pin}: no state in which the pin moves a node")
        kinds.append({"cell": master, "pin": pin, "class": info["classes"].get(pin, "data"), "method": method,
                      "subcircuit": master, "ports": cell["ports"], "stage_pin": pin, "cases": cases,
                      "include": cell_spice, "lines": None})

    # SRAM inputs: each bus bit traced to the stages it reaches, bits with the same stages in one row
    sram_pins = sorted(pin for master, pin in receivers if master == arguments.sram)
    top = sram[arguments.sram]
    groups = {}
    for pin in sram_pins:
        bits = [port for port in top["ports"] if port == pin or port.startswith(pin + "<")]
        if not bits:
            raise ImmunityError(f"{arguments.sram} pin {pin} is not a port of its CDL subcircuit")
        for bit in bits:
            stages = trace_sram_pin(sram, arguments.sram, bit)
            if not stages:
                raise ImmunityError(f"{arguments.sram} pin {bit} reaches no transistor gate")
            key = (pin, tuple(sorted({(stage[0], stage[1]) for stage in stages})))
            groups.setdefault(key, []).append(bit)
    # A bus whose bits all reach the same stages takes one row under its own name, else each bit
    # has a row of its own
    split = {pin for pin, _ in groups if sum(1 for other, _ in groups if other == pin) > 1}
    named = []
    for (pin, stages), bits in sorted(groups.items()):
        if pin in split:
            named.extend((f"{pin}[{bit[len(pin) + 1:-1]}]", stages) for bit in bits)
        else:
            named.append((pin, stages))
    for name, stages in named:
        if arguments.only and f"{arguments.sram}/{name}" not in arguments.only:
            continue
        for subcircuit, local in stages:
            leaf = sram[subcircuit]
            if leaf["instances"]:
                raise ImmunityError(f"{arguments.sram} {name}: first stage in {subcircuit}, which holds instances")
            inputs = gate_inputs(leaf)
            if local not in inputs or len(inputs) > 5:
                raise ImmunityError(f"{arguments.sram} {name}: first stage {subcircuit} has inputs {inputs}")
            cases = stage_cases(leaf, local, inputs)
            kinds.append({"cell": arguments.sram, "pin": name, "class": "SRAM", "method": f"first stage {subcircuit} {local}",
                          "subcircuit": subcircuit, "ports": leaf["ports"], "stage_pin": local, "cases": cases,
                          "include": None, "lines": cdl_to_spice(leaf["text"])})
    return kinds, skipped


def cdl_to_spice(lines):
    """A CDL leaf cell for ngspice: the kit's MOS models are subcircuits, so M becomes X."""
    converted = []
    for line in lines:
        words = line.split()
        if words[0][0].lower() == "m":
            words[0] = "x" + words[0]
            words = [word for word in words if not word.lower().startswith(("nrd=", "nrs="))]
        converted.append(" ".join(words))
    return converted


def simulate(kind, corner, cases, folder, simulator, timeout):
    """Per case and side, the immunity with its criterion, or None where the pin moves nothing."""
    folder = os.path.abspath(folder)
    os.makedirs(folder, exist_ok=True)
    for stale in ("rise.txt", "fall.txt"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    deck = os.path.join(folder, "deck.sp")
    write_deck(deck, f"{kind['cell']} {kind['pin']} {corner}", corner, kind["lines"], kind["subcircuit"],
               kind["ports"], kind["stage_pin"], cases, kind["include"])
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        result = subprocess.run(simulator.split() + ["-b", deck], cwd=folder, env=environment, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ImmunityError(f"{deck}: ngspice stopped after the time-out of {timeout:g} s")
    except OSError as error:
        raise ImmunityError(f"{deck}: ngspice does not start: {error}")
    with open(os.path.join(folder, "ngspice.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.search(r"\berror\b|could not find|unknown|singular|not converge|aborted|failed", line, re.I)
              and not re.search(r"gmin stepping failed", line, re.I)]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else f"exit {result.returncode}"
        raise ImmunityError(f"{deck}: ngspice error: {detail.strip()}")
    supply = CORNERS[corner][1]
    expected = int(round(supply / SWEEP_STEP)) + 1
    figures = []
    sweeps = {}
    for side, name in (("low", "rise.txt"), ("high", "fall.txt")):
        rows = read_sweep(os.path.join(folder, name), len(cases))
        if len(rows) != expected:
            raise ImmunityError(f"{folder}/{name}: {len(rows)} sweep points, {expected} expected")
        sweeps[side] = rows
    for index, case in enumerate(cases):
        entry = {}
        for side, rows in sweeps.items():
            glitch = [row[0] if side == "low" else supply - row[0] for row in rows]
            entry[side] = immunity_of(glitch, [row[index + 1] for row in rows], supply)
        figures.append((case, entry))
    return figures


def run(arguments):
    started = time.time()
    kinds, skipped = collect_kinds(arguments)
    if not kinds:
        raise ImmunityError("no receiving pin kind found")
    for line in skipped:
        print(f"not a receiver: {line}")
    print(f"receiving pin kinds: {len(kinds)} ({sum(len(kind['cases']) for kind in kinds)} states), "
          f"corners: {' '.join(arguments.corners)}")

    # Sequential stages run one state to a deck. Every instance of a deck iterates until the slowest
    # converges, so the 96 states of a scan flop's reset took 400 s in one deck and about 100 s apart.
    jobs = []
    for kind in kinds:
        stem = re.sub(r"[^\w.-]", "_", f"{kind['cell']}__{kind['pin']}__{kind['subcircuit']}_{kind['stage_pin']}")
        groups = [[case] for case in kind["cases"]] if kind["method"] != "output" else [kind["cases"]]
        for corner in arguments.corners:
            for number, cases in enumerate(groups):
                folder = os.path.join(arguments.work, stem, corner if len(groups) == 1 else f"{corner}_{number:03d}")
                jobs.append((kind, corner, cases, folder))
    failures = []
    results = {}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [(pool.submit(simulate, kind, corner, cases, folder, arguments.simulator, arguments.timeout), kind, corner) for kind, corner, cases, folder in jobs]
        for future, kind, corner in futures:
            try:
                results.setdefault((id(kind), corner), []).extend(future.result())
            except ImmunityError as error:
                failures.append(str(error))
    for failure in sorted(failures)[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more decks")
    if failures:
        sys.stdout.flush()
        raise ImmunityError(f"{len(failures)} of {len(jobs)} decks failed")

    # One row per pin kind and corner, the worst of its states; an SRAM pin that reaches several
    # stages takes the worst of them
    rows = {}
    for kind in kinds:
        for corner in arguments.corners:
            key = (kind["cell"], kind["pin"], corner)
            entry = rows.setdefault(key, {"class": kind["class"], "low": None, "high": None})
            for side in ("low", "high"):
                measured = [(figures[side], case) for case, figures in results[(id(kind), corner)] if figures[side]]
                if not measured:
                    raise ImmunityError(f"{kind['cell']} {kind['pin']} {corner}: the pin moves no probed node "
                                        f"from a rail when held {side}")
                (value, criterion), case = min(measured, key=lambda item: item[0][0])
                if entry[side] is None or value < entry[side][0]:
                    if kind["method"] == "output":
                        where = f"output {case['node']}"
                    elif kind["cell"] == arguments.sram:
                        where = f"{kind['method']} node {case['node']}"
                    else:
                        where = f"first stage {case['node']}"
                    entry[side] = (value, f"{side} {criterion} at {where} ({describe(case)})")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
    with open(arguments.table, "w", newline="") as handle:
        handle.write("# Generated by scripts/immunity.py from ngspice runs of the kit's cells; "
                     "make immunity-table writes it again\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(TABLE_COLUMNS)
        for (cell, pin, corner), entry in sorted(rows.items()):
            writer.writerow([cell, pin, corner, f"{entry['low'][0]:.4f}", f"{entry['high'][0]:.4f}",
                             f"{entry['low'][1]}; {entry['high'][1]}"])

    print("lowest immunity by pin class (V, held low / held high):")
    for corner in arguments.corners:
        for pin_class in ("clock", "reset/set", "clock-gate enable", "SRAM", "data"):
            members = [(key, entry) for key, entry in rows.items() if key[2] == corner and entry["class"] == pin_class]
            if not members:
                print(f"  {corner} {pin_class}: no receiver")
                continue
            low = min(members, key=lambda member: member[1]["low"][0])
            high = min(members, key=lambda member: member[1]["high"][0])
            print(f"  {corner} {pin_class}: {low[1]['low'][0]:.4f} ({low[0][0]} {low[0][1]}) / "
                  f"{high[1]['high'][0]:.4f} ({high[0][0]} {high[0][1]})")
    print(f"rows: {len(rows)}, decks: {len(jobs)}, run time: {time.time() - started:.0f} s")


def read_table(path):
    if not os.path.exists(path):
        raise ImmunityError(f"table {path} does not exist")
    with open(path, newline="") as handle:
        numbered = [(number, line) for number, line in enumerate(handle, 1) if not line.startswith("#")]
    if not numbered:
        raise ImmunityError(f"{path} holds no header")
    rows = list(csv.reader(line for _, line in numbered))
    if rows[0] != TABLE_COLUMNS:
        raise ImmunityError(f"{path}:{numbered[0][0]}: header {','.join(rows[0])}, expected {','.join(TABLE_COLUMNS)}")
    table = {}
    for (number, _), row in zip(numbered[1:], rows[1:]):
        if len(row) != len(TABLE_COLUMNS):
            raise ImmunityError(f"{path}:{number}: {len(row)} fields, {len(TABLE_COLUMNS)} expected")
        values = []
        for field in row[3:5]:
            try:
                values.append(float(field))
            except ValueError:
                raise ImmunityError(f"{path}:{number}: '{field}' is not a number")
        if tuple(row[:3]) in table:
            raise ImmunityError(f"{path}:{number}: a second row for {' '.join(row[:3])}")
        table[tuple(row[:3])] = (values, row[5])
    if not table:
        raise ImmunityError(f"{path} holds no row")
    return table


def compare(arguments):
    new = read_table(arguments.new)
    committed = read_table(arguments.committed)
    failures = 0
    for key in sorted(set(new) | set(committed)):
        name = " ".join(key)
        if key not in new:
            print(f"MISSING {name}: in {arguments.committed}, not measured")
            failures += 1
            continue
        if key not in committed:
            print(f"MISSING {name}: measured, not in {arguments.committed}")
            failures += 1
            continue
        for column, measured, expected in zip(("held_low_v", "held_high_v"), new[key][0], committed[key][0]):
            if abs(measured - expected) > arguments.tolerance:
                print(f"DIFFERS {name} {column}: {measured:.4f} V measured, {expected:.4f} V committed")
                failures += 1
        if new[key][1] != committed[key][1]:
            print(f"note {name}: method '{new[key][1]}' measured, '{committed[key][1]}' committed")
    print(f"compared {len(committed)} committed rows with {len(new)} measured, "
          f"{failures} over {arguments.tolerance * 1000:g} mV apart or missing")
    if failures:
        raise ImmunityError("the measured table differs from the committed one")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    measure = commands.add_parser("run")
    measure.add_argument("netlists", nargs="+")
    measure.add_argument("--table", required=True)
    measure.add_argument("--work", required=True)
    measure.add_argument("--sram", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    measure.add_argument("--jobs", type=int, default=4)
    measure.add_argument("--corners", nargs="+", default=sorted(CORNERS))
    measure.add_argument("--section", action="append", default=[], metavar="CORNER=SECTION")
    measure.add_argument("--only", nargs="*", metavar="CELL/PIN")
    measure.add_argument("--timeout", type=float, default=600, help="seconds for one deck")
    measure.add_argument("--simulator", default="ngspice")
    check = commands.add_parser("compare")
    check.add_argument("new")
    check.add_argument("committed")
    check.add_argument("--tolerance", type=float, default=0.001)
    arguments = parser.parse_args()
    try:
        if "PDK_ROOT" not in os.environ:
            raise ImmunityError("PDK_ROOT is not set")
        if arguments.command == "run":
            for setting in arguments.section:
                corner, _, section = setting.partition("=")
                if corner not in CORNERS or not section:
                    raise ImmunityError(f"--section {setting}: expected CORNER=SECTION with a corner of {sorted(CORNERS)}")
                CORNERS[corner] = (section,) + CORNERS[corner][1:]
            for corner in arguments.corners:
                if corner not in CORNERS:
                    raise ImmunityError(f"unknown corner {corner}")
            run(arguments)
        else:
            compare(arguments)
    except ImmunityError as error:
        print(f"ERROR {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
