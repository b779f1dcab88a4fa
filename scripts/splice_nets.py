#!/usr/bin/env python3
"""Puts the routed wiring of some nets from one DEF into another that holds the same design."""

import argparse
import fnmatch
import re
import sys


def net_entries(text, path):
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no NETS section")
    entries = re.findall(r"^    - .*?;\n", section.group(2), re.S | re.M)
    if len(entries) != int(section.group(1)) or "".join(entries) != section.group(2):
        sys.exit(f"{path}: NETS section not read in full ({len(entries)} entries of {section.group(1)})")
    return section, entries


def name_of(entry):
    return entry.split()[1]


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def section_text(text, name):
    match = re.search(rf"^{name} \d+ ;\n.*?^END {name}\n", text, re.S | re.M)
    return match.group(0) if match else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="the DEF that takes the wiring")
    parser.add_argument("routed", help="the DEF in which the nets were routed")
    parser.add_argument("out")
    parser.add_argument("--nets", required=True, help="glob of the net names to take")
    args = parser.parse_args()

    target = open(args.target).read()
    routed = open(args.routed).read()
    if section_text(target, "VIAS") != section_text(routed, "VIAS"):
        sys.exit("the via definitions of the two DEFs differ")

    section, entries = net_entries(target, args.target)
    _, routed_entries = net_entries(routed, args.routed)
    wiring = {name_of(entry): entry for entry in routed_entries if fnmatch.fnmatchcase(name_of(entry), args.nets)}

    spliced = []
    taken = 0
    for entry in entries:
        name = name_of(entry)
        if not fnmatch.fnmatchcase(name, args.nets):
            spliced.append(entry)
            continue
        if name not in wiring:
            sys.exit(f"net {name} is not in {args.routed}")
        if connections(wiring[name]) != connections(entry):
            sys.exit(f"net {name} connects other pins in {args.routed}")
        if "+ ROUTED" not in wiring[name]:
            sys.exit(f"net {name} has no wiring in {args.routed}")
        spliced.append(wiring[name])
        taken += 1
    if taken != len(wiring):
        sys.exit(f"{len(wiring) - taken} routed nets are not in {args.target}")
    if taken == 0:
        sys.exit(f"no net matches {args.nets}")

    body = "".join(spliced)
    start, end = section.span(2)
    with open(args.out, "w") as out:
        out.write(target[:start] + body + target[end:])
    print(f"{taken} nets spliced; every other line as in {args.target}")


if __name__ == "__main__":
    main()
