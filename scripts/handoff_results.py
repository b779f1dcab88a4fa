#!/usr/bin/env python3
"""Hand-off files of one level from its sign-off run and the own checks: EM, test results and notes."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import textwrap

CORNERS = {
    "slow_1p08V_125C": ("slow", "slow corner (1.08 V, 125 C)", "maximum"),
    "typ_1p20V_25C": ("typ", "typical corner (1.2 V, 25 C)", "typical"),
    "fast_1p32V_m40C": ("fast", "fast corner (1.32 V, -40 C)", "minimum"),
}
MODES = {"func": "functional (BIST included)", "shift": "scan shift"}


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return path


def read_lines(path):
    with open(need(path)) as handle:
        return handle.read().splitlines()


def read_report(run):
    path = need(os.path.join(run, "report.json"))
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise InputError(f"{path}: {error}") from None


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_file(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 100) + [""]


# A path of the run's command lines, from the project's root where it lies below it
def short_path(path):
    for root, name in ((os.getcwd(), ""), (os.path.realpath("build"), "build")):
        if path.startswith(root + "/"):
            return os.path.join(name, path[len(root) + 1:])
    return path


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise InputError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def commit_lines():
    head = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    if not changes:
        return [f"Written at commit {head}, with a clean working tree."]
    return [f"Written at commit {head}, with {len(changes)} uncommitted changes in the working tree:"] + \
        [f"  {change}" for change in changes]


# EM

EM_ROW = re.compile(r"(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(\d+)%\s+(\S+) (.*)$")
WIRE_PLACE = re.compile(r"\((\S+) (\S+)\)-\((\S+) (\S+)\) width ([0-9.]+) um$")
VIA_PLACE = re.compile(r"at \((\S+) (\S+)\), (\d+) cuts$")


def cut_layers(tech_lef):
    order = []
    current = None
    for line in read_lines(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s*TYPE\s+(\w+)", line)
        if match and current:
            order.append((current, match.group(1)))
            current = None
    pairs = {}
    for index, (name, kind) in enumerate(order):
        if kind != "CUT":
            continue
        below = [layer for layer, other in order[:index] if other == "ROUTING"]
        above = [layer for layer, other in order[index + 1:] if other == "ROUTING"]
        if below and above:
            pairs[name] = {below[-1], above[0]}
    if not pairs:
        raise InputError(f"{tech_lef} has no cut layer between routing layers")
    return pairs


def read_em_report(path):
    lines = read_lines(path)
    if len(lines) < 3 or not lines[0].startswith("current files: ") or not lines[1].split()[:2] == ["layer", "worst"]:
        raise InputError(f"{path}: does not begin with the current files and the table's header")
    files = lines[0][len("current files: "):].split(", ")
    rows, over, unmatched, allowed = [], [], None, None
    for number, line in enumerate(lines[2:], start=3):
        match = EM_ROW.match(line)
        if match:
            layer, worst, limit, use, place_layer, place = match.groups()
            if place_layer != layer:
                raise InputError(f"{path}:{number}: the place is on {place_layer}, the row is {layer}")
            rows.append({"layer": layer, "worst": float(worst), "limit": float(limit), "use": int(use), "place": place})
        elif line.startswith("segments not found on the supply wires: "):
            unmatched = line
        elif line.startswith("use allowed: "):
            allowed = line
        elif line.startswith("OVER "):
            over.append(line)
        else:
            raise InputError(f"{path}:{number}: '{line}' does not parse")
    if not rows or unmatched is None or allowed is None:
        raise InputError(f"{path}: no layer rows, no count of unmatched segments or no use allowed")
    return files, rows, over, unmatched, allowed


# The rail of a worst place: the current file that holds the segment, or for a via, a resistor
# between its two routing layers that starts at the place
def find_rail(row, currents, pairs):
    wire = WIRE_PLACE.match(row["place"])
    via = VIA_PLACE.match(row["place"])
    found = []
    for rail, segments in currents.items():
        for layer_a, xa, ya, layer_b, xb, yb, _ in segments:
            if wire and layer_a == layer_b == row["layer"] and [xa, ya, xb, yb] == list(wire.groups()[:4]):
                found.append(rail)
                break
            if via and {layer_a, layer_b} == pairs.get(row["layer"]) and [xa, ya] == list(via.groups()[:2]):
                found.append(rail)
                break
    if not (wire or via):
        raise InputError(f"the place '{row['place']}' does not parse")
    if len(found) != 1:
        raise InputError(f"{row['layer']} at '{row['place']}' lies on {len(found)} rails' current files")
    return found[0]


def em(args):
    files, rows, over, unmatched, allowed = read_em_report(args.report)
    pairs = cut_layers(args.tech_lef)
    currents = {}
    for path in files:
        lines = read_lines(path)
        rail = os.path.basename(path).split(".")[0]
        segments = []
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split(",")
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: '{line}' does not parse")
            segments.append(fields)
        currents[rail] = segments

    out = [f"Supply EM of {args.level} at 1.25 times the sign-off current", ""]
    out += paragraph(f"""
        From {args.report}, written by scripts/check_em.tcl ({args.target}) on the current files of the
        sign-off run, {', '.join(files)}. The limit is 60% of the technology LEF's DCCURRENTDENSITY
        AVERAGE. The current is the density times the wire's width, or times the cut count of a via
        array, at 1.25 times the sign-off current, as the check judged it. The check's report does not
        name the rail, so it is taken from the current file that holds the segment, or for a via the
        resistor between its two routing layers that starts at the place. Layers without a row carry no
        supply current in those files.""")
    out += [f"{'layer':<10} {'rail':<5} {'use':>4}  {'worst':>8} {'limit':>8} {'unit':<6} {'current mA':>10}  place (um)"]
    for row in rows:
        rail = find_rail(row, currents, pairs)
        wire = WIRE_PLACE.match(row["place"])
        if wire:
            unit, current = "mA/um", row["worst"] * float(wire.group(5))
            place = f"{row['layer']} ({wire.group(1)}, {wire.group(2)}) to ({wire.group(3)}, {wire.group(4)}), " \
                    f"{wire.group(5)} um wide"
        else:
            via = VIA_PLACE.match(row["place"])
            unit, current = "mA/cut", row["worst"] * int(via.group(3))
            place = f"{row['layer']} array of {via.group(3)} cuts at ({via.group(1)}, {via.group(2)})"
        out.append(f"{row['layer']:<10} {rail:<5} {row['use']:>3}%  {row['worst']:8.4f} {row['limit']:8.4f} {unit:<6} "
                   f"{current:10.4f}  {place}")
    out += ["", allowed, unmatched]
    out += over or ["No wire or via is over the use allowed."]
    write_file(args.out, out)


# Test results

SIMULATOR_LINE = re.compile(r"(- |SIGNOFF\b|$)")
TOOL_NOTE = re.compile(r"[\w./-]+:(\d+:)? (note|warning): ")


def tests(args):
    report = read_report(args.run)
    gatesim = report.get("checks", {}).get("gatesim")
    if gatesim is None:
        raise InputError(f"{args.run}/report.json has no check gatesim")
    items = [item for item in gatesim["items"] if item["name"].startswith("final/test=bist")]
    if not items:
        raise InputError(f"{args.run}/report.json has no netlist run of a BIST test")
    final_dir = os.path.join(args.run, "gatesim", "final")
    build_command = " ".join(read_lines(os.path.join(final_dir, "build.log.cmd")))
    sources = [short_path(path) for path in re.findall(r"(\S+\.s?v)\b", build_command)]
    models = [short_path(path) for line in read_lines(os.path.join(final_dir, "models.sv"))
              for path in re.findall(r'^`include "([^"]+)"', line)]

    out = [f"BIST and scan results of {args.level} on its final netlist", ""]
    out += commit_lines() + ["", "BIST", ""]
    out += paragraph(f"""
        The results are the sign-off command's netlist simulations, from {args.run}/report.json (check
        gatesim, items final/test=bist*) and the logs in {final_dir}/. Sign-off {report.get('version')}
        gave the run the verdict {report.get('verdict')}. Each test runs from three random start states
        (seed1 to seed3) and from all ones. Cells are modelled from Liberty without delays, and the SRAM
        macros by {', '.join(models) or 'their RTL'} (included by gatesim/final/models.sv).""")
    if args.block_rtl:
        out += paragraph(f"""
            Note that sign-off simulates a hardened block at the top as its RTL. The top's final netlist
            ran with {args.block_rtl} from the sources below, not with the block's netlist, which is
            simulated in the block's own sign-off run.""")
    out += ["The bench was compiled from these sources (gatesim/final/build.log.cmd):"]
    out += [f"  {source}" for source in sources]
    out += ["", f"{'item':<62} {'status':<7} text"]
    out += [f"{item['name']:<62} {item['status']:<7} {item['text']}" for item in items]
    out += ["", "Result lines of each run, the simulator's own lines left out:"]
    for item in items:
        pattern = os.path.join(glob.escape(final_dir), f"run.{glob.escape(item['name'][len('final/'):])}.*.log")
        logs = sorted(glob.glob(pattern))
        if not logs:
            raise InputError(f"{final_dir} holds no log of {item['name']}")
        for log in logs:
            out.append(f"  {os.path.basename(log)}")
            out += [f"    {line}" for line in read_lines(log) if not SIMULATOR_LINE.match(line)]

    if args.bist_logs:
        out += ["", "BIST on the netlists of both levels", ""]
        out += paragraph(f"""
            The own BIST check ({args.bist_target}) runs the same bench runs on the top's final netlist with
            the sector's final netlist under it, from an all-ones start and from random two-state starts
            with seeds 1 to 3, in the project's simulator. Each log must end with the bench's pass line.""")
        for log in args.bist_logs:
            lines = read_lines(log)
            if not lines or lines[-1] != "BENCH PASS":
                raise InputError(f"{log} does not end with BENCH PASS")
            out.append(f"  {log}")
            out += [f"    {line}" for line in lines if not SIMULATOR_LINE.match(line) and not TOOL_NOTE.match(line)]

    chains = read_lines(args.scan_chains)
    shift = read_lines(args.scan_log)
    if "SCAN SHIFT DONE" not in shift:
        raise InputError(f"{args.scan_log} has no line SCAN SHIFT DONE")
    for line in chains:
        match = re.match(r"chain (\d+): (\d+) flops$", line)
        if not match:
            raise InputError(f"{args.scan_chains}: '{line}' does not parse")
        if not any(re.match(rf"chain {match.group(1)} length {match.group(2)}: 0 of \d+ bits wrong$", result)
                   for result in shift):
            raise InputError(f"{args.scan_log} has no clean shift of chain {match.group(1)} through {match.group(2)} flops")
    out += ["", "Scan shift", ""]
    out += paragraph(f"""
        The own scan shift check ({args.scan_target}) shifts random bits through every chain of the
        netlists below at 25 MHz, with scan_en and scan_mode high, in a four-state simulation, and counts
        the bits that come out wrong once the chain's length has passed.""")
    out += [f"  {path} (sha256 {file_sum(path)})" for path in args.scan_netlists]
    out += ["", f"Chains ({args.scan_chains}):"] + [f"  {line}" for line in chains]
    out += ["", f"Result lines ({args.scan_log}):"] + [f"  {line}" for line in shift]

    out += [""] + paragraph("""
        Sign-off's record of the files that it judged (report.json, inputs), with their sha256 and
        whether each file is the same now:""")
    for path, recorded in sorted(report.get("inputs", {}).items()):
        now = "same" if os.path.isfile(path) and file_sum(path) == recorded else "changed"
        out.append(f"  {recorded}  {now:<7}  {path}")
    write_file(args.out, out)


