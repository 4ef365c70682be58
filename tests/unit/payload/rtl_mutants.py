#!/usr/bin/env python3
"""Top-level survivors applied to copies of the payload RTL, each of which the unit test must fail."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

BUS_LINE = "bus_data[g] = bus_data[g] | ({128{meta_use[g][i]}} & meta_data[i]);"
FIRST_LINE = "        slot_first[i] <= walk_first;\n"
FIRST_ALLOCATE = "      if (allocate && slot_tail[i]) begin\n        slot_page[i] <= walk_page;\n"


def bus_mutant(group):
    mutated = ("bus_data[g] = bus_data[g] | ({128{meta_use[g][i]}} & (meta_data[i] ^ "
               f"((i == 4 && g == {group}) ? (128'd1 << 118) : 128'd0)));")
    return "xru_payload.sv", [(BUS_LINE, mutated)]


# Mutant 27 inverts bit 118 of metadata slot 4 on one group's bus, and the draw does not say which
# group, so each group gets a copy. Mutant 102 loads a slot's first-word flag on every cycle but
# its allocation.
MUTANTS = {
    "27_group0": bus_mutant(0),
    "27_group1": bus_mutant(1),
    "27_group2": bus_mutant(2),
    "27_group3": bus_mutant(3),
    "102": ("xru_record.sv", [
        (FIRST_LINE, ""),
        (FIRST_ALLOCATE, "      if (!(allocate && slot_tail[i])) begin\n        slot_first[i] <= walk_first;\n"
                         "      end\n" + FIRST_ALLOCATE),
    ]),
    # No change at all: the run must then pass, and the target must fail
    "identity": ("xru_record.sv", []),
}


def copy_rtl(unit_dir, work, name):
    """Copy the unit's file list into work, apply the named mutant and return the new file list."""
    target, edits = MUTANTS[name]
    rtl_dir = work / "rtl"
    rtl_dir.mkdir(parents=True, exist_ok=True)
    lines = []
    for entry in (unit_dir / "rtl.f").read_text().split():
        source = (unit_dir / entry).resolve()
        if source.name.startswith("xru_"):
            text = source.read_text()
            if source.name == target:
                for old, new in edits:
                    if text.count(old) != 1:
                        raise SystemExit(f"mutant {name}: the line to change is not found once in {source.name}")
                    text = text.replace(old, new)
            copy = rtl_dir / source.name
            copy.write_text(text)
            lines.append(str(copy))
        else:
            lines.append(str(source))
    lines.append(str((unit_dir / "tb_payload.sv").resolve()))
    file_list = work / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--unit", required=True, help="the payload unit test folder")
    parser.add_argument("--build", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, with its flags")
    parser.add_argument("--test", default="pending")
    parser.add_argument("--seeds", default="1 2 3")
    parser.add_argument("--mutants", default="27_group0 27_group1 27_group2 27_group3 102")
    args = parser.parse_args()

    unit_dir = pathlib.Path(args.unit).resolve()
    build = pathlib.Path(args.build).resolve()
    survivors = []
    for name in args.mutants.split():
        if name not in MUTANTS:
            raise SystemExit(f"unknown mutant {name}")
        work = build / f"rtl_mutant_{name}"
        file_list = copy_rtl(unit_dir, work, name)
        for seed in args.seeds.split():
            log = work / f"sim_{args.test}_{seed}.log"
            command = shlex.split(args.sim) + ["-F", str(file_list), "--top", "tb_payload", "--seed", seed,
                                               f"+test={args.test}", f"+seed={seed}"]
            with open(log, "w") as output:
                status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=os.environ).returncode
            text = log.read_text(errors="replace")
            failures = [line.strip() for line in text.splitlines() if "record byte" in line]
            if status != 0 and failures:
                print(f"mutant {name} seed {seed}: caught, {failures[0]}")
            elif status != 0:
                tail = text.strip().splitlines()[-1:] or ["no output"]
                print(f"mutant {name} seed {seed}: the run failed without a record byte miss ({tail[0]}), log {log}")
                survivors.append(f"{name}/{seed}")
            else:
                print(f"mutant {name} seed {seed}: survived, log {log}")
                survivors.append(f"{name}/{seed}")

    if survivors:
        print(f"payload RTL mutants: not caught {' '.join(survivors)}")
        return 1
    print(f"payload RTL mutants: every one caught ({args.mutants}, seeds {args.seeds})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
