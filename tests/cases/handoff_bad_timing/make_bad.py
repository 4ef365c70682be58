#!/usr/bin/env python3
"""SS model copy whose setup of one input, from its clock, is 40 ps too small."""

import re
import sys

PIN = "cfg_tdata[3]"
SHIFT = -40.0


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()
    start = text.find(f'pin("{PIN}")')
    if start < 0:
        sys.exit(f"make_bad: {source} has no pin {PIN}")
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    body = text[start:end]
    groups = [g for g in re.split(r"(?=\n\s*timing\(\))", body) if "timing_type : setup_rising;" in g]
    if len(groups) != 1 or "sdf_cond" in groups[0]:
        sys.exit(f"make_bad: expected one late setup_rising group in {PIN}")
    group = re.sub(r"values\(.*?\);", lambda table: re.sub(
        r"-?\d+(?:\.\d+)?", lambda m: f"{float(m.group()) + SHIFT:g}", table.group()), groups[0], flags=re.S)
    open(out, "w").write(text[:start] + body.replace(groups[0], group) + text[end:])
    print(f"make_bad: setup of {PIN} moved by {SHIFT:g} ps in {out}")


if __name__ == "__main__":
    main()
