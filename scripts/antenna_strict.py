#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's KLayout deck in its strict form."""

import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
VIAS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
RULES = (["Ant.a", "Ant.c"]
         + [f"Ant.{kind}_{metal}" for metal in METALS for kind in "be"]
         + [f"Ant.{kind}_{via}" for via in VIAS for kind in "df"]
         + ["Ant.g", "Ant.h", "Ant.i"])
PLACES_SHOWN = 4


class CheckError(Exception):
    pass


# Strict deck

def strict_edits(kit_folder):
    """Each edit as (name, pattern, replacement).

    The kit's deck sets one diode flag per net from the whole net, so a driver that only a higher
    metal joins protects every layer below it. The strict form drops that flag, extracts the diode
    with each layer's ratio, and sets the layer's ratio to zero only where a diode already joins the
    net at that layer. The copy lives in the build folder, so its rule values are read from the kit's
    folder.
    """
    return (
        ("diode flag of the whole net", re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), lambda match: "0"),
        ("diode beside each layer", re.compile(r"\{ var =>"), lambda match: '{ "d" => diode, var =>'),
        ("layer ratio where a diode joins", re.compile(r"area\(#\{var\}\)"),
         lambda match: f"area(d) > 0.16 ? 0 : {match.group(0)}"),
        ("rule values from the kit", re.compile(r"^( *)script_dir = .*$", re.M),
         lambda match: f"{match.group(1)}script_dir = '{kit_folder}'"),
    )


def write_deck(kit_deck, output):
    if not os.path.isfile(kit_deck):
        raise CheckError(f"kit deck {kit_deck} does not exist")
    with open(kit_deck) as handle:
        text = handle.read()
    kit_folder = os.path.dirname(os.path.abspath(kit_deck))

    for name, pattern, replacement in strict_edits(kit_folder):
        edited, count = pattern.subn(replacement, text)
        if count == 0 or edited == text:
            raise CheckError(f"{kit_deck}: edit '{name}' changed nothing ({pattern.pattern} not found)")
        print(f"strict deck: {name}, {count} place(s)")
        text = edited

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write(text)


# Report

def parse_value(text):
    """Bounding box of a polygon or box value of the report, in um."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text.split(":", 1)[1])]
    if len(numbers) < 4 or len(numbers) % 2:
        raise ValueError(text)
    xs, ys = numbers[0::2], numbers[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def read_report(path, top):
    if not os.path.isfile(path):
        raise CheckError(f"report {path} does not exist")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} does not parse: {error}")

    report_top = root.findtext("top-cell")
    if report_top != top:
        raise CheckError(f"report {path} is of top cell {report_top}, not {top}")

    categories = [category.findtext("name") for category in root.iter("category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        raise CheckError(f"report {path} has no category for {', '.join(missing)}")

    placements = read_placements(root, top)

    items = root.find("items")
    if items is None:
        raise CheckError(f"report {path} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            raise CheckError(f"report {path}: marker of unknown category '{rule}'")
        cell = item.findtext("cell") or ""
        if cell not in placements:
            raise CheckError(f"report {path}: marker in cell {cell}, which the report does not place under {top}")
        boxes, ratios = [], {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            ratio = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if text.startswith(("polygon:", "box:")):
                try:
                    boxes.append(parse_value(text))
                except ValueError:
                    raise CheckError(f"report {path}: marker value '{text[:80]}' does not parse")
            elif ratio:
                ratios[ratio.group(1)] = float(ratio.group(2))
            else:
                raise CheckError(f"report {path}: marker value '{text[:80]}' does not parse")
        markers.append({"rule": rule, "cell": cell, "boxes": boxes, "ratios": ratios,
                        "placements": placements[cell]})
    return markers


def read_placements(root, top):
    """Every cell's placements in the top cell, as (count, first few transformations)."""
    import klayout.db as db

    parents = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None:
            continue
        references = []
        for reference in cell.iter("ref"):
            references.append((reference.findtext("parent"), db.DCplxTrans.from_s(reference.findtext("trans") or "")))
        parents[name] = references

    placements = {}

    def place(name, trail=()):
        if name in placements:
            return placements[name]
        if name == top:
            placements[name] = (1, [db.DCplxTrans()])
            return placements[name]
        if name in trail or name not in parents:
            return (0, [])
        count, first = 0, []
        for parent, trans in parents[name]:
            parent_count, parent_first = place(parent, trail + (name,))
            count += parent_count
            first += [outer * trans for outer in parent_first][:PLACES_SHOWN - len(first)]
        placements[name] = (count, first)
        return placements[name]

    for name in parents:
        place(name)
    return {name: value for name, value in placements.items() if value[0] > 0}


def marker_line(marker):
    """The rule, the cell, the gate in the top cell's coordinates and the ratios that are not zero."""
    import klayout.db as db

    count, first = marker["placements"]
    places = []
    for trans in first:
        for left, bottom, right, top in marker["boxes"]:
            box = trans * db.DBox(left, bottom, right, top)
            places.append(f"({box.left:.3f},{box.bottom:.3f})-({box.right:.3f},{box.top:.3f})")
    more = f" and {count - len(first)} more placements" if count > len(first) else ""
    ratios = " ".join(f"{name}={value:.4g}" for name, value in sorted(marker["ratios"].items()) if value)
    return f"{marker['rule']} cell {marker['cell']} gate {' '.join(places)}{more} {ratios}"


