"""Targets of a level with its metal fill, from the reports of the fill sessions."""

import argparse
import json
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
KINDS = ("unfilled", "grounded")

BOUND_NOTE = ("Floating fill lies between no fill and grounded fill: its coupling is in series, so each "
              "net's capacitance and each path delay lie between the unfilled and the grounded value, and "
              "the smaller of the two hold slacks at an endpoint bounds its hold slack with the real fill.")


class Check:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def unparsed(self, text):
        print(f"FAIL unparsed: {text}")
        self.failed += 1

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def read(path, check):
    if not os.path.exists(path):
        check.unparsed(f"{path} does not exist")
        return None
    with open(path) as handle:
        return handle.read()


def number(text, pattern, path, check, group=1):
    match = re.search(pattern, text, re.MULTILINE) if text is not None else None
    if not match:
        if text is not None:
            check.unparsed(f"{path}: no line matching '{pattern}'")
        return None
    try:
        return float(match.group(group))
    except ValueError:
        check.unparsed(f"{path}: '{match.group(group)}' is not a number")
        return None


def limits(pairs, name):
    result = {}
    for pair in pairs:
        corner, _, value = pair.partition("=")
        if corner not in CORNERS:
            sys.exit(f"ERROR {name}: unknown corner in '{pair}'")
        result[corner] = float(value)
    if set(result) != set(CORNERS):
        sys.exit(f"ERROR {name}: a limit for each of {', '.join(CORNERS)} is needed")
    return result


def total_capacitance(path, check):
    """Sum of the total capacitance of every net of a SPEF, in its own unit."""
    if not os.path.exists(path):
        check.unparsed(f"{path} does not exist")
        return None
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                try:
                    total += float(fields[2])
                except (IndexError, ValueError):
                    check.unparsed(f"{path}: '{line.strip()}'")
                    return None
                nets += 1
    if nets == 0:
        check.unparsed(f"{path} has no net")
        return None
    return total


def fmt(value, digits=4):
    return "?" if value is None else f"{value:.{digits}f}"


def worse(first, second):
    return None if first is None or second is None else min(first, second)


def hold_endpoints(path, check):
    text = read(path, check)
    if text is None:
        return None
    slacks = {}
    for index, line in enumerate(text.splitlines(), 1):
        fields = line.split(None, 1)
        try:
            slacks[fields[1]] = float(fields[0])
        except (IndexError, ValueError):
            check.unparsed(f"{path}:{index}: '{line}'")
            return None
    if not slacks:
        check.unparsed(f"{path} lists no endpoint")
        return None
    return slacks


