#!/usr/bin/env python3
"""Tables of the worst setup and hold endpoints in each mode at SS and FF, from a sign-off run's
timing folder, for a run record."""

import argparse
import sys
from pathlib import Path


def read_slacks(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ValueError(f"{path}: unparsed slack line: {line!r}")
        _, kind, check, _, slack, endpoint, startpoint = fields
        rows.append((float(slack) * 1000.0, "setup" if kind == "max" else "hold", check, endpoint, startpoint))
    if not rows:
        raise ValueError(f"{path}: no slack lines")
    return rows


def table(rows, title):
    rule = "=========  " + "=" * 64 + "  " + "=" * 64
    lines = [title, "", rule, f"{'slack ps':9s}  {'endpoint':64s}  startpoint", rule]
    for slack, _, _, endpoint, startpoint in rows:
        lines.append(f"{slack:9.1f}  {endpoint[:64]:64s}  {startpoint[:64]}")
    lines.append(lines[2])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="the run's timing folder (MODE/CORNER/sta.tsv)")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    out = [f".. Written by scripts/run_excerpts.py from {args.timing.name}/MODE/CORNER/sta.tsv of the run", ""]
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            path = args.timing / mode / corner / "sta.tsv"
            try:
                rows = read_slacks(path)
            except (OSError, ValueError) as error:
                print(f"run_excerpts: {error}", file=sys.stderr)
                return 1
            for check in ("setup", "hold"):
                worst = sorted(row for row in rows if row[1] == check)[:args.count]
                out.append(table(worst, f"{check.capitalize()}, {mode} at {corner}"))
                out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
