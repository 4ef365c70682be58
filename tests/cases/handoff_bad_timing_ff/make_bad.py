#!/usr/bin/env python3
"""FF model copy whose hold of one input, from its clock, is 40 ps too small."""

import re
import sys

PIN = "rx0_data[5]"
SHIFT = -40.0


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()
    if not re.search(r"^library \(xru_ff\)", text, re.M):
        sys.exit(f"make_bad: {source} is not the FF model")
    start = text.find(f'pin("{PIN}")')
    if start < 0:
        sys.exit(f"make_bad: {source} has no pin {PIN}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    groups = [g for g in re.split(r"(?=\n\s*timing\(\))", body) if "timing_type : hold_rising;" in g]
    if len(groups) != 1:
        sys.exit(f"make_bad: expected one hold_rising group in {PIN}")
    group = re.sub(r"values\(.*?\);", lambda table: re.sub(
        r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group()) + SHIFT:g}", table.group()), groups[0], flags=re.S)
    open(out, "w").write(text[:start] + body.replace(groups[0], group) + text[end:])
    print(f"make_bad: hold of {PIN} moved by {SHIFT:g} ps in {out}")


if __name__ == "__main__":
    main()