def timing(args):
    check = Check()
    data_limits = limits(args.data_slew, "--data-slew")
    clock_limits = limits(args.clock_slew, "--clock-slew")
    figures = {}
    for kind in KINDS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.reports, f"timing_{kind}_{mode}_{corner}.rpt")
                text = read(path, check)
                figures[kind, mode, corner] = {
                    "setup": number(text, r"^setup worst slack: (\S+) ns$", path, check),
                    "hold": number(text, r"^hold worst slack: (\S+) ns$", path, check),
                    "data": number(text, r"^data-path worst slew: (\S+) ns at ", path, check),
                    "clock": number(text, r"^clock-path worst slew: (\S+) ns$", path, check),
                    "bare": number(text, r"^drivers without parasitics, ties and unloaded outputs aside: (\S+)$", path,
                                   check),
                }
                clock_check = re.search(r"^clock-path check: (.*)$", text or "", re.MULTILINE)
                if text is not None and not clock_check:
                    check.unparsed(f"{path}: no clock-path check line")
                figures[kind, mode, corner]["clock_check"] = clock_check.group(1) if clock_check else None
                data_pin = re.search(r"^data-path worst slew: \S+ ns at (\S+)$", text or "", re.MULTILINE)
                figures[kind, mode, corner]["data_pin"] = data_pin.group(1) if data_pin else "?"

    # Hold at each endpoint, the worse of the two extractions
    bounded = {}
    for mode in MODES:
        for corner in CORNERS:
            sides = [hold_endpoints(os.path.join(args.reports, f"hold_{kind}_{mode}_{corner}.txt"), check)
                     for kind in KINDS]
            if None in sides:
                bounded[mode, corner] = None
                continue
            unfilled, grounded = sides
            if set(unfilled) != set(grounded):
                check.unparsed(f"{args.level} {mode} {corner}: the two extractions time different endpoints "
                               f"({len(unfilled)} and {len(grounded)})")
                bounded[mode, corner] = None
                continue
            bounded[mode, corner] = {name: min(unfilled[name], grounded[name]) for name in unfilled}

    # Figures
    print(f"{args.level}: worst slack and slew in ns, without fill and with the fill grounded")
    print(f"{'mode':<6} {'corner':<5} {'setup':>17} {'hold':>17} {'hold bound':>10} "
          f"{'data slew':>17} {'clock slew':>17}")
    for mode in MODES:
        for corner in CORNERS:
            row = [figures[kind, mode, corner] for kind in KINDS]
            hold_bound = worse(row[0]["hold"], row[1]["hold"])
            print(f"{mode:<6} {corner:<5} "
                  f"{fmt(row[0]['setup']):>8} {fmt(row[1]['setup']):>8} "
                  f"{fmt(row[0]['hold']):>8} {fmt(row[1]['hold']):>8} {fmt(hold_bound):>10} "
                  f"{fmt(row[0]['data']):>8} {fmt(row[1]['data']):>8} "
                  f"{fmt(row[0]['clock']):>8} {fmt(row[1]['clock']):>8}")

    print(BOUND_NOTE)
    for mode in MODES:
        endpoints = bounded.get((mode, "fast"))
        if endpoints:
            print(f"worst hold endpoints, {mode} at fast, the worse of both extractions in ns:")
            for name in sorted(endpoints, key=endpoints.get)[:5]:
                print(f"  {endpoints[name]:.4f}  {name}")

    # Fill seen by the extraction
    capacitance = [total_capacitance(path, check) for path in args.spef]
    if None not in capacitance:
        unfilled, grounded = capacitance
        check.item(grounded > unfilled, f"{args.level} fill in the extraction: net capacitance {unfilled:.3f} pF "
                   f"without fill, {grounded:.3f} pF with it grounded (+{100 * (grounded / unfilled - 1):.2f}%)")

    # Targets with the fill
    for mode in MODES:
        for corner in CORNERS:
            grounded = figures["grounded", mode, corner]
            least = args.setup_min if (mode, corner) == ("func", "slow") else 0.0
            if grounded["setup"] is not None:
                check.item(grounded["setup"] >= least, f"{args.level} {mode} {corner} setup: "
                           f"{grounded['setup']:.4f} ns, least {least:.4f} ns")
            least = args.hold_min if corner == "fast" else 0.0
            endpoints = bounded.get((mode, corner))
            if endpoints is not None:
                worst = min(endpoints, key=endpoints.get)
                check.item(endpoints[worst] >= least, f"{args.level} {mode} {corner} hold, the worse of unfilled "
                           f"and grounded: {endpoints[worst]:.4f} ns at {worst}, least {least:.4f} ns")
            if grounded["data"] is not None:
                check.item(grounded["data"] <= data_limits[corner], f"{args.level} {mode} {corner} data slew: "
                           f"{grounded['data']:.4f} ns at {grounded['data_pin']}, limit {data_limits[corner]:.4f} ns")
            if grounded["clock"] is not None:
                check.item(grounded["clock"] <= clock_limits[corner], f"{args.level} {mode} {corner} clock-path "
                           f"slew: {grounded['clock']:.4f} ns, limit {clock_limits[corner]:.4f} ns")
            if grounded["clock_check"] is not None:
                check.item(grounded["clock_check"] == "passed", f"{args.level} {mode} {corner} clock slew check "
                           f"with fill: {grounded['clock_check']}")
            for kind in KINDS:
                bare = figures[kind, mode, corner]["bare"]
                if bare is not None:
                    check.item(bare == 0, f"{args.level} {mode} {corner} {kind}: {bare:.0f} drivers without "
                               f"parasitics")
    return check.finish()


def flat(args):
    check = Check()
    figures = {}
    for kind in KINDS:
        for mode in MODES:
            path = os.path.join(args.reports, f"{kind}_{mode}.rpt")
            text = read(path, check)
            for corner in ("slow", "fast"):
                for side in ("setup", "hold"):
                    figures[kind, mode, corner, side] = number(
                        text, rf"^{mode}\s+{corner}\s+{side}\s+worst slack\s+(\S+) ns,", path, check)
            figures[kind, mode, "bare"] = number(text, r"^drivers without parasitics, ties aside: (\S+)$", path, check)

    print("flat: worst slack in ns, without fill and with the fill grounded")
    for mode in MODES:
        for corner in ("slow", "fast"):
            setup = [figures[kind, mode, corner, "setup"] for kind in KINDS]
            hold = [figures[kind, mode, corner, "hold"] for kind in KINDS]
            print(f"{mode:<6} {corner:<5} setup {fmt(setup[0], 3):>7} {fmt(setup[1], 3):>7}   "
                  f"hold {fmt(hold[0], 3):>7} {fmt(hold[1], 3):>7}, bound {fmt(worse(*hold), 3)}")
    print(BOUND_NOTE)

    for mode in MODES:
        for corner in ("slow", "fast"):
            setup = figures["grounded", mode, corner, "setup"]
            least = args.setup_min if (mode, corner) == ("func", "slow") else 0.0
            if setup is not None:
                check.item(setup >= least, f"flat {mode} {corner} setup: {setup:.3f} ns, least {least:.4f} ns")
            hold = worse(figures["unfilled", mode, corner, "hold"], figures["grounded", mode, corner, "hold"])
            least = args.hold_min if (mode, corner) == ("func", "fast") else 0.0
            if hold is not None:
                check.item(hold >= least, f"flat {mode} {corner} hold, the worse of unfilled and grounded: "
                           f"{hold:.3f} ns, least {least:.4f} ns")
        for kind in KINDS:
            bare = figures[kind, mode, "bare"]
            if bare is not None:
                check.item(bare == 0, f"flat {mode} {kind}: {bare:.0f} drivers without parasitics")
    return check.finish()


