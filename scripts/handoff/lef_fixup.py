#!/usr/bin/env python3
"""Abstract of xru for the integrator: grid pins on M8 and M9, obstructions on M1 to M7 only."""

import argparse
import re
import sys

ROUTING = [f"M{n}" for n in range(1, 8)]
GRID = ["M8", "M9"]
# Half the 1.6 um space between a VDD and a VSS stripe, which the plain abstract fills when it
# merges the two.
GAP = 0.81


def read_stripes(path):
    stripes = []
    dbu = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "dbu":
            dbu = float(fields[1])
            continue
        net, layer, *box = fields
        stripes.append((net, layer, [int(v) / dbu for v in box]))
    if dbu is None or not stripes:
        sys.exit(f"lef_fixup: {path} holds no grid stripes")
    return stripes


def obstructions(text):
    """{layer: [rect]} of the OBS section."""
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if section is None:
        sys.exit("lef_fixup: abstract without OBS")
    found = {}
    layer = None
    for line in section.group(1).splitlines():
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            found.setdefault(layer, []).append([float(v) for v in fields[1:5]])
    return section, found


def covered(rect, boxes):
    xs = sorted({rect[0], rect[2], *(min(max(b[i], rect[0]), rect[2]) for b in boxes for i in (0, 2))})
    ys = sorted({rect[1], rect[3], *(min(max(b[i], rect[1]), rect[3]) for b in boxes for i in (1, 3))})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes):
                return False
    return True


def rect_line(box, indent):
    return f"{indent}RECT  {' '.join(f'{v:g}' for v in box)} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="abstract with edge detail")
    parser.add_argument("--shapes", required=True, help="plain abstract, for what lies on M8 and M9")
    parser.add_argument("--stripes", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.abstract).read()
    stripes = read_stripes(args.stripes)

    # Metal on M8 and M9 other than the grid
    # The plain abstract lists every shape there as an obstruction. Each must sit on a stripe, or
    # the integrator would not see it once the obstructions of those layers are gone.
    _, shapes = obstructions(open(args.shapes).read())
    for layer in GRID:
        grown = [[b[0] - GAP, b[1] - GAP, b[2] + GAP, b[3] + GAP] for _, lay, b in stripes if lay == layer]
        stray = [r for r in shapes.get(layer, []) if not covered(r, grown)]
        if stray:
            sys.exit(f"lef_fixup: {len(stray)} shapes on {layer} off the grid stripes, first {stray[0]}")

    # Grid pins
    for net in ("VDD", "VSS"):
        pin = re.search(rf"^  PIN {net}\n.*?^    PORT\n(.*?)^    END\n", text, re.M | re.S)
        if pin is None:
            sys.exit(f"lef_fixup: abstract without pin {net}")
        ports = "".join(f"      LAYER {layer} ;\n" + "".join(rect_line(b, "        ") for n, lay, b in stripes
                                                              if n == net and lay == layer)
                        for layer in GRID)
        text = text[:pin.start(1)] + ports + text[pin.end(1):]

    # Obstructions of M1 to M7
    section, found = obstructions(text)
    missing = [layer for layer in ROUTING if layer not in found]
    if missing:
        sys.exit(f"lef_fixup: abstract has no obstruction on {' '.join(missing)}")
    body = "".join(f"    LAYER {layer} ;\n" + "".join(rect_line(r, "     ") for r in found[layer]) for layer in ROUTING)
    text = text[:section.start(1)] + body + text[section.end(1):]

    open(args.out, "w").write(text)
    dropped = sorted(set(found) - set(ROUTING))
    print(f"lef_fixup: grid pins on {' '.join(GRID)}, {sum(len(found[l]) for l in ROUTING)} obstructions on "
          f"M1 to M7, dropped those on {' '.join(dropped)}")


if __name__ == "__main__":
    main()