# Notes

def spef_header(path):
    header = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"\*(\w+) (.*)$", line.strip())
            if match:
                header[match.group(1)] = match.group(2).strip('"')
            if line.startswith("*NAME_MAP") or line.startswith("*PORTS"):
                break
    for key in ("DESIGN", "C_UNIT", "R_UNIT"):
        if key not in header:
            raise InputError(f"{path}: no *{key} in the header")
    return header


def extraction_lines(run):
    scripts = sorted(glob.glob(os.path.join(glob.escape(run), "parasitics", "*.tcl")))
    if not scripts:
        raise InputError(f"{run}/parasitics holds no extraction script")
    text = "\n".join("\n".join(read_lines(script)) for script in scripts)
    rules = re.search(r'set ::so::rules "([^"]+)"', text)
    cuts = re.search(r"set ::so::cuts \[list ([^\]]*)\]", text)
    if not rules or not cuts:
        raise InputError(f"{scripts[0]}: no extraction rules or via resistances")
    values = re.findall(r'"([^"]*)"', cuts.group(1))
    ohms = ", ".join(f"{name} {value}" for name, value in zip(values[0::2], values[1::2]))
    return os.path.basename(rules.group(1)), ohms


def describe(level, name, top):
    corners = "|".join(CORNERS)
    modes = "|".join(MODES)
    match = re.fullmatch(rf"{level}_({modes})_({corners})\.sdc", name)
    if match:
        return f"resolved constraints, {MODES[match.group(1)]} mode, {CORNERS[match.group(2)][1]}"
    match = re.fullmatch(rf"{level}_({corners})\.spef", name)
    if match:
        return f"parasitics, {CORNERS[match.group(1)][1]}, {CORNERS[match.group(1)][2]} RC"
    match = re.fullmatch(rf"{level}_(slow|typ|fast)\.lib", name)
    if match:
        return "timing model, " + [text for short, text, _ in CORNERS.values() if short == match.group(1)][0]
    match = re.fullmatch(rf"{level}_ir_(\w+)\.png", name)
    if match:
        return f"map of the static drop on {match.group(1)}"
    fixed = {
        f"{level}.gds": "layout with its fill" + (", with the sector's own GDS merged in" if top else ""),
        f"{level}.lef": "abstract",
        f"{level}.v": "netlist of the final database, fillers left out",
        f"{level}.sdc": "source constraints, functional mode, as signed off",
        f"{level}_shift.sdc": "source constraints, scan shift mode, as signed off",
        f"{level}_eco.sdc": "constraints of release 1.1, functional mode, read after the source file",
        f"{level}_shift_eco.sdc": "constraints of release 1.1, scan shift mode, read after the source file",
        f"{level}.pins": "pin order along each edge, with layer and position",
        f"{level}.pins.log": "log of the pin order session",
        f"{level}_ir.rpt": "static IR drop of each rail: worst drop and its place, power, supply sources",
        f"{level}_em.rpt": "supply EM: worst use of the derated limit on each layer, with rail, place and current",
        f"{level}_tests.rpt": "BIST and scan shift results on the final netlist, with the commit and sign-off's inputs",
        f"{level}_spares.txt": "spare and tie cells: instance, cell, placement and cluster",
        f"{level}_si.rpt": "crosstalk, glitch noise and signal EM: the own checks' figures against their targets",
        f"{level}_keepout.txt": "nets over the monitor keep-out, with layers, lengths and transitions",
        "logs": "logs of the sessions that resolved the constraints and read them back",
        "README.txt": "this file",
    }
    return fixed.get(name)


