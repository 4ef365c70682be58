#!/usr/bin/env python3
"""Netlist copy with one spare flop's SE pin moved from its tie cell to scan_en."""

import re
import sys

SPARE_FLOP = re.compile(r"^\s*SDF\w+\s+(spare_\w+)\s*\((.*?)\);", re.M | re.S)
SE_PIN = re.compile(r"\.SE\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()

    spare = next(SPARE_FLOP.finditer(text), None)
    if spare is None:
        sys.exit("make_bad: the netlist holds no spare flop")
    if SE_PIN.search(spare.group(2)) is None:
        sys.exit(f"make_bad: {spare.group(1)} has no SE connection")

    body = SE_PIN.sub(".SE(scan_en)", spare.group(2), count=1)
    text = text[:spare.start(2)] + body + text[spare.end(2):]
    open(out, "w").write(text)
    print(f"make_bad: {spare.group(1)}/SE now on scan_en")


if __name__ == "__main__":
    main()
