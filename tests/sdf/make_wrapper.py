#!/usr/bin/env python3
"""Writes the shell that gives a routed xru netlist its inputs as the constraints launch them.

The bench drives every input at its ideal clock edge. The constraints launch the lane and
stream inputs from the clock as it arrives inside the block (the reference pin of each input
delay), so a netlist with clock tree delays would take each beat one edge early. The shell
renames the netlist's top to xru_routed and relaunches each constrained input from its
reference pin's clock, a fixed delay later. Resets and scan ports pass straight through.
"""

import argparse
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
INPUT_DELAY = re.compile(
    r"^set_input_delay\s+\S+\s+-clock\s+\[get_clocks\s+\{(\w+)\}\].*?-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]"
    r"\s+\[get_ports\s+\{(\w+)(?:\[\d+\])?\}\]"
)


class WrapperError(Exception):
    pass


def read_ports(netlist):
    text = open(netlist).read()
    header = re.search(r"^module\s+xru\s*\((.*?)\);(.*?)^\s*(?:wire|assign|\w+_ASAP7|endmodule)", text, re.M | re.S)
    if not header:
        raise WrapperError(f"{netlist}: no module xru")
    ports = []
    for direction, high, low, name in PORT.findall(header.group(2)):
        ports.append((direction, name, int(high) - int(low) + 1 if high else 1))
    if not ports:
        raise WrapperError(f"{netlist}: module xru declares no ports")
    return text, ports


def read_references(sdc):
    references = {}
    for line in open(sdc):
        match = INPUT_DELAY.match(line)
        if match:
            clock, pin, port = match.groups()
            if port.startswith("scan_"):
                continue
            known = references.setdefault(port, (clock, pin))
            if known != (clock, pin):
                raise WrapperError(f"{sdc}: {port} has two reference pins")
    if not references:
        raise WrapperError(f"{sdc}: no input delay with a reference pin")
    return references


def escaped(path):
    cell, pin = path.rsplit("/", 1)
    return f"u_routed.\\{cell} .{pin}"


def write_wrapper(ports, references, launch_ns, out):
    lines = ["// Written by tests/sdf/make_wrapper.py from the routed netlist and its constraints",
             "`timescale 1ns / 1ps", "",
             "module xru ("]
    lines.append(",\n".join(f"  {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name}"
                            for direction, name, width in ports))
    lines.append(");")
    lines.append("")
    lines.append(f"  localparam real LAUNCH_NS = {launch_ns};")
    lines.append("")

    inputs = {name: width for direction, name, width in ports if direction == "input"}
    missing = sorted(set(references) - set(inputs))
    if missing:
        raise WrapperError(f"constrained inputs {', '.join(missing)} are no ports of the netlist")
    for name in sorted(references):
        width = inputs[name]
        lines.append(f"  logic {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name}_launched;")
    lines.append("")

    for name in sorted(references):
        clock, pin = references[name]
        lines.append(f"  always @(posedge {escaped(pin)}) {name}_launched <= #(LAUNCH_NS) {name};  // {clock}")
    lines.append("")

    connections = []
    for direction, name, width in ports:
        source = f"{name}_launched" if name in references else name
        connections.append(f"    .{name}({source})")
    lines.append("  xru_routed u_routed (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist with top module xru")
    parser.add_argument("sdc", help="the flow's constraints of that layout")
    parser.add_argument("--netlist-out", required=True, help="copy of the netlist with its top renamed")
    parser.add_argument("--wrapper-out", required=True)
    parser.add_argument("--launch-ns", type=float, default=0.1, help="input delay after the reference clock")
    args = parser.parse_args()
    try:
        text, ports = read_ports(args.netlist)
        references = read_references(args.sdc)
        with open(args.wrapper_out, "w") as out:
            write_wrapper(ports, references, args.launch_ns, out)
        renamed, count = re.subn(r"^module\s+xru\s*\(", "module xru_routed (", text, count=1, flags=re.M)
        if count != 1:
            raise WrapperError(f"{args.netlist}: top module not renamed")
        with open(args.netlist_out, "w") as out:
            out.write(renamed)
    except (WrapperError, OSError) as error:
        print(f"make_wrapper: {error}")
        return 1
    print(f"make_wrapper: {len(references)} inputs relaunched from their reference pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
