#!/usr/bin/env python3
"""Copy of a DEF whose core_clk tree buffers are all BUFx2_ASAP7_75t_R, for clock_report.tcl.

The nets stay as they were, so the layout's own SPEF still applies to the copy.
"""

import re
import sys

source, target = sys.argv[1:3]
buffer = re.compile(r"^(\s*- clkbuf_\S*core_clk\S* )(BUF\S+)(\s.*)$")

inside = False
swapped = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        match = buffer.match(line) if inside else None
        if match:
            line = f"{match.group(1)}BUFx2_ASAP7_75t_R{match.group(3)}\n"
            swapped += 1
        out.write(line)

if not swapped:
    sys.exit(f"{source}: no core_clk tree buffer found")
print(f"{target}: {swapped} core_clk tree buffers made BUFx2_ASAP7_75t_R")
