#!/usr/bin/env python3
"""Static IR drop of one level from its sign-off run: a text report and a drop map of each rail."""

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

LOAD_SCALE = 1.25
MAP_WIDTH = 640
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} does not exist")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def read_csv(path, header):
    with open(need(path), newline="") as handle:
        rows = csv.reader(handle)
        first = next(rows, None)
        if first != header:
            raise InputError(f"{path}:1: header {first}, expected {header}")
        for line, row in enumerate(rows, start=2):
            if len(row) != len(header):
                raise InputError(f"{path}:{line}: {len(row)} fields, expected {len(header)}")
            yield line, row


def read_voltages(path):
    pins = []
    for line, row in read_csv(path, VOLTAGE_HEADER):
        where = f"{path}:{line}"
        pins.append((row[0], row[1], row[2], number(row[3], where), number(row[4], where), number(row[5], where)))
    if not pins:
        raise InputError(f"{path} holds no pin")
    return pins


def read_currents(path):
    segments = []
    for line, row in read_csv(path, CURRENT_HEADER):
        where = f"{path}:{line}"
        segments.append((number(row[1], where), number(row[2], where), number(row[4], where),
                         number(row[5], where), abs(number(row[6], where))))
    if not segments:
        raise InputError(f"{path} holds no segment")
    return np.array(segments)


# The solver's script: net, supply voltage, sources and the power of each instance
QUOTED = r'"((?:[^"\\]|\\.)*)"'
SOURCE = r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]'


def read_solver_script(path):
    found = {}
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, start=1):
            where = f"{path}:{line_number}"
            match = re.match(r'set ::so::(net|volts) "([^"]*)"\s*$', line)
            if match:
                found[match.group(1)] = match.group(2)
                continue
            if line.startswith("set ::so::sources "):
                sources = re.findall(SOURCE, line)
                rest = re.sub(SOURCE, "", line).split()
                if not sources or rest != ["set", "::so::sources", "[list", "]"]:
                    raise InputError(f"{where}: the sources do not parse")
                found["sources"] = [(layer, *(int(value) for value in box)) for layer, *box in sources]
            elif line.startswith("set ::so::watts "):
                values = re.findall(QUOTED, line)
                rest = re.sub(QUOTED, "", line).split()
                if len(values) % 2 or rest != ["set", "::so::watts", "[list", "]"]:
                    raise InputError(f"{where}: the instance powers do not parse")
                found["watts"] = {re.sub(r"\\(.)", r"\1", name): number(value, where)
                                  for name, value in zip(values[0::2], values[1::2])}
    for key in ("net", "volts", "sources", "watts"):
        if key not in found:
            raise InputError(f"{path}: no ::so::{key}")
    found["volts"] = number(found["volts"], path)
    return found


# The solver's log: each block of 'key : value' lines between rows of hashes
def read_solver_log(path):
    blocks = {}
    block = None
    finished = False
    with open(need(path)) as handle:
        for line_number, line in enumerate(handle, start=1):
            line = line.strip()
            header = re.match(r"#+ (.+?) #+$", line)
            if header:
                block = blocks.setdefault(header.group(1), {})
            elif re.match(r"#+$", line):
                block = None
            elif block is not None:
                match = re.match(r"(.+?)\s*:\s*(\S.*)$", line)
                if not match:
                    raise InputError(f"{path}:{line_number}: '{line}' does not parse")
                block[match.group(1)] = match.group(2)
            elif line == "SCRIPT FINISHED":
                finished = True
    if not finished:
        raise InputError(f"{path}: the solver did not finish")
    report = blocks.get("IR report", {})
    for key in ("Net", "Total power", "Supply voltage", "Worstcase IR drop", "Average IR drop"):
        if key not in report:
            raise InputError(f"{path}: no '{key}' in the IR report")
    return report, blocks.get("EM analysis", {})


