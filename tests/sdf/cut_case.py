#!/usr/bin/env python3
"""Writes a shortened copy of a bench case: its first alignment groups and nothing after them."""

import argparse
import os
import sys

LANES = 4
EV_CFG = 0x01
EV_DRAIN = 0x08
OP_COUNT = 0xFF
OP_READ = 0x02


class CaseError(Exception):
    pass


def read_hex(path):
    if not os.path.isfile(path):
        raise CaseError(f"{path} not found")
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    header = [line for line in lines if line.startswith("//")]
    values = [line for line in lines if line and not line.startswith("//")]
    if not values or int(values[0], 16) >> (len(values[0]) * 4 - 8) != OP_COUNT:
        raise CaseError(f"{path} has no count line")
    return header, values[0], values[1:]


def write_hex(path, header, width, entries, count):
    count_line = format((OP_COUNT << (width * 4 - 8)) | count, f"0{width}x")
    with open(path, "w") as handle:
        for line in header:
            handle.write(line + "\n")
        handle.write("// Cut by tests/sdf/cut_case.py to its first alignment groups\n")
        handle.write(count_line + "\n")
        for entry in entries:
            handle.write(entry + "\n")


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def cut(source, target, groups):
    os.makedirs(target, exist_ok=True)

    # Records of the kept groups, lane by lane
    last_line = {}
    kept_groups = set()
    for lane in range(LANES):
        header, _, entries = read_hex(os.path.join(source, f"expect{lane}.hex"))
        if len(entries) % 5:
            raise CaseError(f"expect{lane}.hex: {len(entries)} lines, not five a record")
        kept = []
        for index in range(0, len(entries), 5):
            control = int(entries[index + 3], 16)
            group = field(int(entries[index + 4], 16), 15, 0)
            if group == 0:
                raise CaseError(f"expect{lane}.hex: record {index // 5} belongs to no alignment group")
            if group > groups:
                break
            kept.extend(entries[index:index + 5])
            kept_groups.add(group)
            last_line[lane] = max(last_line.get(lane, 0), field(control, 95, 64))
        if not kept:
            raise CaseError(f"lane {lane} has no record in the first {groups} groups")
        write_hex(os.path.join(target, f"expect{lane}.hex"), header, 32, kept, len(kept))
    if len(kept_groups) != groups:
        raise CaseError(f"the case has {len(kept_groups)} groups, {groups} asked for")

    # Lane beats up to the last kept EOF, and two lines of fill after it
    for lane in range(LANES):
        header, _, entries = read_hex(os.path.join(source, f"lane{lane}.hex"))
        kept = entries[:last_line[lane] + 2]
        write_hex(os.path.join(target, f"lane{lane}.hex"), header, 36, kept, len(kept))

    # Events: the register reads go, because their counters count the whole case. The drain
    # starts as soon as the lanes have sent their last line.
    header, _, entries = read_hex(os.path.join(source, "events.hex"))
    events = []
    for entry in entries:
        value = int(entry, 16)
        code = field(value, 127, 120)
        if code == EV_CFG and field(value, 63, 56) == OP_READ:
            continue
        if code == EV_DRAIN:
            value = (value & ~(((1 << 32) - 1) << 88)) | (1 << 88)
            entry = format(value, "032x")
        events.append(entry)
    write_hex(os.path.join(target, "events.hex"), header, 32, events, len(events))

    header, _, _ = read_hex(os.path.join(source, "reads.hex"))
    write_hex(os.path.join(target, "reads.hex"), header, 32, [], 0)
    return sorted(kept_groups)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="case folder, such as tests/cases/align")
    parser.add_argument("target", help="folder of the shortened case")
    parser.add_argument("--groups", type=int, default=4)
    args = parser.parse_args()
    try:
        kept = cut(args.source, args.target, args.groups)
    except (CaseError, ValueError) as error:
        print(f"cut_case: {error}")
        return 1
    print(f"cut_case: groups {kept[0]} to {kept[-1]} of {args.source} written to {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
