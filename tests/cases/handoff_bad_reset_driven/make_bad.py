#!/usr/bin/env python3
"""SS reset report with the driving cell, in which core_rst_n's pin shows no transition and a line of
rx_rst_n2's path is cut short."""

import re
import sys

UNDRIVEN = "core_rst_n"
CUT = "rx_rst_n2"


def block_of(blocks, port, source):
    found = [n for n, block in enumerate(blocks) if block.startswith(f"reset {port}\n")]
    if len(found) != 1:
        sys.exit(f"make_bad: {source} has no single report of {port}")
    return found[0]


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()
    if not re.search(r"^driver set_driving_cell ", text, re.M):
        sys.exit(f"make_bad: {source} names no driving cell")
    blocks = re.split(r"(?=^reset )", text, flags=re.M)

    # Pin line of the path with the slew column at 0
    n = block_of(blocks, UNDRIVEN, source)
    pin = re.compile(rf"^(\s*\S+\s+)(-?\d+\.\d+)(\s+\S+\s+\S+ [v^] {UNDRIVEN} \(in\))$", re.M)
    blocks[n], count = pin.subn(lambda m: m.group(1) + "0.000".rjust(len(m.group(2))) + m.group(3), blocks[n])
    if count != 1:
        sys.exit(f"make_bad: expected one line with cap and slew for the pin {UNDRIVEN}")

    # Last cell of the path cut after its delay
    n = block_of(blocks, CUT, source)
    sink = re.compile(r"^(\s*\S+\s+-?\d+\.\d+)\s+-?\d+\.\d+ [v^] \S+/D \(\S+\)$", re.M)
    blocks[n], count = sink.subn(lambda m: m.group(1), blocks[n])
    if count != 1:
        sys.exit(f"make_bad: expected one data pin line on the path of {CUT}")

    open(out, "w").write("".join(blocks))
    print(f"make_bad: pin {UNDRIVEN} undriven and a line of {CUT} cut in {out}")


if __name__ == "__main__":
    main()
