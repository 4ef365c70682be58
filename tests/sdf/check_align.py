#!/usr/bin/env python3
"""Reads the log of an align run on the routed netlist and judges its stamp spread."""

import argparse
import re
import sys

FIGURE = re.compile(r"^ALIGN FIGURE (-?\d+) cycles over (\d+) groups$", re.M)
GROUP = re.compile(r"^ALIGN GROUP (\d+): (\d+) records, stamps (\d+) to (\d+) \((\d+) cycles\)", re.M)
APART = re.compile(r"^ALIGN APART group (\d+)$", re.M)
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)
ERROR_COUNT = re.compile(r"^(\d+) errors$", re.M)


def judge(args):
    text = open(args.log, errors="replace").read()
    name = f"sdf-align {args.corner}"
    misses = []

    # Annotation
    coverage = re.search(args.coverage_pattern, text)
    if not coverage:
        return [f"{name}: no annotation summary in {args.log}"], None
    full, total, partial, missing = (int(value) for value in coverage.groups())
    print(f"{name}: SDF annotation: {full} of {total} instances fully annotated, {partial} in part, {missing} not")
    if full == 0:
        misses.append(f"{name}: the SDF annotated nothing")
    if missing > 0:
        misses.append(f"{name}: {missing} instances without SDF delays")
    if partial > args.partial_allowed:
        misses.append(f"{name}: {partial} instances annotated in part, {args.partial_allowed} allowed")

    checks = re.search(args.violation_pattern, text)
    if checks:
        where = f" (see {args.violations})" if args.violations else ""
        print(f"{name}: {checks.group(1)} timing check violations reported, without X{where}")
    else:
        misses.append(f"{name}: no timing check summary in {args.log}")

    # Bench verdict
    verdict = VERDICT.findall(text)
    if not verdict:
        misses.append(f"{name}: the bench gave no verdict (exit {args.status})")
    elif verdict[-1] != "PASS":
        misses.append(f"{name}: the bench verdict is {verdict[-1]}")
    if args.status not in (0, 1):
        misses.append(f"{name}: the simulation ended with exit {args.status}")
    # A log without an error count is a miss whatever its verdict, because the bench prints one
    # before every verdict.
    counts = ERROR_COUNT.findall(text)
    if counts:
        errors = int(counts[-1])
    else:
        errors = None
        misses.append(f"{name}: the bench gave no error count (verdict {verdict[-1] if verdict else 'missing'})")
    if errors != 0:
        for line in text.splitlines():
            if "(cycle " in line:
                print(line)
    if errors:
        misses.append(f"{name}: the bench reported {errors} errors")

    # Figure
    groups = GROUP.findall(text)
    for number, records, low, high, spread in groups:
        if int(records) != 4:
            misses.append(f"{name}: group {number} has {records} records, not one a lane")
    for number in APART.findall(text):
        misses.append(f"{name}: group {number} did not enter together, so it is not counted")
    if len(groups) != args.groups:
        misses.append(f"{name}: {len(groups)} alignment groups seen, {args.groups} in the case")
    figure = FIGURE.findall(text)
    if not figure:
        misses.append(f"{name}: no alignment figure in {args.log}")
        return misses, None
    spread, counted = int(figure[-1][0]), int(figure[-1][1])
    if counted == 0 or spread < 0:
        misses.append(f"{name}: no group counted for the figure")
        return misses, None
    if spread > args.limit:
        misses.append(f"{name}: largest stamp difference {spread} cycles, over the limit of {args.limit}")
    return misses, (spread, counted)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--coverage-pattern", required=True,
                        help="four groups: fully annotated, annotatable, partly annotated, not annotated")
    parser.add_argument("--partial-allowed", type=int, default=0,
                        help="instances that may be annotated in part, such as clock gates timed at their pins")
    parser.add_argument("--violation-pattern", required=True, help="one group: timing check violations")
    parser.add_argument("--violations", default="", help="file of the timing check violations")
    args = parser.parse_args()
    try:
        misses, figure = judge(args)
    except (OSError, re.error) as error:
        print(f"sdf-align {args.corner}: {error}")
        return 1
    if figure:
        print(f"sdf-align {args.corner}: largest stamp difference {figure[0]} cycles over {figure[1]} groups, "
              f"limit {args.limit}")
    for miss in misses:
        print(miss)
    print(f"sdf-align {args.corner}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
