#!/usr/bin/env python3
"""Copy a flat netlist with one output port turned into an internal wire."""

import re
import sys


def strip_port(text, port):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit("strip_port: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"strip_port: {port} is not a port of the module")
    # An escaped name ends at white space, which the split took off.
    kept = ",\n    ".join(name + " " if name.startswith("\\") else name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
    if count != 1:
        sys.exit(f"strip_port: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_port.py NETLIST PORT OUT")
    source, port, out = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(out, "w") as copy:
        copy.write(strip_port(text, port))


if __name__ == "__main__":
    main()
