#!/usr/bin/env python3
"""Abstract copy with one pin pulled off the boundary, VDD without its M8 stripes and an M8 obstruction."""

import re
import sys

PIN = "cfg_tvalid"
INSET = 5.0


def main():
    source, out = sys.argv[1:3]
    text = open(source).read()

    # Pin inside the block
    pin = re.search(rf"^  PIN {PIN}\n.*?^  END {PIN}\n", text, re.M | re.S)
    if pin is None:
        sys.exit(f"make_bad: {source} has no pin {PIN}")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    def pull(match):
        x0, y0, x1, y1 = (float(v) for v in match.groups())
        dx = INSET if x0 <= 0 else -INSET if x1 >= width else 0
        dy = INSET if y0 <= 0 else -INSET if y1 >= height else 0
        return f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pull, pin.group())
    text = text[:pin.start()] + moved + text[pin.end():]

    # VDD on M9 only
    vdd = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.M | re.S)
    stripped = re.sub(r"      LAYER M8 ;\n(?:        RECT[^\n]*\n)*", "", vdd.group())
    if stripped == vdd.group():
        sys.exit("make_bad: VDD has no M8 shapes")
    text = text[:vdd.start()] + stripped + text[vdd.end():]

    # Obstruction over the grid
    obs = text.index("  OBS\n") + len("  OBS\n")
    text = text[:obs] + f"    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;\n" + text[obs:]

    open(out, "w").write(text)
    print(f"make_bad: {PIN} moved {INSET:g} um inside, VDD left on M9 only, M8 obstructed, in {out}")


if __name__ == "__main__":
    main()
