#!/usr/bin/env python3
"""Puts the routed wiring of the listed nets from one DEF into another that holds the same design,
with the routed DEF's non-default rules, which the nets name."""

import argparse
import re
import sys

from splice_nets import connections, name_of, net_entries, section_text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("target", help="the DEF that takes the wiring")
    parser.add_argument("routed", help="the DEF in which the nets were routed")
    parser.add_argument("out")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit(f"{args.nets}: no net")
    target = open(args.target).read()
    routed = open(args.routed).read()
    if section_text(target, "VIAS") != section_text(routed, "VIAS"):
        sys.exit("the via definitions of the two DEFs differ")

    section, entries = net_entries(target, args.target)
    _, routed_entries = net_entries(routed, args.routed)
    wiring = {name_of(entry): entry for entry in routed_entries}
    wanted = set(names)
    spliced = []
    taken = 0
    for entry in entries:
        name = name_of(entry)
        if name not in wanted:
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
    if taken != len(wanted):
        sys.exit(f"{len(wanted) - taken} listed nets are not in {args.target}")

    start, end = section.span(2)
    text = target[:start] + "".join(spliced) + target[end:]
    rules = section_text(routed, "NONDEFAULTRULES")
    old_rules = section_text(text, "NONDEFAULTRULES")
    if not rules or not old_rules:
        sys.exit("a DEF without non-default rules")
    text = text.replace(old_rules, rules, 1)
    with open(args.out, "w") as out:
        out.write(text)
    rule_names = ", ".join(re.findall(r"^    - (\S+)", rules, re.M))
    print(f"{taken} nets spliced with the rules {rule_names}; every other line as in {args.target}")


if __name__ == "__main__":
    main()
