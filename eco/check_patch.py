#!/usr/bin/env python3
"""Compares the changed layout's netlist with the synthesis of the patched RTL under random patterns.

Every endpoint at which the frozen layout's netlist equals the frozen synthesis must equal the new
synthesis in the changed layout. The cells must be those of the frozen layout, with the same
masters. A new register of the patch stands on a spare flip-flop: the patch's flop line names the
register and the net of its QN pin, and that spare is compared as the register. Random patterns find
a wrong connection; the sign-off's equivalence check is the proof."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import Evaluator, Library, Netlist, Patterns  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True, help="netlist of the frozen layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed layout")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--patch", required=True, help="the patch, for its new registers")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    library = Library(args.lib_dir)
    old_synth = Netlist(args.old_synth, library)
    new_synth = Netlist(args.new_synth, library)
    routed = Netlist(args.routed, library)
    changed = Netlist(args.changed, library)

    # Cells
    failures = []
    added = sorted(set(changed.cells) - set(routed.cells))
    removed = sorted(set(routed.cells) - set(changed.cells))
    resized = sorted(name for name in set(changed.cells) & set(routed.cells) if changed.cells[name] != routed.cells[name])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized)):
        if names:
            failures.append(f"{len(names)} cells {kind}: {', '.join(names[:5])}")

    # New registers: the spare whose QN pin is on the net that the patch gives
    registers = {}
    with open(args.patch) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "flop":
                pins = dict(field.split("=", 1) for field in fields[5:])
                registers[pins["QN"]] = fields[3]
    aliases = {}
    for net, register in registers.items():
        spares = [name for name, master in changed.cells.items()
                  if master in library.sequential and changed.pins[name].get("QN") == net]
        if len(spares) != 1 or not spares[0].startswith("spare_"):
            failures.append(f"new register {register}: {len(spares)} cells drive {net}, not one spare")
            continue
        aliases[spares[0]] = register

    # Logic
    patterns = Patterns(args.width, args.seed)
    old = Evaluator(old_synth, patterns)
    new = Evaluator(new_synth, patterns)
    before = Evaluator(routed, patterns)
    after = Evaluator(changed, patterns)
    after.aliases = aliases
    old_points = old_synth.endpoints()
    new_points = new_synth.endpoints()
    routed_points = routed.endpoints()
    changed_points = changed.endpoints()
    compared = [point for point in routed_points if point in new_points and point in changed_points
                and before.net(routed_points[point]) == old.net(old_points[point])]
    wrong = [point for point in compared if after.net(changed_points[point]) != new.net(new_points[point])]
    for spare, register in aliases.items():
        point = f"{register}/D"
        if point not in new_points:
            failures.append(f"new register {register} is not in the new synthesis")
            continue
        compared.append(point)
        if after.net(changed_points[f"{spare}/D"]) != new.net(new_points[point]):
            wrong.append(f"{point} (on {spare})")
    missing = sorted(set(point for point in new_points if point not in old_points)
                     - {f"{register}/D" for register in aliases.values()})
    if missing:
        failures.append(f"{len(missing)} new registers of the new synthesis have no spare: {', '.join(missing[:5])}")
    moved = [point for point in compared if point not in old_points
             or old.net(old_points[point]) != new.net(new_points[point])]
    if wrong:
        failures.append(f"{len(wrong)} endpoints differ from the new synthesis: {', '.join(wrong[:5])}")
    if not moved:
        failures.append("no endpoint changes between the two syntheses")
    print(f"check-patch: {len(compared)} endpoints compared on {args.width} patterns, {len(moved)} of them "
          f"changed by the RTL patch, {len(wrong)} wrong; {len(routed_points) - len(compared)} others "
          f"(scan outputs, spare inputs) left out")
    print(f"check-patch: {len(changed.cells)} cells, {len(added)} added, {len(removed)} removed, "
          f"{len(resized)} resized")
    for failure in failures:
        print(f"check-patch: FAIL {failure}")
    if failures:
        sys.exit(1)
    print("check-patch: the changed layout's logic matches the new synthesis")


if __name__ == "__main__":
    main()
