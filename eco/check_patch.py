#!/usr/bin/env python3
"""Compares the changed layout's netlist with the synthesis of the patched RTL under random patterns.

Every endpoint at which the frozen layout's netlist equals the frozen synthesis must equal the new
synthesis in the changed layout. The cells must be those of the frozen layout, with the same
masters. Random patterns find a wrong connection; the sign-off's equivalence check is the proof."""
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

    # Logic
    patterns = Patterns(args.width, args.seed)
    old = Evaluator(old_synth, patterns)
    new = Evaluator(new_synth, patterns)
    before = Evaluator(routed, patterns)
    after = Evaluator(changed, patterns)
    old_points = old_synth.endpoints()
    new_points = new_synth.endpoints()
    routed_points = routed.endpoints()
    changed_points = changed.endpoints()
    compared = [point for point in routed_points if point in new_points and point in changed_points
                and before.net(routed_points[point]) == old.net(old_points[point])]
    wrong = [point for point in compared if after.net(changed_points[point]) != new.net(new_points[point])]
    moved = [point for point in compared if old.net(old_points[point]) != new.net(new_points[point])]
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