def notes(args):
    report = read_report(args.run)
    names = sorted(os.listdir(args.folder))
    if "README.txt" not in names:
        names.append("README.txt")
    rows = []
    for name in names:
        text = describe(args.level, name, args.top)
        if text is None:
            raise InputError(f"{args.folder}/{name} is no file of the hand-off")
        rows.append((name, text))
    expected = [f"{args.level}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS] + \
        [f"{args.level}_{corner}.spef" for corner in CORNERS] + \
        [f"{args.level}{suffix}" for suffix in (".gds", ".lef", ".v", ".sdc", "_shift.sdc", "_eco.sdc",
                                                "_shift_eco.sdc", ".pins", "_ir.rpt", "_em.rpt", "_tests.rpt",
                                                "_spares.txt")]
    missing = [name for name in expected if name not in names]
    if missing:
        raise InputError(f"{args.folder} lacks {', '.join(missing)}")

    rules, ohms = extraction_lines(args.run)
    spef = {corner: spef_header(os.path.join(args.folder, f"{args.level}_{corner}.spef")) for corner in CORNERS}
    level = args.level
    out = [f"{level} hand-off", ""]
    out += commit_lines() + [""]
    out += paragraph(f"""
        The abstract, netlist and pin order come from the final database in {args.final}/, which the
        spare-cell stage of release 1.2 wrote on the routed database of release 1.1. Its spare and
        tie cells, named spare_*, are listed in {level}_spares.txt with their places and clusters, for
        a later change in the metal layers alone. The layout is that database's GDS with the fill of
        release 1.5, loose boxes on datatype 22 in the level's own top cell, from {args.fill}/; the
        sector's fill keeps clear of the top's own metal over and near each copy. The
        resolved constraints, the IR drop and the BIST results come from the sign-off run in {args.run}
        (sign-off {report.get('version')}, verdict {report.get('verdict')}), which judged that database
        and GDS. The EM report and the scan shift results come from the own checks on that run's
        currents and netlist.""")
    out += paragraph(f"""
        The crosstalk, glitch noise and signal EM analyses of these files are in {level}_si.rpt{' and the nets over the monitor keep-out in ' + level + '_keepout.txt' if args.top else ''}.
        Those analyses miss their targets on many nets, which the file lists with the figures.""")
    if args.top:
        out += paragraph(f"""
            Note that sign-off simulates the sectors under the top's netlist as their RTL, so the top's
            BIST results in {level}_tests.rpt are not from the sector netlists.""")
    out += ["Constraints", ""]
    out += paragraph(f"""
        The reference constraints for integration are the resolved files {level}_MODE_CORNER.sdc, one
        for each mode and corner. The source files {level}.sdc and {level}_shift.sdc, each followed by
        its file of release 1.1 ({level}_eco.sdc and {level}_shift_eco.sdc, which add the data
        transition limit), are what the project signs off with.""")
    out += paragraph(f"""
        The source files take their port budgets from the clock tree as they are read, through
        /opt/signoff/sdc.tcl, a file of the sign-off command that an integrator will not have, and set
        the clock-path and data transition limits by the corner whose Liberty is loaded. They therefore resolve to
        other reference registers and limits at each corner. Sign-off reads them one mode and corner a
        session, and the resolved files were written the same way, each after the clock tree, on
        sign-off's layout and parasitics of its corner. Each resolved file gave the same worst setup and
        hold slack when read back in a fresh session. The resolved files carry no comments, so the
        reason for each exception stands in the source files.""")
    out += ["Parasitics", ""]
    out += paragraph(f"""
        The three SPEF files are the extraction of the routed database with its fill read back from the
        GDS and tied to VSS, with {rules} and its via resistances (ohm a cut: {ohms}), as sign-off
        extracts the database alone. They differ only in their units, which scale that one extraction
        as sign-off scales its own. Grounded fill is the worst case for setup, transitions and power;
        for hold the smaller of this and sign-off's unfilled figure bounds the real, floating fill.""")
    if not args.top:
        out += paragraph(f"""
            The timing models {level}_slow.lib, {level}_typ.lib and {level}_fast.lib were written from
            the same extraction with fill, one corner a session.""")
    width = max(len(f"{level}_{corner}.spef") for corner in CORNERS)
    for corner, header in spef.items():
        out.append(f"  {level + '_' + corner + '.spef':<{width}}  {CORNERS[corner][2]} RC, *C_UNIT {header['C_UNIT']}, "
                   f"*R_UNIT {header['R_UNIT']}")
    width = max(len(name) for name, _ in rows)
    out += ["", "Files", "", f"{'file':<{width}}  contents"]
    out += [f"{name:<{width}}  {text}" for name, text in rows]
    write_file(os.path.join(args.folder, "README.txt"), out)


