#!/usr/bin/env python3
"""Netlist copy for the equivalence job: one output port made internal, and every scan flop written
as its plain twin behind a mux of D and SI.

The checker finds no relation between the RTL's registers and SDFH flops, even with SE and SI tied
low, while it relates the plain QN flops of synthesis. The mux keeps SE and SI in the logic, so the
job's scan_en constant still picks the input. The rewrite stops unless the Liberty model of each
scan cell is exactly its twin behind that mux.
"""

import argparse
import gzip
import itertools
import re
import sys

from strip_port import strip_port

SCAN_CELL = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(\w+)$")
INSTANCE = re.compile(r"^([ \t]*)(SDF[HL]x\d+_ASAP7_75t_\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
MUX_PREFIX = "equiv_scan_mux_"


def plain_twin(cell):
    edge, vt = SCAN_CELL.match(cell).groups()
    return f"DFF{edge}QNx1_ASAP7_75t_{vt}"


# Liberty models

def read_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as library:
        return library.read()


def cell_model(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text)
    if start is None:
        return None
    following = re.search(r"\n\s*cell\s*\(", text[start.end():])
    body = text[start.end():start.end() + following.start()] if following else text[start.end():]

    flops = re.findall(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{(.*?)\}", body, re.S)
    if len(flops) != 1:
        sys.exit(f"prepare_netlist: {cell} has {len(flops)} ff groups in its Liberty, expected one")
    state, _, group = flops[0]
    attributes = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", group))
    for control in ("clear", "preset"):
        if control in attributes:
            sys.exit(f"prepare_netlist: {cell} has a {control}, which the rewrite does not carry")

    output = re.search(r"\bpin\s*\(\s*\"?QN\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]*)\"", body, re.S)
    if output is None:
        sys.exit(f"prepare_netlist: {cell} has no function on QN")
    return {
        "state": state,
        "clocked_on": attributes.get("clocked_on", "").replace(" ", ""),
        "next_state": attributes.get("next_state", ""),
        "output": output.group(2).replace(" ", ""),
    }


def evaluate(expression, values):
    if re.search(r"[^\w\s!*+&|()]", expression):
        sys.exit(f"prepare_netlist: cannot read the Liberty function '{expression}'")
    python = re.sub(r"\b(\w+)\b", lambda match: f"values['{match.group(1)}']"
                    if not match.group(1).isdigit() else match.group(1), expression)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ")
    return bool(eval(python, {"__builtins__": {}}, {"values": values}))


def check_models(cells, libraries):
    texts = [read_liberty(path) for path in libraries]

    def model(cell):
        found = [found for found in (cell_model(text, cell) for text in texts) if found]
        if not found:
            sys.exit(f"prepare_netlist: {cell} is in none of the libraries given")
        return found[0]

    for cell in sorted(cells):
        scan, twin = model(cell), model(plain_twin(cell))
        if scan["clocked_on"] != twin["clocked_on"]:
            sys.exit(f"prepare_netlist: {cell} and {plain_twin(cell)} are clocked on different edges")
        if scan["output"] != scan["state"] or twin["output"] != twin["state"]:
            sys.exit(f"prepare_netlist: QN of {cell} or {plain_twin(cell)} is not the stored state")
        for d, se, si in itertools.product((False, True), repeat=3):
            chosen = si if se else d
            if evaluate(scan["next_state"], {"D": d, "SE": se, "SI": si}) != \
                    evaluate(twin["next_state"], {"D": chosen}):
                sys.exit(f"prepare_netlist: {cell} is not {plain_twin(cell)} behind a mux of D and SI "
                         f"(D={d:d} SE={se:d} SI={si:d})")


# Netlist rewrite

def net_text(name):
    name = name.strip()
    return name + " " if name.startswith("\\") else name


def unscan(text):
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit("prepare_netlist: the netlist must hold one module")
    if MUX_PREFIX in text:
        sys.exit(f"prepare_netlist: the netlist already has names starting with {MUX_PREFIX}")

    cells = set()
    muxes = []

    def rewrite(match):
        indent, cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin in ("CLK", "D", "SE", "SI"):
            if not pins.get(pin):
                sys.exit(f"prepare_netlist: scan flop {name.strip()} has no net on {pin}")
        cells.add(cell)
        mux = f"{MUX_PREFIX}{len(muxes) + 1}"
        muxes.append(f"  assign {mux} = {net_text(pins['SE'])} ? {net_text(pins['SI'])} : {net_text(pins['D'])};\n")
        connections = [f".CLK({net_text(pins['CLK'])})", f".D({mux})"]
        if pins.get("QN"):
            connections.append(f".QN({net_text(pins['QN'])})")
        return f"{indent}{plain_twin(cell)} {net_text(name)} (" + ",\n    ".join(connections) + ");"

    text = INSTANCE.sub(rewrite, text)
    scan_left = re.findall(r"^\s*(SDF\w+)\s", text, re.M)
    if scan_left:
        sys.exit(f"prepare_netlist: {len(scan_left)} instances of {scan_left[0]} could not be read")

    header_end = text.index(");", re.search(r"^\s*module\b", text, re.M).start()) + 2
    end = text.rindex("endmodule")
    declarations = "".join(f"  wire {MUX_PREFIX}{index};\n" for index in range(1, len(muxes) + 1))
    text = text[:header_end] + "\n" + declarations + text[header_end:end] + "".join(muxes) + text[end:]
    return text, cells, len(muxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", default=[], help="Liberty holding the flops")
    parser.add_argument("netlist")
    parser.add_argument("port", help="output port to make internal")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = strip_port(netlist.read(), args.port)
    text, cells, count = unscan(text)
    if cells:
        check_models(cells, args.lib)
    with open(args.out, "w") as copy:
        copy.write(text)
    print(f"prepare_netlist: {args.port} made internal, {count} scan flops as plain flops behind a mux"
          + (f" ({', '.join(sorted(cells))})" if cells else ""))


if __name__ == "__main__":
    main()
