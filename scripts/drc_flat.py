#!/usr/bin/env python3
"""The kit's KLayout DRC decks, as the kit ships them, on a whole GDS with every block inside it.

A level's GDS holds its blocks as cells of their own. This check reads them all as one layout, so
that the parent's shapes are checked against every shape of a block, its fill included. Each deck
runs as it stands; the check fails on any marker, and on a run or report that it cannot read.
"""

import argparse
import collections
import os
import re
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# The deck's last log line when it has run to its end, and rules that it must declare, so that a deck
# that stopped early, or left out the part that this check is for, does not pass
DECKS = {
    "main": {"finished": r"KLayout DRC run for tables '[^']*' completed",
             "rules": ["Act.a", "M1.b", "TM1.b", "TM1Fil.c", "TM2Fil.c", "M5Fil.c"]},
    "extra": {"finished": r"KLayout DRC run for maximum ruleSet completed",
              "rules": ["TM1Fil.b", "LU.a", "M1.c"]},
}
SHOWN = 20


class CheckError(Exception):
    pass


def read_report(path, top, expected):
    """The markers of a report as (rule, cell, box in um), after checking that it is whole."""
    if not os.path.isfile(path):
        raise CheckError(f"report {path} does not exist")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} does not parse: {error}")
    if root.findtext("top-cell") != top:
        raise CheckError(f"report {path} is of top cell {root.findtext('top-cell')}, not {top}")
    categories = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
    missing = [rule for rule in expected if rule not in categories]
    if missing:
        raise CheckError(f"report {path} has no category for {', '.join(missing)}")
    items = root.find("items")
    if items is None:
        raise CheckError(f"report {path} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in categories:
            raise CheckError(f"report {path}: marker of unknown category '{rule}'")
        cell = (item.findtext("cell") or "").split(":")[0]
        numbers = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            kind, _, shape = text.partition(":")
            if kind not in ("polygon", "box", "edge-pair", "edge"):
                raise CheckError(f"report {path}: marker value '{text[:80]}' does not parse")
            numbers += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", shape)]
        if not numbers or len(numbers) % 2:
            raise CheckError(f"report {path}: marker of {rule} has no place")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, cell, (min(xs), min(ys), max(xs), max(ys))))
    return categories, markers


def run_deck(deck, gds, top, report, log, threads, timeout, finished, switches):
    for path, what in ((deck, "deck"), (gds, "GDS")):
        if not os.path.isfile(path):
            raise CheckError(f"{what} {path} does not exist")
    if os.path.exists(report):
        os.remove(report)
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    for switch in switches:
        command += ["-rd", switch]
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
    with open(log, errors="replace") as handle:
        text = handle.read()
    # KLayout reports a fault in a deck's last steps, such as writing the report, and still exits 0
    fault = re.search(r"^ERROR: .*$", text, re.M)
    if fault:
        raise CheckError(f"{log}: {fault.group(0)[:200]}")
    if not re.search(finished, text):
        raise CheckError(f"{log} does not reach the deck's end")
    return seconds


def listing(markers):
    lines = []
    for rule, cell, (left, bottom, right, top) in markers:
        lines.append(f"{rule} in {cell} at ({left:.3f}, {bottom:.3f}) - ({right:.3f}, {top:.3f})")
    return lines


def check(label, report, top, expected, seconds=None):
    categories, markers = read_report(report, top, expected)
    by_rule = collections.Counter(rule for rule, _, _ in markers)
    with open(os.path.splitext(report)[0] + ".markers", "w") as handle:
        handle.write("".join(line + "\n" for line in listing(markers)))
    rules = ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items()))
    run_time = f", {seconds:.0f} s" if seconds is not None else ""
    print(f"{label} deck, flat {top}: {len(markers)} markers{f' ({rules})' if rules else ''} "
          f"in {len(categories)} rules{run_time}")
    for line in listing(markers)[:SHOWN]:
        print(f"  {line}")
    if len(markers) > SHOWN:
        print(f"  ... {len(markers) - SHOWN} more in {os.path.splitext(report)[0]}.markers")
    return 1 if markers else 0


# Layers that take fill, by GDS number; fill is datatype 22, drawing 0 and pins 2
FILL_LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
               "TopMetal1": 126, "TopMetal2": 134}