# Signal integrity

def si(args):
    out = [f"Crosstalk, glitch noise and signal EM of {args.level}", ""]
    out += commit_lines() + [""]
    out += paragraph(f"""
        Figures of the project's own checks on the layout of this hand-off (Implementation, Signal
        integrity and signal EM). Crosstalk is bounded with switch factors of 3 and -1 for a faster
        aggressor and 2 and 0 otherwise, with the fill taken as one more coupling, on the
        {'top with its four sectors, flat' if args.top else 'sector alone'}; the narrower analysis sets
        aside aggressors whose switching windows never meet the victim's. The lines give each check's
        worst slack with the early bound, the endpoints below zero, and the pins over each transition
        limit, mode by mode and corner by corner.""")
    for title, path in (("Crosstalk bound", args.bound), ("Crosstalk with switching windows", args.windows)):
        out += [title, ""]
        for line in read_lines(path):
            if line.startswith(("FAIL ", "PASS ")):
                out.append(line)
            elif re.search(r" (setup|hold): |transition ", line):
                out.append(re.sub(r" \(worst [^)]*\)", "", line))
        out.append("")
    out += ["Glitch noise", ""]
    glitch = read_lines(args.glitch)
    kept = [line for line in glitch if line.startswith(("class ", "receivers over", "PASS ", "FAIL ", "limit:",
                                                        "glitch =", "output ports"))]
    if not any(line.startswith(("PASS ", "FAIL ")) for line in kept):
        raise InputError(f"{args.glitch} has no verdict")
    out += kept + [""]
    out += ["Signal and clock wire EM", ""]
    em_lines = read_lines(args.em)
    kept = [line for line in em_lines if line.startswith(("worst ", f"{args.level} PASS", f"{args.level} FAIL"))]
    if not any(" PASS" in line or " FAIL" in line for line in kept):
        raise InputError(f"{args.em} has no verdict")
    out += kept + [""]
    out += paragraph("""
        The kit gives direct-current limits alone, so the average current is held to 60% of them. Its
        models hold no ageing, so no derate for fifteen years of transistor wear is applied.""")
    write_file(args.out, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("em", help="the own EM check's report, with rail and current")
    command.add_argument("level")
    command.add_argument("--report", required=True, help="the EM check's report")
    command.add_argument("--target", required=True, help="the make target of the check")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("tests", help="BIST and scan results on the final netlist")
    command.add_argument("level")
    command.add_argument("--run", required=True, help="the sign-off run's output folder")
    command.add_argument("--block-rtl", help="hardened block that sign-off simulates as RTL under this level")
    command.add_argument("--scan-log", required=True)
    command.add_argument("--scan-chains", required=True)
    command.add_argument("--scan-target", required=True, help="the make target of the scan check")
    command.add_argument("--scan-netlists", nargs="+", required=True)
    command.add_argument("--bist-logs", nargs="+", help="logs of the own BIST runs on the netlists")
    command.add_argument("--bist-target", default="", help="the make target of the own BIST runs")
    command.add_argument("--out", required=True)

    command = commands.add_parser("si", help="crosstalk, glitch and signal EM summary")
    command.add_argument("level")
    command.add_argument("--bound", required=True)
    command.add_argument("--windows", required=True)
    command.add_argument("--glitch", required=True)
    command.add_argument("--em", required=True)
    command.add_argument("--top", action="store_true")
    command.add_argument("--out", required=True)

    command = commands.add_parser("notes", help="README.txt of a level's hand-off folder")
    command.add_argument("level")
    command.add_argument("--run", required=True, help="the sign-off run's output folder")
    command.add_argument("--folder", required=True)
    command.add_argument("--final", required=True, help="the folder of the final database")
    command.add_argument("--fill", required=True, help="the folder of the fill stage's GDS")
    command.add_argument("--top", action="store_true", help="the level holds hardened blocks")

    args = parser.parse_args()
    try:
        {"em": em, "tests": tests, "notes": notes, "si": si}[args.command](args)
    except InputError as error:
        sys.exit(f"handoff_results {args.command}: {error}")


if __name__ == "__main__":
    main()
