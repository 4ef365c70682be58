#!/usr/bin/env python3
"""Places the timing check violations of SDF runs on the synchronisers of the crossings."""

import argparse
import collections
import os
import re
import sys

# Registers of xru_sync
FIRST_STAGE = "sync_q1"
SECOND_STAGE = "sync_q2"

# An asynchronous edge reaching a first stage can only break its data checks. A width or period
# violation there is a clock problem, so it fails like any other flop's.
DATA_CHECKS = {"$setup", "$hold", "$setuphold"}

REPORT_COLUMNS = ("instance", "check", "t_ref", "t_event")
HEADING_RULE = re.compile(r"^([=\-~^\"'`#*+])\1+\s*$")
INSTANCE_LINE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
BIT_AND_SUFFIX = re.compile(r"(\[\d+\])?(\$\w+)?$")


class Unreadable(Exception):
    pass


def section_lines(lines, title):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and HEADING_RULE.match(lines[index + 1]):
            start = index + 2
            break
    else:
        return None
    for index in range(start, len(lines) - 1):
        if lines[index].strip() and HEADING_RULE.match(lines[index + 1]) \
                and len(lines[index + 1].strip()) >= len(lines[index].strip()):
            return lines[start:index]
    return lines[start:]


def list_table_rows(lines):
    rows = []
    for line in lines:
        row_start = re.match(r"^\s*\* - (.*)$", line)
        cell_start = re.match(r"^\s*- (.*)$", line)
        if row_start:
            rows.append([row_start.group(1).strip()])
        elif cell_start and rows:
            rows[-1].append(cell_start.group(1).strip())
        elif rows and line.strip() and not line.lstrip().startswith(".."):
            rows[-1][-1] += " " + line.strip()
    return rows


def crossing_synchronisers(spec):
    """Synchroniser column of the specification's Crossings table."""
    with open(spec, errors="replace") as handle:
        lines = handle.read().splitlines()
    section = section_lines(lines, "Crossings")
    if section is None:
        raise Unreadable(f"no Crossings section in {spec}")
    rows = list_table_rows(section)
    if not rows or "Synchroniser" not in rows[0]:
        raise Unreadable(f"no table with a Synchroniser column in the Crossings section of {spec}")
    column = rows[0].index("Synchroniser")
    names = []
    for row in rows[1:]:
        if len(row) != len(rows[0]):
            raise Unreadable(f"Crossings row '{row[0]}' in {spec} has {len(row)} cells, not {len(rows[0])}")
        found = re.findall(r"``(\w+)``", row[column])
        if not found:
            raise Unreadable(f"Crossings row '{row[0]}' in {spec} names no synchroniser")
        names += [name for name in found if name not in names]
    return names


def netlist_instances(netlist):
    instances = set()
    with open(netlist, errors="replace") as handle:
        for line in handle:
            match = INSTANCE_LINE.match(line)
            if match and match.group(1) != "module":
                instances.add(match.group(2).lstrip("\\"))
    if not instances:
        raise Unreadable(f"no cell instances in {netlist}")
    return instances


def split_flop(name):
    """Synchroniser path and register of a flat flop name, e.g. u_lane1.u_wr_gray_sync and sync_q1."""
    parts = BIT_AND_SUFFIX.sub("", name).split(".")
    if len(parts) < 2:
        return "", parts[-1]
    return ".".join(parts[:-1]), parts[-1]


def first_stages(instances, names):
    found = collections.defaultdict(set)
    for instance in instances:
        path, register = split_flop(instance)
        if register == FIRST_STAGE and path.split(".")[-1] in names:
            found[path.split(".")[-1]].add(path)
    return found


