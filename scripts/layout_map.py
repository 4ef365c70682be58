#!/usr/bin/env python3
"""Pictures of a placed layout: units and clock tree, or global-route overflow, from DEF and LEF."""

import argparse
import re
import struct
import sys
import zlib

# Colours
BACKGROUND = (16, 16, 16)
CORE = (40, 40, 40)
MACRO = (120, 120, 120)
MACRO_EDGE = (200, 200, 200)
UNITS = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clock_sram|cts|delaybuf)"), (255, 255, 0)),
    ("output stage", re.compile(r"^u_record\."), (255, 80, 80)),
    ("payload", re.compile(r"^u_payload\."), (80, 160, 255)),
    ("context and tracker", re.compile(r"^u_(context|tracker)\."), (80, 220, 120)),
    ("merge, parser, configuration", re.compile(r"^u_(merge|parser|config)\."), (200, 120, 255)),
    ("lanes", re.compile(r"^u_lane\d"), (255, 170, 60)),
]
OTHER = (75, 75, 75)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_def(path):
    die = None
    units = 1000
    components = []
    in_components = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if ";" not in line:
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 pending, re.S)
                pending = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    if die is None:
        raise ValueError(f"{path}: no DIEAREA")
    return die, components


def read_overflow(path):
    # Each violation is one gcell edge with its capacity and usage
    cells = []
    capacity = usage = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match and capacity is not None:
                cells.append(([float(v) for v in match.groups()], usage - capacity))
                capacity = None
    return cells


class Canvas:
    def __init__(self, width, height, colour):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(colour) * width) for _ in range(height)]

    def rectangle(self, x0, y0, x1, y1, colour, outline=False):
        x0, x1 = max(0, int(x0)), min(self.width - 1, int(x1))
        y0, y1 = max(0, int(y0)), min(self.height - 1, int(y1))
        for y in range(y0, y1 + 1):
            row = self.pixels[self.height - 1 - y]
            for x in range(x0, x1 + 1):
                if outline and x0 < x < x1 and y0 < y < y1:
                    continue
                row[3 * x:3 * x + 3] = bytes(colour)

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            png.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--overflow", help="global router's congestion report")
    parser.add_argument("--route-log", help="global route log, whose last overflow line is the stage's figure")
    parser.add_argument("--overflow-line", help="pattern of the router's final overflow line (edges, tracks)")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, components = read_def(args.def_file)
    scale = args.scale
    canvas = Canvas(int((die[2] - die[0]) * scale) + 1, int((die[3] - die[1]) * scale) + 1, BACKGROUND)
    canvas.rectangle(0, 0, canvas.width - 1, canvas.height - 1, CORE)

    missing = set()
    counts = {}
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if width > 5 and height > 5:
            macros.append((x, y, width, height))
            continue
        if args.overflow or re.search(r"TAPCELL|FILLER|DECAP", master):
            continue
        colour = OTHER
        label = "other"
        for unit, pattern, unit_colour in UNITS:
            if pattern.search(name):
                colour, label = unit_colour, unit
                break
        counts[label] = counts.get(label, 0) + 1
        if label == "clock tree":
            continue
        canvas.rectangle(x * scale, y * scale, (x + width) * scale, (y + height) * scale, colour)

    for x, y, width, height in macros:
        canvas.rectangle(x * scale, y * scale, (x + width) * scale, (y + height) * scale, MACRO)
        canvas.rectangle(x * scale, y * scale, (x + width) * scale, (y + height) * scale, MACRO_EDGE, outline=True)

    # Clock buffers last, a little larger, so the tree shows over the logic
    if not args.overflow:
        for name, master, x, y, orient in components:
            if master in sizes and UNITS[0][1].search(name):
                width, height = sizes[master]
                canvas.rectangle(x * scale - 1, y * scale - 1, (x + width) * scale + 1, (y + height) * scale + 1,
                                 UNITS[0][2])

    if args.overflow:
        cells = read_overflow(args.overflow)
        if not cells:
            print(f"layout_map: no overflow read from {args.overflow}")
        total = 0
        for (x0, y0, x1, y1), over in cells:
            total += over
            if over <= 0:
                continue
            level = min(1.0, over / 4.0)
            colour = (255, int(220 * (1 - level)), 0)
            canvas.rectangle(x0 * scale, y0 * scale, x1 * scale, y1 * scale, colour)
        print(f"layout_map: {args.overflow}: {len(cells)} congested gcells over capacity by {total} tracks "
              f"(the report's view, by gcell over all layers)")
        if args.route_log:
            with open(args.route_log) as log:
                text = log.read()
            if not args.overflow_line:
                print("layout_map: --route-log needs --overflow-line", file=sys.stderr)
                sys.exit(1)
            ends = re.findall(args.overflow_line, text)
            # Without overflow the router prints no such line, and the first route's table ends on a
            # total congestion of 0. Anything else is a log that this script cannot read.
            totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", text, re.M)
            if ends:
                edges, tracks = ends[-1]
            elif totals and totals[-1] == "0":
                edges, tracks = "0", "0"
            else:
                print(f"layout_map: no final overflow figure in {args.route_log}", file=sys.stderr)
                sys.exit(1)
            print(f"layout_map: {args.route_log}: the stage ends {tracks} tracks over the adjusted capacity "
                  f"on {edges} gcell edges (the figure that the run records give)")
    else:
        for unit, count in sorted(counts.items()):
            print(f"layout_map: {count} cells of {unit}")

    if missing:
        print(f"layout_map: masters without a LEF size: {' '.join(sorted(missing)[:10])}", file=sys.stderr)
        sys.exit(1)
    canvas.write_png(args.out)
    print(f"layout_map: {args.out}")


if __name__ == "__main__":
    main()
