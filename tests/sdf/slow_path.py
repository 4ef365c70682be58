#!/usr/bin/env python3
"""Copies an SDF file with the clock-to-output delays of some cells made longer."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(.*?)\)\s*$")
IOPATH = re.compile(r"^(\s*\(IOPATH\s+\S+\s+\S+\s+)(.*)\)\s*$")
TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")


def lengthen(triple, extra):
    values = [format(float(value) + extra, ".4f") if value else "" for value in triple.groups()]
    return "(" + ":".join(values) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf_in")
    parser.add_argument("sdf_out")
    parser.add_argument("--slow", nargs=3, action="append", required=True, metavar=("PATTERN", "EXTRA", "COUNT"),
                        help="instances whose unescaped name matches PATTERN get EXTRA (in the SDF's unit) on "
                             "every IOPATH; exactly COUNT of them must match")
    args = parser.parse_args()

    rules = [(re.compile(pattern), float(extra), int(count)) for pattern, extra, count in args.slow]
    matched = [set() for _ in rules]
    edited = 0
    extra = None
    with open(args.sdf_in) as source, open(args.sdf_out, "w") as target:
        for line in source:
            instance = INSTANCE.match(line)
            if instance:
                name = instance.group(1).replace("\\", "")
                extra = None
                for index, (pattern, amount, _) in enumerate(rules):
                    if pattern.fullmatch(name):
                        extra = amount
                        matched[index].add(name)
                        break
            elif extra is not None:
                path = IOPATH.match(line)
                if path:
                    line = path.group(1) + TRIPLE.sub(lambda triple: lengthen(triple, extra), path.group(2)) + ")\n"
                    edited += 1
            target.write(line)

    failed = False
    for (pattern, amount, count), names in zip(rules, matched):
        print(f"slow_path: {len(names)} instances matching {pattern.pattern} lengthened by {amount}")
        if len(names) != count:
            print(f"slow_path: {count} instances expected")
            failed = True
    if edited == 0:
        print("slow_path: no IOPATH edited")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
