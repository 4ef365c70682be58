#!/usr/bin/env python3
"""Copy of a DEF with three of lane 2's write pointer synchroniser flops moved to the SW corner.

For gray_report.tcl with placement parasitics: the moved bits arrive hundreds of picoseconds after
the others, so the bus spread fails. A SPEF of the original layout would not show the move.
"""

import re
import sys

source, target = sys.argv[1:3]
flop = re.compile(r"^(\s*- u_lane2\.u_wr_gray_sync\.sync_q1\\\[[345]\\\]\S* .*?)PLACED \( -?\d+ -?\d+ \) \w+(.*)$")

inside = False
moved = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = flop.match(line) if inside else None
        if match:
            line = f"{match.group(1)}PLACED ( 20000 20000 ) N{match.group(2)}\n"
            moved += 1
        out.write(line)

if moved != 3:
    sys.exit(f"{source}: {moved} of lane 2's sync_q1[3..5] flops found, 3 expected")
print(f"{target}: lane 2 write pointer sync_q1[3..5] moved to (20, 20) um")
