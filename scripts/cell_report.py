#!/usr/bin/env python3
"""Cell count, threshold-voltage shares, utilization, outline and macros of a placed DEF."""

import argparse
import re
import sys

SLVT_LIMIT = 0.28
ASPECT = 1.6
# The die adds a margin of its own around the core, so its ratio sits slightly off the core's 1.6.
ASPECT_TOLERANCE = 0.02
MACROS = {"fakeram_256x128": 24, "fakeram_256x64": 2, "fakeregfile_32x46": 12}
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
# Spare cells for metal-only changes: about 1% of the logic cells, and every logic cell within
# SPARE_REACH_UM of a spare cluster (flow/spares.tcl)
SPARE_PREFIX = "spare_"
SPARE_SHARE = (0.008, 0.02)
SPARE_REACH_UM = 30.0


class Unparsed(Exception):
    pass


def read_lefs(paths):
    """Size and class of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        with open(path) as lef:
            kind = name = None
            definitions = False
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] in ("MACRO", "SITE") and len(words) >= 2 and kind is None:
                    kind, name = words[0], words[1]
                    entry = {"class": "", "size": None}
                    (masters if kind == "MACRO" else sites)[name] = entry
                elif kind and words[0] == "END" and len(words) >= 2 and words[1] == name:
                    kind = name = None
                elif kind and words[0] == "CLASS":
                    entry["class"] = " ".join(w for w in words[1:] if w != ";")
                elif kind and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    entry["size"] = (float(words[1]), float(words[3]))
    for name, entry in list(masters.items()) + list(sites.items()):
        if entry["size"] is None:
            raise Unparsed(f"LEF: {name} has no SIZE")
    return masters, sites


def statements(lines):
    """DEF statements of a section, each joined into one string up to its semicolon."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Unparsed("DEF: statement without its semicolon: " + " ".join(text)[:80])


