#!/usr/bin/env python3
"""Netlist copy with one scan flop's scan enable tied high, which equivalence must reject."""

import re
import sys

TARGET = "u_record.beat_valid"


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()

    # First scan flop of the target register, from its cell name to the end of its connections
    cell = re.compile(r"SDF[HL]x\d_ASAP7_75t_\w+\s+\\?(" + re.escape(TARGET) + r"\S*)\s*\((.*?)\);", re.S)
    match = cell.search(text)
    if not match:
        sys.exit(f"make_bad: no scan flop of {TARGET} found")
    body = match.group(2)
    tied, count = re.subn(r"\.SE\(\s*[^)]*\)", ".SE(1'b1)", body)
    if count != 1:
        sys.exit(f"make_bad: {match.group(1)} has no single SE pin")
    text = text[:match.start(2)] + tied + text[match.end(2):]
    open(out, "w").write(text)
    print(f"make_bad: SE of {match.group(1)} tied high")


if __name__ == "__main__":
    main()