def check_report(path, top, label, seconds=None):
    markers = read_report(path, top)
    by_rule = collections.Counter(marker["rule"] for marker in markers)
    listing = os.path.splitext(path)[0] + ".markers"
    with open(listing, "w") as handle:
        for marker in markers:
            handle.write(marker_line(marker) + "\n")

    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items(), key=lambda pair: RULES.index(pair[0])))
    run_time = f", {seconds:.0f} s" if seconds is not None else ""
    print(f"{label} antenna {top}: {len(markers)} markers{f' ({rules})' if rules else ''} "
          f"in {len(RULES)} rules{run_time}")
    if markers:
        for marker in markers[:20]:
            print(f"  {marker_line(marker)}")
        if len(markers) > 20:
            print(f"  ... {len(markers) - 20} more in {listing}")
        return 1
    return 0


# Run

def run_deck(deck, gds, top, report, log, threads, timeout):
    for path, what in ((deck, "deck"), (gds, "GDS")):
        if not os.path.isfile(path):
            raise CheckError(f"{what} {path} does not exist")
    if os.path.exists(report):
        os.remove(report)

    # KLayout takes a relative report path from the layout's folder
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep"]
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"KLayout stopped after the time-out of {timeout} s, see {log}")
    seconds = time.time() - start

    if status != 0:
        raise CheckError(f"KLayout exited with {status} after {seconds:.0f} s, see {log}")
    with open(log) as handle:
        text = handle.read()

    # KLayout reports a fault in the deck's last steps, such as writing the report, and still exits 0
    fault = re.search(r"^ERROR: .*$", text, re.M)
    if fault:
        raise CheckError(f"{log}: {fault.group(0)[:200]}")
    polygons = re.search(r"Total no\. of polygons in the design is (\d+)", text)
    if not polygons:
        raise CheckError(f"{log} has no polygon count, so the deck did not read the layout")
    if int(polygons.group(1)) == 0:
        raise CheckError(f"{log}: the deck found no polygon under {top}")
    if "Executing rule Ant.i" not in text:
        raise CheckError(f"{log} ends before the last rule")
    return seconds


# Bad input

def draw_bad_layout(path):
    """Two gates on 60 um^2 of Metal2 each, about 920 times their area: one with no diode at all,
    and one whose driver joins the net on Metal3 only. The kit's deck passes the second."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    layers = {name: layout.layer(number, 0) for name, number in
              (("Activ", 1), ("GatPoly", 5), ("Cont", 6), ("Metal1", 8), ("Via1", 19),
               ("Metal2", 10), ("Via2", 29), ("Metal3", 30))}

    def box(cell, layer, left, bottom, right, top):
        cell.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top))

    def gate_on_wire(cell):
        box(cell, "Activ", 0.0, 0.0, 1.0, 0.5)
        box(cell, "GatPoly", 0.435, -0.3, 0.565, 0.9)
        box(cell, "GatPoly", 0.3, 0.8, 0.73, 1.23)
        box(cell, "Cont", 0.435, 0.935, 0.595, 1.095)
        box(cell, "Metal1", 0.3, 0.85, 0.73, 1.18)
        box(cell, "Via1", 0.42, 0.92, 0.61, 1.11)
        box(cell, "Metal2", 0.3, 0.85, 200.3, 1.15)

    bare = layout.create_cell("gate_no_diode")
    gate_on_wire(bare)

    late = layout.create_cell("gate_driver_on_metal3")
    gate_on_wire(late)
    box(late, "Activ", 210.0, -1.0, 211.0, 0.5)
    box(late, "Cont", 210.42, -0.58, 210.58, -0.42)
    box(late, "Metal1", 210.2, -0.8, 210.8, -0.2)
    box(late, "Via1", 210.405, -0.595, 210.595, -0.405)
    box(late, "Metal2", 210.2, -0.8, 210.8, 1.2)
    box(late, "Via2", 210.405, 0.905, 210.595, 1.095)
    box(late, "Via2", 200.005, 0.905, 200.195, 1.095)
    box(late, "Metal3", 199.9, 0.85, 210.8, 1.15)

    top = layout.create_cell("antenna_bad")
    top.insert(db.DCellInstArray(bare.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(late.cell_index(), db.DTrans(0.0, 20.0)))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    deck = commands.add_parser("deck", help="write the strict deck from the kit's")
    deck.add_argument("kit_deck")
    deck.add_argument("output")

    run = commands.add_parser("run", help="run a deck on a GDS and check its report")
    run.add_argument("deck")
    run.add_argument("gds")
    run.add_argument("top")
    run.add_argument("--report", required=True)
    run.add_argument("--log", required=True)
    run.add_argument("--label", default="strict")
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--timeout", type=int, default=7200)

    check = commands.add_parser("check", help="check a report alone")
    check.add_argument("report")
    check.add_argument("top")
    check.add_argument("--label", default="strict")

    bad = commands.add_parser("bad-layout", help="draw the bad input")
    bad.add_argument("output")

    arguments = parser.parse_args()
    try:
        if arguments.command == "deck":
            write_deck(arguments.kit_deck, arguments.output)
            return 0
        if arguments.command == "bad-layout":
            draw_bad_layout(arguments.output)
            return 0
        if arguments.command == "check":
            return check_report(arguments.report, arguments.top, arguments.label)
        seconds = run_deck(arguments.deck, arguments.gds, arguments.top, arguments.report, arguments.log,
                           arguments.threads, arguments.timeout)
        return check_report(arguments.report, arguments.top, arguments.label, seconds)
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