def read_def(path, sites):
    with open(path) as handle:
        lines = handle.read().split("\n")

    units = None
    die = None
    rows = []
    components = []
    declared = None
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            points = [(float(x), float(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if len(points) < 2:
                raise Unparsed("DEF: DIEAREA: " + line)
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif line.startswith("ROW "):
            match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line)
            if not match or match.group(1) not in sites:
                raise Unparsed("DEF: ROW: " + line)
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
        elif line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            section = []
            while index < len(lines) and not lines[index].strip().startswith("END COMPONENTS"):
                section.append(lines[index])
                index += 1
            for statement in statements(section):
                words = statement.split()
                if len(words) < 3 or words[0] != "-":
                    raise Unparsed("DEF: component: " + statement[:80])
                placement = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                components.append({
                    "name": words[1],
                    "master": words[2],
                    "placement": placement.groups() if placement else None,
                })

    if units is None:
        raise Unparsed("DEF: no UNITS DISTANCE MICRONS")
    if die is None:
        raise Unparsed("DEF: no DIEAREA")
    if not rows:
        raise Unparsed("DEF: no ROW")
    if declared is None or not components:
        raise Unparsed("DEF: no COMPONENTS")
    if declared != len(components):
        raise Unparsed(f"DEF: COMPONENTS declares {declared} and holds {len(components)}")
    return units, die, rows, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="file for a copy of the report")
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    options = parser.parse_args()

    lines = []
    failures = []

    def say(text=""):
        lines.append(text)
        print(text)

    try:
        masters, sites = read_lefs(options.lef_files)
        units, die, rows, components = read_def(options.def_file, sites)
    except (OSError, ValueError, Unparsed) as error:
        say(f"Cell report of {options.def_file}")
        failures.append(str(error))
        components = None

    if components is not None:
        say(f"Cell report of {options.def_file}")

        # Core as the rows span it
        left = bottom = float("inf")
        right = top = float("-inf")
        for site, x, y, count_x, count_y, step_x, step_y in rows:
            width, height = (v * units for v in sites[site]["size"])
            left = min(left, x)
            bottom = min(bottom, y)
            right = max(right, x + (count_x - 1) * step_x + width if count_x > 1 else x + width)
            top = max(top, y + (count_y - 1) * step_y + height if count_y > 1 else y + height)
        core_area = (right - left) * (top - bottom) / units ** 2

        # Cells by kind
        counts = {"logic": 0, "tap": 0, "filler": 0, "macro": 0}
        areas = dict.fromkeys(counts, 0.0)
        vts = dict.fromkeys(VT_NAMES.values(), 0)
        macros = {}
        unknown = set()
        for component in components:
            master = masters.get(component["master"])
            if master is None:
                unknown.add(component["master"])
                continue
            width, height = master["size"]
            if master["class"].startswith("BLOCK"):
                kind = "macro"
                macros.setdefault(component["master"], []).append(component)
            elif master["class"] == "CORE SPACER":
                kind = "filler"
            elif master["class"] == "CORE WELLTAP":
                kind = "tap"
            else:
                kind = "logic"
                suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
                if not suffix:
                    unknown.add(component["master"])
                    continue
                vts[VT_NAMES[suffix.group(1)]] += 1
            counts[kind] += 1
            areas[kind] += width * height
        # Spare cells, counted in the logic above and given apart
        spares = [c for c in components if c["name"].startswith(SPARE_PREFIX)]
        spare_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                         for c in spares if c["master"] in masters)
        clusters = {}
        for component in spares:
            if component["placement"] is None:
                failures.append(f"spare cell {component['name']} is not placed")
                continue
            cluster = "_".join(component["name"].split("_")[:3])
            clusters.setdefault(cluster, []).append((float(component["placement"][1]) / units,
                                                     float(component["placement"][2]) / units))
        centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                   for points in clusters.values()]

        if unknown:
            failures.append(f"{len(unknown)} masters not in the LEFs or of no known Vt, "
                            f"for example {sorted(unknown)[0]}")

        say()
        say(f"{'cells':<34}{'count':>9}{'um2':>13}")
        say(f"{'logic (standard cells)':<34}{counts['logic']:>9}{areas['logic']:>13.1f}")
        say(f"{'tap cells':<34}{counts['tap']:>9}{areas['tap']:>13.1f}")
        say(f"{'fillers and decaps':<34}{counts['filler']:>9}{areas['filler']:>13.1f}")
        say(f"{'macros':<34}{counts['macro']:>9}{areas['macro']:>13.1f}")
        say(f"{'all components':<34}{len(components):>9}")

        # Spare share and reach
        say()
        share = len(spares) / counts["logic"] if counts["logic"] else 0.0
        share_verdict = "pass" if SPARE_SHARE[0] <= share <= SPARE_SHARE[1] else "FAIL"
        say(f"{'spare cells (in logic above)':<34}{len(spares):>9}{spare_area:>13.1f}"
            f"  {share:.2%} of logic cells, {len(clusters)} clusters  {share_verdict}")
        if not spares:
            failures.append("no spare cell in the DEF")
        elif share_verdict == "FAIL":
            failures.append(f"spare cells {share:.2%} of logic cells, outside "
                            f"{SPARE_SHARE[0]:.1%} to {SPARE_SHARE[1]:.1%}")
        if centres:
            reach = []
            for component in components:
                master = masters.get(component["master"])
                if (master is None or component["placement"] is None or master["class"] != "CORE"
                        or component["name"].startswith(SPARE_PREFIX)):
                    continue
                x = float(component["placement"][1]) / units
                y = float(component["placement"][2]) / units
                reach.append(min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres))
            reach.sort()
            farthest = reach[-1] if reach else 0.0
            beyond = sum(1 for distance in reach if distance > SPARE_REACH_UM)
            reach_verdict = "pass" if not beyond else "FAIL"
            say(f"{'nearest spare cluster (um)':<34}median {reach[len(reach) // 2]:.1f}, "
                f"farthest {farthest:.1f}, {beyond} logic cells beyond {SPARE_REACH_UM:.0f}  {reach_verdict}")
            if beyond:
                failures.append(f"{beyond} logic cells farther than {SPARE_REACH_UM:.0f} um from a spare "
                                f"cluster, the farthest {farthest:.1f} um")

        # Threshold voltage shares of the logic cells
        say()
        say(f"{'Vt of logic cells':<34}{'count':>9}{'share':>9}{'limit':>9}  verdict")
        if not counts["logic"]:
            failures.append("no logic cell in the DEF")
        for name in ("SLVT", "LVT", "RVT"):
            share = vts[name] / counts["logic"] if counts["logic"] else 0.0
            limit = f"{SLVT_LIMIT:.0%}" if name == "SLVT" else ""
            verdict = ""
            if name == "SLVT":
                verdict = "pass" if share <= SLVT_LIMIT and counts["logic"] else "FAIL"
                if verdict == "FAIL" and counts["logic"]:
                    failures.append(f"SLVT share {share:.1%} of logic cells over {SLVT_LIMIT:.0%}")
            say(f"{name:<34}{vts[name]:>9}{share:>9.1%}{limit:>9}  {verdict}")

        # Utilization and outline
        die_width = (die[2] - die[0]) / units
        die_height = (die[3] - die[1]) / units
        used = areas["logic"] + areas["tap"] + areas["macro"]
        aspect = die_width / die_height
        low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
        aspect_verdict = "pass" if low <= aspect <= high else "FAIL"
        if aspect_verdict == "FAIL":
            failures.append(f"die width to height {aspect:.3f}, outside {low:.3f} to {high:.3f}")
        say()
        say(f"{'die (um)':<34}{die_width:.2f} x {die_height:.2f}")
        say(f"{'core from the rows (um)':<34}{(right - left) / units:.2f} x {(top - bottom) / units:.2f}"
            f" = {core_area:.1f} um2")
        say(f"{'utilization':<34}{used / core_area:.1%} (logic, taps and macros over the core;"
            f" {(used + areas['filler']) / core_area:.1%} with fillers)")
        say(f"{'die width / height':<34}{aspect:.3f} (plan {ASPECT}, held within {ASPECT_TOLERANCE:.0%})"
            f"  {aspect_verdict}")

        # Macros by master, placed inside the core and clear of one another
        say()
        say(f"{'macros':<34}{'found':>9}{'plan':>9}  verdict")
        for name in sorted(set(MACROS) | set(macros)):
            found = len(macros.get(name, []))
            planned = MACROS.get(name, 0)
            verdict = "pass" if found == planned else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{found} macros of {name}, plan {planned}")
            say(f"{name:<34}{found:>9}{planned:>9}  {verdict}")
        total = sum(len(v) for v in macros.values())
        say(f"{'total':<34}{total:>9}{sum(MACROS.values()):>9}")

        misplaced = []
        boxes = []
        for name, placed in macros.items():
            width, height = (v * units for v in masters[name]["size"])
            for component in placed:
                if component["placement"] is None:
                    misplaced.append(f"macro {component['name']} is not placed")
                    continue
                status, x, y, orient = component["placement"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                box = (int(x), int(y), int(x) + width, int(y) + height)
                if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top:
                    misplaced.append(f"macro {component['name']} reaches outside the core")
                boxes.append((component["name"], box))
        for first in range(len(boxes)):
            for second in range(first + 1, len(boxes)):
                a, b = boxes[first][1], boxes[second][1]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    misplaced.append(f"macros {boxes[first][0]} and {boxes[second][0]} overlap")
        say(f"{'placed inside the core, apart':<34}{len(boxes) - len(misplaced):>9}{total:>9}"
            f"  {'FAIL' if misplaced else 'pass'}")
        failures += misplaced

    say()
    for failure in failures:
        say(f"FAIL {failure}")
    say("CHECK FAIL" if failures else "CHECK PASS")
    if options.report:
        with open(options.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
