#!/usr/bin/env python3
"""Bad netlists for the project's own checks, each one edit to a chosen instance, verified before writing."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tests" / "scan"))
from scan_bench import parse  # noqa: E402

OUTPUT_PINS = ("X", "Y", "Q", "Q_N")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)\w*$")
FLOP = re.compile(r"sg13g2_s?dfrbp\w*$")
DRIVE = re.compile(r"(sg13g2_(buf|inv))_(\d+)$")


def fail(message):
    sys.exit(f"bad_netlist: {message}")


def statement(text, instance):
    """Span of one instance statement in the netlist text."""
    name = re.escape(instance) + r"\s*\(" if re.fullmatch(r"[A-Za-z_][\w$]*", instance) \
        else re.escape("\\" + instance) + r"\s+\("
    starts = [match.start() for match in re.finditer(r"^\s*[\w$]+\s+" + name, text, flags=re.M)]
    if len(starts) != 1:
        fail(f"instance {instance} found {len(starts)} times in the text")
    end = re.compile(r"\)\s*;").search(text, starts[0]).end()
    return starts[0], end


def statement_body(text, instance):
    start, end = statement(text, instance)
    return start, text[start:end]


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\s*\(\s*(\\\S+\s+|[^()]*?)\s*\)")


def connection(body, pin):
    matches = pin_pattern(pin).findall(body)
    if len(matches) != 1:
        fail(f"pin {pin} connected {len(matches)} times")
    return matches[0].strip()


def edit(text, instance, changes):
    """Text with the pins of one instance reconnected, and the changed statement before and after."""
    start, end = statement(text, instance)
    body = text[start:end]
    new_body = body
    for pin, value in changes.items():
        new_body, count = pin_pattern(pin).subn(f".{pin}({value})", new_body)
        if count != 1:
            fail(f"{instance}: pin {pin} replaced {count} times")
    return text[:start] + new_body + text[end:], body, new_body


def swap_cell(text, instance, cell, new_cell):
    """Text with one instance's cell replaced, and the changed statement before and after."""
    start, end = statement(text, instance)
    body = text[start:end]
    new_body, count = re.subn(r"^(\s*)" + re.escape(cell) + r"(\s)", r"\g<1>" + new_cell + r"\g<2>", body)
    if count != 1:
        fail(f"{instance}: cell {cell} not found at the start of its statement")
    return text[:start] + new_body + text[end:], body, new_body


def verify(before, after, top, instance, changes, swapped_cell=None):
    """Both netlists alike but for the named pins, or the cell, of one instance."""
    old, new = parse(before), parse(after)
    if old.keys() != new.keys():
        fail("the edit changed the set of modules")
    for name in old:
        first, second = old[name], new[name]
        if (first.ports, first.widths, first.alias) != (second.ports, second.widths, second.alias):
            fail(f"the edit changed the ports or assigns of {name}")
        if len(first.instances) != len(second.instances):
            fail(f"the edit changed the instance count of {name}")
        for (cell, label, pins), (new_cell, new_label, new_pins) in zip(first.instances, second.instances):
            if swapped_cell and (name, label) == (top, instance):
                cell = swapped_cell
            if (cell, label) != (new_cell, new_label):
                fail(f"the edit moved or changed instance {label} of {name}")
            changed = {pin for pin in pins.keys() | new_pins.keys() if pins.get(pin) != new_pins.get(pin)}
            expected = set(changes) if (name, label) == (top, instance) else set()
            if changed != expected:
                fail(f"{name}/{label}: pins {sorted(changed)} changed, {sorted(expected)} expected")


def driver_flop(module, port):
    """Flop behind an output port, through buffers and inverters."""
    drivers = {}
    for cell, instance, pins in module.instances:
        for pin in OUTPUT_PINS:
            if pins.get(pin):
                drivers.setdefault(module.find(pins[pin][0]), []).append((cell, instance, pins))
    net, path = module.find(port), [port]
    while True:
        found = drivers.get(net, [])
        if len(found) != 1:
            fail(f"{' <- '.join(path)} has {len(found)} drivers")
        cell, instance, pins = found[0]
        path.append(f"{instance} ({cell})")
        if FLOP.match(cell):
            return instance, cell, path
        if not PASS_THROUGH.match(cell):
            fail(f"{' <- '.join(path)} is driven by logic, not a flop")
        net = module.find(pins["A"][0])


def scan_enable_cut(text, top, flops_file, chain):
    """The first flop of a chain captures its functional input instead of scan_in."""
    firsts = [line.split()[2] for line in Path(flops_file).read_text().splitlines()
              if line.split()[:2] == [str(chain), "0"]]
    if len(firsts) != 1:
        fail(f"{flops_file} gives {len(firsts)} first flops for chain {chain}")
    instance = firsts[0]
    if "/" in instance:
        fail(f"first flop {instance} of chain {chain} lies below {top}")
    _, body = statement_body(text, instance)
    if connection(body, "SCE").startswith(("1'b", "1'h")):
        fail(f"{instance}: SCE is already a constant")
    if connection(body, "D") == connection(body, "SCD"):
        fail(f"{instance}: D and SCD share a net, so the cut would not show")
    print(f"chain {chain} first flop {instance}: SCE tied low")
    return instance, {"SCE": "1'b0"}


def reset_lost(text, module, port):
    """The flop behind a port loses its reset and holds its unknown start."""
    instance, cell, path = driver_flop(module, port)
    _, body = statement_body(text, instance)
    if connection(body, "RESET_B").startswith(("1'b", "1'h")):
        fail(f"{instance}: RESET_B is already a constant")
    held = connection(body, "Q")
    print(f"{' <- '.join(path)}: RESET_B tied high, D from Q ({held})")
    return instance, {"RESET_B": "1'b1", "D": held}


def clock_root_weak(module, port):
    """The buffer or inverter that the clock port drives takes the smallest drive of its kind."""
    net = module.find(port)
    roots = [(cell, instance) for cell, instance, pins in module.instances
             if DRIVE.match(cell) and pins.get("A") and module.find(pins["A"][0]) == net]
    if len(roots) != 1:
        fail(f"port {port} drives {len(roots)} buffers and inverters, one expected")
    cell, instance = roots[0]
    smallest = DRIVE.match(cell).group(1) + "_1"
    if cell == smallest:
        fail(f"{instance} is already {smallest}")
    print(f"{port} -> {instance}: {cell} swapped for {smallest}")
    return instance, cell, smallest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("scan-enable-cut", "reset-lost", "clock-root-weak"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flops", help="chain trace written by the scan check")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--port", default="cand_valid", help="output port for reset-lost, clock port for clock-root-weak")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    modules = parse(text)
    if arguments.top not in modules:
        fail(f"{arguments.netlist} holds no module {arguments.top}")
    if arguments.kind == "clock-root-weak":
        instance, cell, smallest = clock_root_weak(modules[arguments.top], arguments.port)
        edited, body, new_body = swap_cell(text, instance, cell, smallest)
        verify(text, edited, arguments.top, instance, {}, swapped_cell=smallest)
    else:
        if arguments.kind == "scan-enable-cut":
            instance, changes = scan_enable_cut(text, arguments.top, arguments.flops, arguments.chain)
        else:
            instance, changes = reset_lost(text, modules[arguments.top], arguments.port)
        edited, body, new_body = edit(text, instance, changes)
        verify(text, edited, arguments.top, instance, changes)
    Path(arguments.output).write_text(edited)
    print(f"before: {' '.join(body.split())}")
    print(f"after:  {' '.join(new_body.split())}")


if __name__ == "__main__":
    main()
