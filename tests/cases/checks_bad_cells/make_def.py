#!/usr/bin/env python3
"""Copy of a DEF with every second LVT or RVT logic cell swapped to its SLVT twin, for cell_report.py."""

import re
import sys

source, target = sys.argv[1:3]
component = re.compile(r"^(\s*- \S+ )(\S+)_ASAP7_75t_(L|R)(\s.*)$")
physical = ("TAPCELL", "FILLER", "DECAP")

inside = False
seen = swapped = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = component.match(line) if inside else None
        if match and not match.group(2).startswith(physical):
            seen += 1
            if seen % 2 == 0:
                line = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(4)}\n"
                swapped += 1
        out.write(line)

if not swapped:
    sys.exit(f"{source}: no LVT or RVT logic cell to swap")
print(f"{target}: {swapped} of {seen} LVT and RVT logic cells swapped to SLVT")