def read_report(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise Unreadable(f"{path} is empty, without even its header")
    header = lines[0].split("\t")
    if any(column not in header for column in REPORT_COLUMNS):
        raise Unreadable(f"{path} header '{lines[0]}' lacks one of {', '.join(REPORT_COLUMNS)}")
    rows, unread = [], []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        row = dict(zip(header, fields))
        numbers = [value for column, value in row.items() if column not in ("instance", "cell", "check")]
        if len(fields) != len(header) or not row["instance"] or not row["check"].startswith("$") \
                or not all(re.fullmatch(r"-?\d+", value) for value in numbers):
            unread.append(f"{path} line {number} not read: '{line}'")
            continue
        rows.append(row)
    return rows, unread


def simulator_summary(log, pattern):
    if not os.path.isfile(log):
        raise Unreadable(f"{log} is missing")
    with open(log, errors="replace") as handle:
        matches = list(re.finditer(pattern, handle.read()))
    if len(matches) != 1:
        raise Unreadable(f"{len(matches)} timing check summaries in {log}, one expected")
    groups = [int(value) for value in matches[0].groups()]
    # A second group, where the pattern has one, is the number of instances.
    return groups[0], groups[1] if len(groups) > 1 else None


def place_corner(corner, folder, scope, instances, names, pattern):
    name = f"sdf-align {corner}"
    misses = []
    counts = collections.Counter()
    events = collections.defaultdict(set)
    try:
        rows, unread = read_report(os.path.join(folder, "violations.txt"))
        reported, reported_instances = simulator_summary(os.path.join(folder, "sim.log"), pattern)
    except Unreadable as error:
        return [f"{name}: {error}"], None
    misses += [f"{name}: {line}" for line in unread]

    # Count against the simulator's own summary
    if len(rows) != reported:
        misses.append(f"{name}: violations.txt holds {len(rows)} readable violations, "
                      f"the simulator's summary gives {reported}")
    seen_instances = {row["instance"] for row in rows}
    if reported_instances is not None and len(seen_instances) != reported_instances:
        misses.append(f"{name}: violations.txt names {len(seen_instances)} instances, "
                      f"the simulator's summary gives {reported_instances}")

    # Each violation on its synchroniser and stage
    failing = collections.Counter()
    for row in rows:
        instance, check = row["instance"], row["check"]
        event = (instance, check, row["t_ref"], row["t_event"])
        inside = instance.startswith(scope + ".")
        flop = instance[len(scope) + 1:] if inside else instance
        path, register = split_flop(flop)
        synchroniser = path.split(".")[-1]
        if not inside:
            reason = f"which is outside the netlist's scope {scope}"
        elif flop not in instances:
            reason = "which is not in the netlist"
        elif synchroniser not in names:
            reason = "which is not a synchroniser of the crossings"
        elif register != FIRST_STAGE:
            stage = "second" if register == SECOND_STAGE else register
            reason = f"the {stage} stage of {path}, not its first"
        elif check not in DATA_CHECKS:
            reason = "a first stage, but not a setup or hold check"
        else:
            counts[path] += 1
            events[path].add(event)
            continue
        label = f"{path or flop} ({register}, fails)"
        counts[label] += 1
        events[label].add(event)
        failing[(flop, check, reason)] += 1
    for (flop, check, reason), count in sorted(failing.items()):
        misses.append(f"{name}: {count} {check} violation{'s' if count > 1 else ''} on {flop}, {reason}")
    return misses, (counts, {path: len(found) for path, found in events.items()}, reported)


def table(results, synchronisers):
    corners = list(results)
    used = sorted({path for counts, _, _ in results.values() for path in counts})
    width = max([len("Synchroniser"), len("Total")] + [len(path) for path in used])
    lines = ["Timing check violations by synchroniser: report lines, with the distinct events "
             "(instance, check, reference and data edge) in parentheses",
             "",
             "  ".join(["Synchroniser".ljust(width)] + [corner.upper().ljust(8) for corner in corners]).rstrip()]
    for path in used:
        cells = []
        for corner in corners:
            counts, events, _ = results[corner]
            cells.append(f"{counts[path]} ({events.get(path, 0)})" if counts[path] else "0")
        lines.append("  ".join([path.ljust(width)] + [cell.ljust(8) for cell in cells]).rstrip())
    totals = [f"{sum(counts.values())} ({sum(events.values())})" for counts, events, _ in results.values()]
    lines.append("  ".join(["Total".ljust(width)] + [cell.ljust(8) for cell in totals]).rstrip())
    summary = ", ".join(f"{corner.upper()} {reported}" for corner, (_, _, reported) in results.items())
    lines += ["", f"Simulator's summary: {summary}",
              f"Other synchronisers of the crossings without violations: {len(synchronisers - set(used))} "
              f"of {len(synchronisers)}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="SDF work folder with one subfolder a corner")
    parser.add_argument("--corners", nargs="*", default=[],
                        help="corners to place; without any, only the synchronisers are looked up")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the netlist's top in the bench")
    parser.add_argument("--violation-pattern", required=True,
                        help="the simulator's summary: violations, optionally followed by instances")
    parser.add_argument("--out", required=True, help="folder for the tables, one subfolder a corner")
    args = parser.parse_args()

    try:
        names = crossing_synchronisers(args.spec)
        instances = netlist_instances(args.netlist)
    except (OSError, Unreadable) as error:
        print(f"sdf-align: {error}")
        print("sdf-align: violations FAIL")
        return 1

    misses = []
    found = first_stages(instances, names)
    for synchroniser in names:
        if not found[synchroniser]:
            misses.append(f"sdf-align: {synchroniser} of the crossings matches no {FIRST_STAGE} flop in {args.netlist}")
    synchronisers = set().union(*found.values()) if found else set()
    print(f"sdf-align: {len(synchronisers)} synchronisers of the crossings in the netlist: "
          + ", ".join(f"{synchroniser} {len(found[synchroniser])}" for synchroniser in names))

    results = {}
    for corner in args.corners:
        corner_misses, result = place_corner(corner, os.path.join(args.folder, corner), args.scope,
                                             instances, names, args.violation_pattern)
        misses += corner_misses
        if result:
            results[corner] = result
            os.makedirs(os.path.join(args.out, corner), exist_ok=True)
            with open(os.path.join(args.out, corner, "violations_by_sync.txt"), "w") as handle:
                handle.write(table({corner: result}, synchronisers))

    if results:
        text = table(results, synchronisers)
        print(text, end="")
        if len(args.corners) > 1:
            with open(os.path.join(args.out, "violations_by_sync.txt"), "w") as handle:
                handle.write(text)
    for miss in misses:
        print(miss)
    print(f"sdf-align {' '.join(args.corners) or 'synchronisers'}: violations {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