def read_die(def_path):
    units = None
    with open(need(def_path)) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    raise InputError(f"{def_path}: DIEAREA comes before UNITS")
                return units, [int(value) / units for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise InputError(f"{def_path}: no UNITS and DIEAREA in the header")


def check_items(report, check, path):
    if check not in report.get("checks", {}):
        raise InputError(f"{path}: no check '{check}'")
    return report["checks"][check]


# Drop map

COLOUR_STOPS = np.array([[48, 18, 160], [30, 130, 250], [40, 200, 120], [250, 220, 40], [220, 30, 20]])


def colours(fraction):
    positions = np.linspace(0.0, 1.0, len(COLOUR_STOPS))
    return np.stack([np.interp(fraction, positions, COLOUR_STOPS[:, channel]) for channel in range(3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, die, units, segments, pins, drops, worst_index, sources):
    x0, y0, x1, y1 = die
    scale = MAP_WIDTH / (x1 - x0)
    height = int(math.ceil((y1 - y0) * scale))
    bar = 14
    image = np.full((height + bar, MAP_WIDTH, 3), 24, dtype=float)

    def pixels(x, y):
        column = np.clip(((np.asarray(x) - x0) * scale).astype(int), 0, MAP_WIDTH - 1)
        row = np.clip(height - 1 - ((np.asarray(y) - y0) * scale).astype(int), 0, height - 1)
        return row, column

    # Supply wires in grey, sampled a pixel apart along each segment
    length = np.hypot(segments[:, 2] - segments[:, 0], segments[:, 3] - segments[:, 1]) * scale
    steps = np.ceil(length).astype(int) + 1
    owner = np.repeat(np.arange(len(segments)), steps)
    position = (np.arange(len(owner)) - np.repeat(np.cumsum(steps) - steps, steps)) / np.repeat(steps, steps)
    rows, columns = pixels(segments[owner, 0] + position * (segments[owner, 2] - segments[owner, 0]),
                           segments[owner, 1] + position * (segments[owner, 3] - segments[owner, 1]))
    image[rows, columns] = 90

    # Largest drop of the pins in each tile of 4 by 4 pixels, blue for none to red for the worst
    tile = 4
    grid = np.full((height // tile + 1, MAP_WIDTH // tile + 1), -1.0)
    rows, columns = pixels([pin[3] for pin in pins], [pin[4] for pin in pins])
    np.maximum.at(grid, (rows // tile, columns // tile), drops)
    grid = np.repeat(np.repeat(grid, tile, axis=0), tile, axis=1)[:height, :MAP_WIDTH]
    covered = grid >= 0
    image[:height][covered] = colours(grid[covered] / drops[worst_index])

    # Sources in white, the worst pin as a white cross
    for layer, *box in sources:
        row_top, column_left = pixels(box[0] / units, box[3] / units)
        row_bottom, column_right = pixels(box[2] / units, box[1] / units)
        image[row_top:row_bottom + 1, column_left:column_right + 1] = 255
    row, column = pixels(pins[worst_index][3], pins[worst_index][4])
    for offset in range(-6, 7):
        image[np.clip(row + offset, 0, height - 1), column] = 255
        image[row, np.clip(column + offset, 0, MAP_WIDTH - 1)] = 255

    # Colour scale from no drop to the worst
    image[height + 4:, :] = colours(np.linspace(0.0, 1.0, MAP_WIDTH))[np.newaxis, :, :]
    write_png(path, image)


def rail_report(level, run, net, units, die, out_dir):
    ir_dir = os.path.join(run, "ir")
    script = read_solver_script(os.path.join(ir_dir, f"{net}.tcl"))
    if script["net"] != net:
        raise InputError(f"{ir_dir}/{net}.tcl solves {script['net']}, not {net}")
    summary, em = read_solver_log(os.path.join(ir_dir, f"{net}.log"))
    pins = read_voltages(os.path.join(ir_dir, f"{net}.voltage.csv"))
    segments = read_currents(os.path.join(ir_dir, f"{net}.current.csv"))

    # The drop counts from the rail's own level, the supply on VDD and 0 V on VSS
    supply = script["volts"]
    rail_level = number(summary["Supply voltage"].split()[0], f"{ir_dir}/{net}.log")
    drops = np.array([abs(pin[5] - rail_level) for pin in pins])
    worst = drops.max()
    if worst <= 0:
        raise InputError(f"{ir_dir}/{net}.voltage.csv shows no drop")

    # The file gives volts to the microvolt, so pins can tie for the worst. A cell that draws power
    # is named before a filler.
    tied = np.flatnonzero(drops == worst)
    powered = [index for index in tied if script["watts"].get(pins[index][0], 0.0) > 0.0]
    worst_index = int((powered or tied)[0])
    picture = f"{level}_ir_{net}.png"
    draw_map(os.path.join(out_dir, picture), die, units, segments, pins, drops, worst_index, script["sources"])
    return {
        "net": net, "supply": supply, "level": rail_level, "pins": len(pins), "segments": len(segments),
        "worst": worst, "worst_pin": pins[worst_index], "tied": len(tied),
        "watts": sum(script["watts"].values()), "sources": script["sources"],
        "summary": summary, "em": em, "picture": picture,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("run", help="the sign-off run's output folder")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    try:
        report_path = need(os.path.join(args.run, "report.json"))
        with open(report_path) as handle:
            try:
                report = json.load(handle)
            except ValueError as error:
                raise InputError(f"{report_path}: {error}") from None
        ir = check_items(report, "ir", report_path)
        power = check_items(report, "power", report_path)
        drops = {item["name"].split("/", 1)[1]: item for item in ir["items"] if item["name"].startswith("drop/")}
        totals = [item["text"] for item in power["items"] if item["name"] == "total"]
        if not drops or not totals:
            raise InputError(f"{report_path}: no drop/NET item under 'ir' or no 'total' under 'power'")
        units, die = read_die(os.path.join(args.run, "layout", "final.def"))
        os.makedirs(args.out_dir, exist_ok=True)
        rails = [rail_report(args.level, args.run, net, units, die, args.out_dir) for net in sorted(drops)]
    except InputError as error:
        sys.exit(f"ir_report: {error}")

    lines = [
        f"Static IR drop of {args.level}, from the sign-off run in {args.run} (verdict {report.get('verdict')})",
        "",
        f"Power: {totals[0]} (sign-off, check power).",
        "Each rail is solved at that power, the peak. The drop is linear in the load, so the column at",
        f"{LOAD_SCALE} x peak is the drop times {LOAD_SCALE}.",
        "",
        f"{'rail':<5} {'level V':>8} {'solved W':>10} {'worst mV':>9} {'% supply':>9} "
        f"{'% at ' + str(LOAD_SCALE) + ' x':>10}  worst pin (instance/pin, layer, x um, y um)",
    ]
    for rail in rails:
        instance, terminal, layer, x, y, _ = rail["worst_pin"]
        percent = 100 * rail["worst"] / rail["supply"]
        lines.append(f"{rail['net']:<5} {rail['level']:8.3f} {rail['watts']:10.4f} {1000 * rail['worst']:9.3f} "
                     f"{percent:9.4f} {LOAD_SCALE * percent:10.4f}  {instance}/{terminal}, {layer}, {x:.3f}, {y:.3f}")
    lines += ["", "The voltage files give volts to the microvolt, so pins can tie for the worst drop: "
              + ", ".join(f"{rail['tied']} on {rail['net']}" for rail in rails) + ".",
              "The table names one of them, a cell that draws power where one ties."]
    lines += ["", "Sign-off's own lines (report.json, check ir):"]
    lines += [f"  {item['name']}: {item['text']}" for item in ir["items"]]
    lines += [f"  note: {note}" for note in ir.get("notes", [])]
    lines += ["", "Solver summaries (ir/NET.log):"]
    for rail in rails:
        summary, em = rail["summary"], rail["em"]
        lines.append(f"  {rail['net']}: total power {summary['Total power']}, worst drop {summary['Worstcase IR drop']}, "
                     f"average drop {summary['Average IR drop']}, largest segment current "
                     f"{em.get('Maximum current', 'not given')}, {rail['pins']} pins, {rail['segments']} segments")
    lines += ["", "Supply sources, as the solver took them (ir/NET.tcl), in um:"]
    for rail in rails:
        layers = sorted({source[0] for source in rail["sources"]})
        lines.append(f"  {rail['net']}: {len(rail['sources'])} shapes on {', '.join(layers)}")
        for layer, *box in rail["sources"]:
            lines.append("    " + " ".join(f"{value / units:10.3f}" for value in box))
    lines += [
        "",
        "Drop maps: " + ", ".join(rail["picture"] for rail in rails) + ".",
        "Each tile of 4 by 4 pixels takes the largest drop of the supply pins in it, from blue (none) to red (the rail's",
        f"worst, as in the table), on the supply wires in grey. The sources are white, the worst pin is",
        f"the white cross, and the strip along the bottom is the colour scale. North is up, {MAP_WIDTH} pixels",
        f"span the die width of {die[2] - die[0]:.2f} um.",
    ]
    with open(os.path.join(args.out_dir, f"{args.level}_ir.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