def level_power(directory, check):
    powers = {}
    blocks = {}
    for kind in KINDS:
        path = os.path.join(directory, f"power_{kind}.rpt")
        text = read(path, check)
        powers[kind] = number(text, r"^own power: (\S+) mW$", path, check)
        blocks[kind] = number(text, r"^instances of mtp_sector: (\S+)$", path, check)
    return powers, blocks


def power(args):
    check = Check()
    own, blocks = level_power(args.reports, check)
    totals = dict(own)
    if args.block_reports:
        block, _ = level_power(args.block_reports, check)
        for kind in KINDS:
            if None in (own[kind], blocks[kind], block[kind]):
                totals[kind] = None
            else:
                totals[kind] = own[kind] + blocks[kind] * block[kind]
                print(f"{args.level} {kind}: own {own[kind]:.4f} mW, {blocks[kind]:.0f} sectors at "
                      f"{block[kind]:.4f} mW, total {totals[kind]:.4f} mW")
    elif blocks["unfilled"]:
        check.unparsed(f"{args.level} has {blocks['unfilled']:.0f} sectors and no sector power was given")

    text = read(args.signoff, check)
    report = json.loads(text) if text is not None else {}
    signed = report.get("figures", {}).get("power_mw")
    if signed is None and text is not None:
        check.unparsed(f"{args.signoff}: no figure power_mw")
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"(\S+) % \(at most (\S+)\)", item.get("text", ""))
        if not figure:
            check.unparsed(f"{args.signoff}: '{item.get('text')}'")
            continue
        rails[match.group(1)] = (float(figure.group(1)), float(figure.group(2)))
    if text is not None and not rails:
        check.unparsed(f"{args.signoff}: no static drop of a rail")

    em_text = read(args.em, check)
    uses = [100 * float(worst) / float(limit) for worst, limit in
            re.findall(r"^\S+\s+([0-9.]+)\s+([0-9.]+)\s+\d+%\s", em_text or "", re.MULTILINE)]
    if em_text is not None and not uses:
        check.unparsed(f"{args.em}: no layer with its use of the limit")

    if None in totals.values():
        return check.finish()
    ratio = totals["grounded"] / totals["unfilled"]
    print(f"{args.level} power at the typical corner: {totals['unfilled']:.4f} mW without fill, "
          f"{totals['grounded']:.4f} mW with it grounded, ratio {ratio:.5f}")
    if signed is not None:
        check.item(abs(totals["unfilled"] / signed - 1) < 1e-3, f"{args.level} power without fill "
                   f"{totals['unfilled']:.4f} mW against sign-off's {signed:.4f} mW")
    check.item(ratio >= 1.0, f"{args.level} fill adds power: ratio {ratio:.5f}")
    for rail, (drop, limit) in sorted(rails.items()):
        scaled = drop * ratio
        check.item(scaled <= limit, f"{args.level} static drop of {rail}: {drop:.5f}% without fill, "
                   f"{scaled:.5f}% scaled by the power, limit {limit:g}%")
    if uses:
        worst = max(uses)
        scaled = worst * ratio
        check.item(scaled <= args.em_max, f"{args.level} EM: {worst:.1f}% of the derated limit without fill, "
                   f"{scaled:.1f}% scaled by the power, target {args.em_max:g}%")
    return check.finish()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("timing")
    level.add_argument("--level", required=True)
    level.add_argument("--reports", required=True)
    level.add_argument("--setup-min", type=float, required=True)
    level.add_argument("--hold-min", type=float, required=True)
    level.add_argument("--data-slew", nargs=3, required=True, metavar="CORNER=NS")
    level.add_argument("--clock-slew", nargs=3, required=True, metavar="CORNER=NS")
    level.add_argument("--spef", nargs=2, required=True, metavar=("UNFILLED", "GROUNDED"))

    both = commands.add_parser("flat")
    both.add_argument("--reports", required=True)
    both.add_argument("--setup-min", type=float, required=True)
    both.add_argument("--hold-min", type=float, required=True)

    supply = commands.add_parser("power")
    supply.add_argument("--level", required=True)
    supply.add_argument("--reports", required=True)
    supply.add_argument("--block-reports")
    supply.add_argument("--signoff", required=True)
    supply.add_argument("--em", required=True)
    supply.add_argument("--em-max", type=float, required=True)

    args = parser.parse_args()
    return {"timing": timing, "flat": flat, "power": power}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
