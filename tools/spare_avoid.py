#!/usr/bin/env python3
"""Spare cells whose pins the router found no access point for, or found walled in, with their places,
as lines "name x y"."""

import re
import sys

log, definition = sys.argv[1], sys.argv[2]
text = open(log).read()
names = set(re.findall(r"No access point for (spare_[^/\s]+)/", text))
for pins in re.findall(r"DRT-9911\].*?walled in .*?: (.*)", text):
    names.update(re.findall(r"(spare_[^/\s]+)/", pins))
names = sorted(names)
if not names:
    sys.exit(f"{log} names no spare without an access point")
places = dict((name, (x, y)) for name, x, y in
              re.findall(r"^\s*- (spare_\S+) \S+ .*?\+ PLACED \( (-?\d+) (-?\d+) \)", open(definition).read(), re.M))
for name in names:
    if name not in places:
        sys.exit(f"{name} is not placed in {definition}")
    print(name, *places[name])
