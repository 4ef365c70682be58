#!/usr/bin/env python3
"""Traces the scan chains of a layout netlist of xru and writes the scan shift testbench for it."""

import argparse
import os
import re
import sys

CHAINS = 16
CHAIN_CLOCKS = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"] + ["core_clk"] * 12
CLOCK_PORTS = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
SCAN_PORTS = ["scan_en", "scan_in", "scan_out"]
PATTERN_BITS = 96
HALF_PERIOD_NS = 5

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]

BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


# Cell models

def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")


def own_models(root):
    folder = os.path.join(root, "tb", "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))


def write_cell_models(out_dir, root):
    """Kit models for every threshold voltage, with the project's own models taking precedence.

    The kit ships models of the RVT cells alone. The LVT and SLVT cells share their function, so
    renamed copies are written to out_dir at run time. Primitives are left out of the copies because
    the RVT files already define them.
    """
    own = own_models(root)
    own_names = set()
    for path in own:
        own_names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))

    kit_dir = kit_model_dir()
    os.makedirs(out_dir, exist_ok=True)
    files = []
    module = re.compile(r"^module\s+(\w+).*?^endmodule\s*$", re.M | re.S)
    primitive = re.compile(r"^primitive\b.*?^endprimitive\s*$", re.M | re.S)
    for name in KIT_MODELS:
        source = os.path.join(kit_dir, name)
        if not os.path.isfile(source):
            raise NetlistError(f"kit model {source} not found")
        text = open(source).read()
        for suffix in [KIT_SUFFIX] + VT_SUFFIXES:
            out_text = text if suffix == KIT_SUFFIX else primitive.sub("", text)
            out_text = out_text.replace(KIT_SUFFIX, suffix)
            out_text = module.sub(lambda match: "" if match.group(1) in own_names else match.group(0), out_text)
            path = os.path.join(out_dir, name.replace(".v", f"{suffix}.v"))
            with open(path, "w") as copy:
                copy.write(f"// Written at run time by scripts/scan_shift.py from the kit's {name}\n")
                copy.write(out_text)
            files.append(path)
    return files + own


def read_pin_directions(model_files):
    """Output pins of every model, from its port declarations."""
    outputs = {}
    header = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(
        r"\boutput\s+(?:logic\s+|reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*(?!input\b|output\b|inout\b)\w+)*)"
    )
    for path in model_files:
        for match in header.finditer(open(path).read()):
            pins = set()
            for names in declaration.findall(match.group(2)):
                pins.update(name.strip() for name in names.split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


# Netlist

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<comment>/\*.*?\*/|//[^\n]*)"
    r"|(?P<mark>\S)",
    re.S,
)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.cells = {}
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "comment":
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        else:
            yield kind, match.group(kind)


def read_netlist(path):
    stream = list(tokens(open(path).read()))
    netlist = Netlist()
    position = 0

    def peek(offset=0):
        index = position + offset
        return stream[index] if index < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        kind, value = peek()
        if expected is not None and value != expected:
            raise NetlistError(f"{path}: expected '{expected}' but found '{value}' at token {position}")
        position += 1
        return kind, value

    def reference():
        kind, value = take()
        if value == "{":
            parts = []
            while peek()[1] != "}":
                parts.extend(reference())
                if peek()[1] == ",":
                    take(",")
            take("}")
            return parts
        if kind == "constant":
            return [("constant", value)]
        if kind != "name":
            raise NetlistError(f"{path}: unexpected '{value}' in a connection")
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
            step = -1 if high >= low else 1
            return [("net", f"{value}[{bit}]") for bit in range(high, low + step, step)]
        return [("net", value)]

    def expand(name):
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    while peek()[0] != "end":
        kind, word = take()
        if word == "module":
            netlist.module = take()[1]
            if peek()[1] == "(":
                take("(")
                while peek()[1] != ")":
                    name = take()[1]
                    if name != ",":
                        netlist.ports.append(name)
                take(")")
            take(";")
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                width = (high, low)
            while True:
                name = take()[1]
                if width is not None:
                    netlist.widths[name] = width
                if word != "wire":
                    netlist.directions[name] = word
                if take()[1] == ";":
                    break
        elif word == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of unequal widths")
            netlist.aliases.extend(zip(left, right))
        elif word == "endmodule":
            break
        elif kind == "name":
            cell_type = word
            instance = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                pins[pin] = reference() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[instance] = (cell_type, pins)
        else:
            raise NetlistError(f"{path}: unexpected '{word}' at token {position}")

    netlist.port_bits = {name: expand(name) for name in netlist.ports}
    return netlist


