#!/usr/bin/env python3
"""Copy of a DEF with every spare cell renamed out of the spare naming, for cell_report.py."""

import re
import sys

source, target = sys.argv[1:3]
component = re.compile(r"^(\s*- )spare_(\S+ .*)$")

inside = False
renamed = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = component.match(line) if inside else None
        if match:
            line = f"{match.group(1)}unnamed_{match.group(2)}\n"
            renamed += 1
        out.write(line)

if not renamed:
    sys.exit(f"{source}: no spare cell to rename")
print(f"{target}: {renamed} spare cells renamed")