def overlap(gds, top_name, out):
    """Fill that touches drawn shapes of its layer, or lies under them, on the flat layout. The kit's spacing rules from fill to a drawn layer
    measure between facing edges, so they leave a fill box out that a wire runs over."""
    import klayout.db as db

    if not os.path.isfile(gds):
        raise CheckError(f"GDS {gds} does not exist")
    layout = db.Layout()
    layout.read(gds)
    if not layout.has_cell(top_name):
        raise CheckError(f"{gds} holds no cell {top_name}")
    top = layout.cell(top_name)

    def flat(number, datatype):
        index = layout.find_layer(number, datatype)
        return db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()

    found, counts = [], {}
    for name, number in FILL_LAYERS.items():
        fill = flat(number, 22)
        drawn = (flat(number, 0) + flat(number, 2)).merged()
        covered = fill.interacting(drawn) if not fill.is_empty() and not drawn.is_empty() else db.Region()
        counts[name] = (fill.count(), covered.count())
        for polygon in covered.each():
            box = polygon.bbox()
            found.append((f"{name} fill touching drawn {name}", top_name,
                          (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)))
    with open(out, "w") as handle:
        handle.write("".join(line + "\n" for line in listing(found)))
    if not any(total for total, _ in counts.values()):
        raise CheckError(f"{gds} holds no fill under {top_name}")
    print(f"fill touching drawn shapes, flat {top_name}: {len(found)} boxes; "
          + ", ".join(f"{name} {covered} of {total}" for name, (total, covered) in counts.items() if total))
    for line in listing(found)[:SHOWN]:
        print(f"  {line}")
    if len(found) > SHOWN:
        print(f"  ... {len(found) - SHOWN} more in {out}")
    return 1 if found else 0


def draw_bad_layout(path):
    """A block cell with TopMetal1 fill, placed twice in a parent whose own TopMetal1 wire runs 1.0 um
    from a fill box of one copy and over a fill box of the other: two breaches of TM1Fil.c that only a
    flat reading sees, since each cell alone is clean."""
    import klayout.db as db

    layout = db.Layout()
    layout.dbu = 0.001
    metal, fill = layout.layer(126, 0), layout.layer(126, 22)
    block = layout.create_cell("block")
    block.shapes(metal).insert(db.DBox(0.0, 0.0, 2.2, 100.0))
    block.shapes(fill).insert(db.DBox(10.0, 40.0, 18.0, 48.0))
    top = layout.create_cell("flat_bad")
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(0.0, 0.0)))
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(100.0, 0.0)))
    top.shapes(metal).insert(db.DBox(-20.0, 49.0, 60.0, 51.0))
    top.shapes(metal).insert(db.DBox(80.0, 43.0, 160.0, 45.0))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run one deck on a GDS and check its report")
    run.add_argument("deck_kind", choices=sorted(DECKS))
    run.add_argument("deck")
    run.add_argument("gds")
    run.add_argument("top")
    run.add_argument("--report", required=True)
    run.add_argument("--log", required=True)
    run.add_argument("--threads", type=int, default=4)
    run.add_argument("--timeout", type=int, default=10800)
    run.add_argument("--switch", action="append", default=[], help="a deck variable, NAME=VALUE")
    read = commands.add_parser("check", help="check a report alone")
    read.add_argument("deck_kind", choices=sorted(DECKS))
    read.add_argument("report")
    read.add_argument("top")
    cover = commands.add_parser("overlap", help="fill that touches drawn shapes of its layer, on the flat layout")
    cover.add_argument("gds")
    cover.add_argument("top")
    cover.add_argument("--out", required=True)
    bad = commands.add_parser("bad-layout", help="draw the bad input")
    bad.add_argument("output")
    arguments = parser.parse_args()
    try:
        if arguments.command == "bad-layout":
            draw_bad_layout(arguments.output)
            return 0
        if arguments.command == "overlap":
            return overlap(arguments.gds, arguments.top, arguments.out)
        kind = DECKS[arguments.deck_kind]
        if arguments.command == "check":
            return check(arguments.deck_kind, arguments.report, arguments.top, kind["rules"])
        seconds = run_deck(arguments.deck, arguments.gds, arguments.top, arguments.report, arguments.log,
                           arguments.threads, arguments.timeout, kind["finished"], arguments.switch)
        return check(arguments.deck_kind, arguments.report, arguments.top, kind["rules"], seconds)
    except CheckError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