class Graph:
    """Drivers and loads of every net, with nets joined by assign taken as one."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            if left[0] == "net" and right[0] == "net":
                self.parent[self.find(left[1])] = self.find(right[1])

        self.drivers = {}
        self.loads = {}
        self.port_loads = {}
        for port, bits in netlist.port_bits.items():
            for bit in bits:
                net = self.find(bit)
                if netlist.directions[port] == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.port_loads.setdefault(net, []).append(bit)

        for instance, (cell_type, pins) in netlist.cells.items():
            if cell_type not in outputs:
                raise NetlistError(f"no model of cell {cell_type} ({instance})")
            for pin, connections in pins.items():
                for kind, net in connections:
                    if kind != "net":
                        continue
                    net = self.find(net)
                    if pin in outputs[cell_type]:
                        self.drivers.setdefault(net, []).append((instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        return root

    def pin_net(self, instance, pin):
        connections = self.netlist.cells[instance][1].get(pin, [])
        if len(connections) != 1 or connections[0][0] != "net":
            return None
        return self.find(connections[0][1])

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return None
        return found[0]


# Chains

def successors(graph, net, inverted, scan_flops):
    """SI pins and scan_out bits that a net reaches through buffers and inverters."""
    reached = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit in graph.port_loads.get(net, []):
            if bit.startswith("scan_out["):
                reached.append(("port", bit, inverted))
        for instance, pin in graph.loads.get(net, []):
            cell_type = graph.netlist.cells[instance][0]
            if pin == "SI" and instance in scan_flops:
                reached.append(("flop", instance, inverted))
            elif pin == "A" and BUFFER.match(cell_type):
                pending.append((graph.pin_net(instance, "Y"), inverted))
            elif pin == "A" and INVERTER.match(cell_type):
                pending.append((graph.pin_net(instance, "Y"), not inverted))
    return reached


def source_port(graph, net, through_gates=False):
    """The input port behind a net, through buffers, inverters and (for clocks) clock gates."""
    inverted = False
    for _ in range(10000):
        driver = graph.driver(net)
        if driver is None:
            return None, inverted
        instance, pin = driver
        if instance == "port":
            return pin, inverted
        cell_type = graph.netlist.cells[instance][0]
        if BUFFER.match(cell_type):
            net = graph.pin_net(instance, "A")
        elif INVERTER.match(cell_type):
            net = graph.pin_net(instance, "A")
            inverted = not inverted
        elif through_gates and CLOCK_GATE.match(cell_type):
            net = graph.pin_net(instance, "CLK")
        else:
            return f"{instance}/{pin}", inverted
        if net is None:
            return None, inverted
    return None, inverted


def trace_chains(netlist, outputs, used_spares=()):
    graph = Graph(netlist, outputs)
    problems = []

    scan_flops = {name for name, (cell_type, pins) in netlist.cells.items() if "SI" in pins and "SE" in pins}
    sequential = {
        name for name, (cell_type, _) in netlist.cells.items()
        if re.match(r"^(DFF|SDF|DHL|DLL|ASYNC)", cell_type) and name not in scan_flops
    }
    for name in sorted(sequential):
        problems.append(f"{name} ({netlist.cells[name][0]}) is a register without scan")
    if not scan_flops:
        problems.append("the netlist holds no scan flops")

    # Spare flops stand outside the chains with their clock, SE and SI tied low. One that a
    # metal-only change uses (listed in its spares_used.txt) keeps SE and SI tied and takes its
    # clock from core_clk's tree, uninverted.
    spares = {name for name in scan_flops if name.startswith("spare_")}
    scan_flops -= spares
    for name in sorted(set(used_spares) - spares):
        problems.append(f"used spare {name} is no spare flop of the netlist")
    for name in sorted(spares):
        for pin in ("CLK", "SE", "SI"):
            if pin == "CLK" and name in used_spares:
                source, inverted = source_port(graph, graph.pin_net(name, pin), through_gates=True)
                if source != "core_clk" or inverted:
                    problems.append(f"used spare flop {name}/CLK comes from {source}, not core_clk's tree")
                continue
            source, inverted = source_port(graph, graph.pin_net(name, pin))
            tie = source and "/" in source and netlist.cells[source.split("/")[0]][0].startswith("TIELO")
            if not tie or inverted:
                problems.append(f"spare flop {name}/{pin} comes from {source}, not a tie-low cell")

    for port in SCAN_PORTS + CLOCK_PORTS:
        if port not in netlist.port_bits:
            problems.append(f"the netlist has no port {port}")
    if problems:
        return None, graph, problems

    chains = []
    owner = {}
    for chain in range(CHAINS):
        flops = []
        net = graph.find(f"scan_in[{chain}]")
        inverted = False
        while True:
            reached = successors(graph, net, inverted, scan_flops)
            if len(reached) != 1:
                where = flops[-1][0] if flops else f"scan_in[{chain}]"
                names = ", ".join(item[1] for item in reached) or "nothing"
                problems.append(f"chain {chain}: {where} leads to {names}")
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {name}")
                chains.append({"flops": flops, "out_inverted": inverted})
                break
            if name in owner:
                problems.append(f"chain {chain}: {name} is reached again (first in chain {owner[name][0]})")
                break
            # The flop stores the complement of SI, so its QN holds the bit once more inverted.
            inverted = not inverted
            owner[name] = (chain, len(flops))
            flops.append((name, inverted))
            net = graph.pin_net(name, "QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN net")
                break
        if len(chains) != chain + 1:
            chains.append(None)

    left_out = sorted(scan_flops - set(owner))
    for name in left_out[:20]:
        problems.append(f"{name} is on no chain")
    if len(left_out) > 20:
        problems.append(f"{len(left_out) - 20} more flops are on no chain")

    # Scan enable and clock domains
    for name in sorted(scan_flops):
        port, inverted = source_port(graph, graph.pin_net(name, "SE"))
        if port != "scan_en" or inverted:
            problems.append(f"{name}/SE comes from {port}{' inverted' if inverted else ''}, not scan_en")
    for name, (cell_type, _) in sorted(netlist.cells.items()):
        if CLOCK_GATE.match(cell_type):
            port, inverted = source_port(graph, graph.pin_net(name, "SE"))
            if port != "scan_en" or inverted:
                problems.append(f"clock gate {name}/SE comes from {port}, not scan_en")
    for chain, record in enumerate(chains):
        if record is None:
            continue
        for name, _ in record["flops"]:
            port, inverted = source_port(graph, graph.pin_net(name, "CLK"), through_gates=True)
            if port != CHAIN_CLOCKS[chain] or inverted:
                problems.append(f"chain {chain}: {name} is clocked by {port}, not {CHAIN_CLOCKS[chain]}")
                break

    return chains, graph, problems


# Testbench

def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def port_connections(netlist):
    lines = []
    for port in netlist.ports:
        direction = netlist.directions[port]
        if port in CLOCK_PORTS:
            value = "test_clk"
        elif port in SCAN_PORTS:
            value = port
        elif direction == "input":
            value = f"toggle_{port}"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    return ",\n".join(lines)


def functional_inputs(netlist):
    for port in netlist.ports:
        if netlist.directions[port] == "input" and port not in CLOCK_PORTS and port not in SCAN_PORTS:
            width = netlist.widths.get(port)
            yield port, (f"[{width[0]}:{width[1]}] " if width else "")


def write_testbench(path, netlist, chains, seed):
    lengths = [len(record["flops"]) for record in chains]
    cycles = max(lengths) + PATTERN_BITS
    out_inverted = [int(record["out_inverted"]) for record in chains]

    flop_checks = []
    for chain, record in enumerate(chains):
        for position, (name, inverted) in enumerate(record["flops"]):
            flop_checks.append(
                f"    check_flop({chain}, {position}, {int(inverted)}, dut.{escaped(name)}.QN, \"{name}\");"
            )

    text = f"""// Written by scripts/scan_shift.py from {os.path.basename(netlist.source)}; remake with make scan-shift
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {CHAINS};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit OUT_INVERTED [CHAINS] = '{{{", ".join(map(str, out_inverted))}}};

  // Functional inputs toggle in every shift, so a flop that took its D pin would be seen
{chr(10).join(f"  logic {width}toggle_{port} = '0;" for port, width in functional_inputs(netlist))}

  logic        test_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  bit history [CHAINS][CYCLES];
  int errors = 0;
  int shifts = 0;

  {netlist.module} dut (
{port_connections(netlist)}
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $error("%s", message);
  endtask

  // Value at each scan_out after the given number of shifts
  task automatic check_outputs(input int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift < LENGTH[chain]) begin
        if (scan_out[chain] !== 1'bx)
          fail($sformatf("scan_out[%0d] is %b after %0d shifts, before the chain of %0d flops is full",
                         chain, scan_out[chain], shift, LENGTH[chain]));
      end else begin
        logic expected;
        expected = history[chain][shift - LENGTH[chain]] ^ OUT_INVERTED[chain];
        if (scan_out[chain] !== expected)
          fail($sformatf("scan_out[%0d] is %b after %0d shifts, expected %b", chain, scan_out[chain], shift, expected));
      end
    end
  endtask

  task automatic check_flop(input int chain, input int position, input bit inverted, input logic value,
                            input string name);
    logic expected;
    expected = history[chain][CYCLES - 1 - position] ^ inverted;
    if (value !== expected)
      fail($sformatf("%s (chain %0d, position %0d) holds %b, expected %b", name, chain, position, value, expected));
  endtask

  initial begin
    process::self().srandom({seed});

    // Shift
    for (shifts = 0; shifts < CYCLES; shifts++) begin
      #{HALF_PERIOD_NS / 2};
      check_outputs(shifts);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][shifts] = 1'($urandom);
        scan_in[chain] = history[chain][shifts];
      end
{chr(10).join(f"      toggle_{port} = {{8{{$urandom}}}};" for port, width in functional_inputs(netlist))}
      #{HALF_PERIOD_NS / 2} test_clk = 1'b1;
      #{HALF_PERIOD_NS} test_clk = 1'b0;
    end

    // Outputs and every flop after the last shift
    #{HALF_PERIOD_NS / 2};
    check_outputs(CYCLES);
{chr(10).join(flop_checks)}

    if (errors == 0) $display("SCAN SHIFT PASS %0d chains, %0d shifts, {sum(lengths)} flops", CHAINS, CYCLES);
    else $display("SCAN SHIFT FAIL %0d errors", errors);
    $finish;
  end

endmodule
"""
    with open(path, "w") as out:
        out.write(text)


def write_chain_table(path, chains):
    with open(path, "w") as out:
        out.write("chain\tposition\tflop\tqn_inverted\n")
        for chain, record in enumerate(chains):
            for position, (name, inverted) in enumerate(record["flops"]):
                out.write(f"{chain}\t{position}\t{name}\t{int(inverted)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist that the chains are traced in")
    parser.add_argument("--out", required=True, help="folder for the testbench, file list and chain table")
    parser.add_argument("--simulate", help="netlist for the file list, if other than the traced one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--used-spares", help="spares_used.txt of a metal-only change: its spare flops may be clocked")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.out, exist_ok=True)
    try:
        models = write_cell_models(os.path.join(args.out, "cells"), root)
        outputs = read_pin_directions(models)
        netlist = read_netlist(args.netlist)
        netlist.source = args.netlist
        used = []
        if args.used_spares:
            with open(args.used_spares) as handle:
                used = [fields[2] for fields in (line.split() for line in handle)
                        if len(fields) >= 3 and not fields[0].startswith("#") and fields[1].startswith("SDF")]
        chains, graph, problems = trace_chains(netlist, outputs, used)
    except (NetlistError, OSError) as error:
        print(f"scan_shift: {error}")
        print("SCAN SHIFT FAIL")
        return 1

    if chains is not None:
        for chain, record in enumerate(chains):
            if record is not None:
                print(f"chain {chain:2d}: {len(record['flops']):5d} flops, {CHAIN_CLOCKS[chain]}, "
                      f"scan_out {'inverted' if record['out_inverted'] else 'as shifted in'}")
    if problems:
        for problem in problems[:50]:
            print(f"scan_shift: {problem}")
        if len(problems) > 50:
            print(f"scan_shift: {len(problems) - 50} more problems")
        print("SCAN SHIFT FAIL")
        return 1

    total = sum(len(record["flops"]) for record in chains)
    print(f"scan_shift: {total} scan flops, each on exactly one chain")

    tb_path = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(tb_path, netlist, chains, args.seed)
    write_chain_table(os.path.join(args.out, "chains.tsv"), chains)
    with open(os.path.join(args.out, "files.f"), "w") as files:
        for path in models:
            files.write(os.path.abspath(path) + "\n")
        files.write(os.path.abspath(args.simulate or args.netlist) + "\n")
        files.write(os.path.abspath(tb_path) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
