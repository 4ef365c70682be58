#!/usr/bin/env python3
"""Holds the routed layout's slack, placement, grid, wiring, router violations and global-route overflow against the open items.

Unconstrained endpoints and constraints that match nothing are judged by the early sign-off run
on the placed layout, in every mode with the committed constraints.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(pending, key):
    # A row lists an item when its key covers the item's key, or the item's whole check
    for row in pending:
        if fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(key, row + ":*"):
            return row
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", type=Path, required=True)
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--stage", default="5_route")
    parser.add_argument("--route-log", type=Path, required=True, help="global route log of the layout")
    parser.add_argument("--overflow-line", required=True,
                        help="pattern of the router's final overflow line, with edges and tracks as groups")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    faults = []
    figures = {}

    # Gate figures of the report step
    gate = args.reports / f"{args.stage}_gate.rpt"
    if not gate.exists():
        print(f"flow_gate: {gate} is missing")
        return 1
    for line in gate.read_text().splitlines():
        parts = line.split()
        if len(parts) != 2:
            print(f"flow_gate: unreadable line in {gate}: {line!r}")
            return 1
        try:
            figures[parts[0]] = float(parts[1])
        except ValueError:
            print(f"flow_gate: unreadable figure in {gate}: {line!r}")
            return 1
    needed = ["setup_wns_ps", "hold_wns_ps", "placement_faults", "grid_faults_VDD", "grid_faults_VSS", "wiring_faults"]
    for name in needed:
        if name not in figures:
            print(f"flow_gate: {gate} has no {name}")
            return 1

    # Router violations
    drc = args.reports / f"{args.stage}_drc.rpt"
    if not drc.exists():
        print(f"flow_gate: {drc} is missing")
        return 1
    figures["router_violations"] = float(drc.read_text().count("violation type:"))

    # Global-route overflow over the platform's reserve, as the stage's log ends it. Without overflow
    # the router prints no such line and its first-route table totals 0.
    if not args.route_log.exists():
        print(f"flow_gate: {args.route_log} is missing")
        return 1
    text = args.route_log.read_text(errors="replace")
    ends = re.findall(args.overflow_line, text)
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", text, re.M)
    if ends:
        figures["grt_overflow_tracks"] = float(ends[-1][1])
    elif totals and totals[-1] == "0":
        figures["grt_overflow_tracks"] = 0.0
    else:
        print(f"flow_gate: no final overflow figure in {args.route_log}")
        return 1

    checks = [
        ("setup_wns_ps", figures["setup_wns_ps"] < 0, "flow_setup"),
        ("hold_wns_ps", figures["hold_wns_ps"] < 0, "flow_hold"),
        ("placement_faults", figures["placement_faults"] > 0, "flow_placement"),
        ("grid_faults_VDD", figures["grid_faults_VDD"] > 0, "flow_grid"),
        ("grid_faults_VSS", figures["grid_faults_VSS"] > 0, "flow_grid"),
        ("wiring_faults", figures["wiring_faults"] > 0, "flow_wiring"),
        ("router_violations", figures["router_violations"] > 0, "flow_drc"),
        ("grt_overflow_tracks", figures["grt_overflow_tracks"] > 0, "grt_overflow"),
    ]
    for name, bad, key in checks:
        if not bad:
            state = "ok"
        else:
            row = listed(pending, key)
            state = f"open, listed as {row}" if row else "FAIL"
            if not row:
                faults.append(name)
        print(f"{name:24s} {figures[name]:12.1f}  {state}")

    # A row under which nothing is open must go
    for name, bad, key in checks:
        row = listed(pending, key)
        if not bad and row == key:
            print(f"{name:24s} row {row} stands with nothing open under it")
            faults.append(name)

    if faults:
        print("FLOW GATE FAIL: " + ", ".join(faults))
        return 1
    print("FLOW GATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
