#!/usr/bin/env python3
"""Copy of a DEF with the first spare flop's clock taken off its tie cell and driven by the
cluster's spare inverter, for clock_report.tcl."""

import re
import sys

source, target = sys.argv[1:3]
flop = inverter = None
nets_inside = False
moved = added = False
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if flop is None:
            match = re.match(r"^\s*- (spare_\d+_\d+)_flop_0 ", line)
            if match:
                flop = f"{match.group(1)}_flop_0"
                inverter = f"{match.group(1)}_inv_0"
        if line.startswith("NETS "):
            nets_inside = True
            count = int(line.split()[1])
            line = f"NETS {count + 1} ;\n"
            out.write(line)
            if flop:
                out.write(f"    - spare_clock_bad ( {inverter} Y ) ( {flop} CLK ) + USE SIGNAL ;\n")
                added = True
            continue
        if nets_inside and flop and f"( {flop} CLK )" in line:
            line = line.replace(f"( {flop} CLK )", "")
            moved = True
        if line.startswith("END NETS"):
            nets_inside = False
        out.write(line)

if not (added and moved):
    sys.exit(f"{source}: no spare flop whose clock could be moved")
print(f"{target}: {flop}/CLK driven by {inverter}/Y")
