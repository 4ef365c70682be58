#!/usr/bin/env python3
"""Static IR drop per rail with a drop map, and power by unit, from a whole sign-off run's ir and
power folders."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_map import Canvas  # noqa: E402

SUPPLY_V = 0.7
DROP_LIMIT_PCT = 3.0
UNITS = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_merge", "u_parser", "u_context", "u_tracker",
         "u_payload", "u_record", "u_config", "u_core_rst_sync"]


def read_rail(path, ground):
    points = []
    with open(path) as table:
        reader = csv.DictReader(table)
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (KeyError, ValueError):
                raise ValueError(f"{path}: unparsed row {row}")
            points.append((x, y, volts if ground else SUPPLY_V - volts))
    if not points:
        raise ValueError(f"{path}: no voltages")
    return points


def drop_map(points, out, scale=3.0):
    width = int(max(p[0] for p in points) * scale) + 8
    height = int(max(p[1] for p in points) * scale) + 8
    canvas = Canvas(width, height, (16, 16, 16))
    worst = max(p[2] for p in points)
    for x, y, drop in points:
        level = min(1.0, drop / (SUPPLY_V * DROP_LIMIT_PCT / 100.0))
        colour = (int(255 * level), int(200 * (1 - abs(level - 0.5) * 2)), int(255 * (1 - level)))
        canvas.rectangle(x * scale, y * scale, x * scale + 1, y * scale + 1, colour)
    canvas.write_png(out)
    return worst


def power_by_unit(path):
    totals = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (KeyError, ValueError):
                raise ValueError(f"{path}: unparsed row {row}")
            name = row["instance"]
            unit = next((unit for unit in UNITS if name.startswith(unit + ".")), None)
            if unit is None:
                unit = "clock tree" if re.match(r"(clkbuf|clkload|clock_sram)", name) else "unnamed logic"
            kind = "macros" if row["cell"].startswith("fake") else "cells"
            totals[(unit, kind)] = totals.get((unit, kind), 0.0) + watts
    if not totals:
        raise ValueError(f"{path}: no instances")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="the sign-off run's folder (build/signoff/xru)")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    failures = []
    lines = ["Power report", f"  run  {args.run}", "", "rail   worst drop   limit   verdict   map"]
    try:
        for rail, ground in (("VDD", False), ("VSS", True)):
            points = read_rail(args.run / "ir" / f"{rail}.voltage.csv", ground)
            worst = drop_map(points, args.out / f"drop_{rail}.png")
            percent = 100.0 * worst / SUPPLY_V
            verdict = "pass" if percent <= DROP_LIMIT_PCT else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{rail} drop {percent:.2f}% over {DROP_LIMIT_PCT}%")
            lines.append(f"{rail:6s} {worst * 1000:7.2f} mV {percent:5.2f}%  {DROP_LIMIT_PCT:.0f}%   {verdict:8s}  "
                         f"drop_{rail}.png")
        totals = power_by_unit(args.run / "power" / "instances.tsv")
    except (OSError, ValueError) as error:
        failures.append(str(error))
        totals = {}

    if totals:
        lines += ["", "power by unit, mW (logic outside the registers keeps no unit name in the flat netlist)",
                  f"  {'unit':16s} {'cells':>10s} {'macros':>10s}"]
        units = sorted({unit for unit, _ in totals}, key=lambda unit: -sum(
            value for (name, _), value in totals.items() if name == unit))
        for unit in units:
            lines.append(f"  {unit:16s} {1000 * totals.get((unit, 'cells'), 0.0):10.2f} "
                         f"{1000 * totals.get((unit, 'macros'), 0.0):10.2f}")
        lines.append(f"  {'total':16s} {1000 * sum(totals.values()):10.2f}")
        lines.append("  The macros' stated powers, which the sign-off adds to their Liberty power, are not in this table.")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("CHECK FAIL" if failures else "CHECK PASS")
    text = "\n".join(lines)
    (args.out / "power_report.txt").write_text(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
