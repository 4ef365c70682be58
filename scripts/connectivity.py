#!/usr/bin/env python3
"""Signal bits between the units, the macros and the ports of xru, from the synthesized flat netlist."""

import argparse
import collections
import csv
import re
import sys

# Logic groups, first match wins
# The payload buffer's read side is its read registers, their port selects and the builder's two
# grant and next-page handshakes. It goes with the record builder, and the rest of u_payload is the
# write side.
PAYLOAD_READ = (r"u_payload\.(bank_out|read_hot_q|rd_grant|next_grant|next_flight|next_bank|next_bank_q)"
                r"(?=[\[$]|$)")
LOGIC_GROUPS = [
    ("lanes", r"u_lane\d\."),
    ("record builder", r"u_record\.|" + PAYLOAD_READ),
    ("payload write", r"u_payload\."),
    ("merge and parser", r"u_(merge|parser)\."),
    ("context and tracker", r"u_(context|tracker)\."),
    ("configuration", r"u_config\."),
    ("core reset", r"u_core_rst_sync\."),
]

# Macro groups: master, instance
MACRO_GROUPS = [
    ("lane register files", "fakeregfile_32x46", r"u_lane\d\.g_buf\["),
    ("context banks", "fakeram_256x128", r"u_context\.g_bank\["),
    ("payload banks", "fakeram_256x128", r"u_payload\.g_bank\["),
    ("descriptors", "fakeram_256x64", r"u_payload\.g_desc\["),
]

# Port groups; clock ports carry no signal and are left out
PORT_GROUPS = [
    ("rx ports", r"rx\d_"),
    ("cfg ports", r"cfg_"),
    ("out ports", r"out_"),
    ("scan ports", r"scan_"),
    ("reset ports", r"(rx_rst_n\d|core_rst_n)$"),
]
CLOCK_PORTS = re.compile(r"(rx_clk\d|core_clk)$")

# Pins
STANDARD_OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
MAX_PASSES = 50
GENERATED_NAME = re.compile(r"_\d+_|\$.*")

TOKEN = re.compile(r"""\s*(?:
    (\\\S+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (\d+)
  | (\S))""", re.VERBOSE)
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.DOTALL)


class Unreadable(Exception):
    pass


def split_lanes(groups):
    """Lane groups one per lane instead of all four together."""
    out = []
    for group in groups:
        name, rest = group[0], group[1:]
        pattern = rest[-1]
        if "\\d" in pattern and name in ("lanes", "lane register files", "rx ports"):
            for lane in range(4):
                label = {"lanes": f"lane {lane}", "lane register files": f"lane {lane} register files",
                         "rx ports": f"rx{lane} ports"}[name]
                out.append((label,) + rest[:-1] + (pattern.replace("\\d", str(lane), 1),))
        else:
            out.append(group)
    return out


# Netlist reading

class Tokens:
    def __init__(self, text):
        self.text = text
        self.matches = TOKEN.finditer(text)
        self.ahead = None

    def peek(self):
        if self.ahead is None:
            match = next(self.matches, None)
            if match is None:
                self.ahead = ("end", "", len(self.text))
            else:
                kinds = ("name", "name", "constant", "number", "mark")
                index = next(i for i in range(5) if match.group(i + 1) is not None)
                value = match.group(index + 1)
                if index == 0:
                    value = value[1:]
                self.ahead = (kinds[index], value, match.start(index + 1))
        return self.ahead

    def take(self):
        token = self.peek()
        self.ahead = None
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            found = "the end of the file" if token[0] == "end" else f"'{token[1]}'"
            self.fail(token, f"expected '{value}', found {found}")
        return token

    def fail(self, token, message):
        line = self.text.count("\n", 0, token[2]) + 1
        raise Unreadable(f"line {line}: {message}")


def read_range(tokens):
    if tokens.peek()[1] != "[":
        return None
    tokens.take()
    high = int(tokens.take()[1])
    tokens.expect(":")
    low = int(tokens.take()[1])
    tokens.expect("]")
    return high, low


def bits_of(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = 1 if high >= low else -1
    return [f"{name}[{i}]" for i in range(high, low - step, -step)]


def read_expression(tokens, vectors):
    """Net bits of a connection, most significant first; None stands for a constant bit."""
    token = tokens.take()
    if token[1] == "{":
        bits = []
        while True:
            bits += read_expression(tokens, vectors)
            mark = tokens.take()
            if mark[1] == "}":
                return bits
            if mark[1] != ",":
                tokens.fail(mark, f"unexpected '{mark[1]}' in a concatenation")
    if token[0] == "constant":
        width = token[1].split("'")[0]
        return [None] * (int(width) if width else 1)
    if token[0] != "name":
        tokens.fail(token, f"unexpected '{token[1]}' in a connection")
    name = token[1]
    if tokens.peek()[1] == "[":
        tokens.take()
        high = int(tokens.take()[1])
        if tokens.peek()[1] == ":":
            tokens.take()
            low = int(tokens.take()[1])
            tokens.expect("]")
            return bits_of(name, (high, low))
        tokens.expect("]")
        return [f"{name}[{high}]"]
    return bits_of(name, vectors.get(name))


def read_netlist(path):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"can't read the netlist: {error}")
    text = COMMENTS.sub(lambda match: "\n" * match.group(0).count("\n"), text)
    tokens = Tokens(text)

    if tokens.peek()[1] != "module":
        tokens.fail(tokens.peek(), "no module")
    tokens.take()
    top = tokens.take()[1]
    tokens.expect("(")
    while tokens.take()[1] != ")":
        pass
    tokens.expect(";")

    vectors = {}
    ports = {}
    instances = []
    aliases = {}
    while True:
        token = tokens.take()
        word = token[1]
        if word == "endmodule":
            break
        if token[0] == "end":
            tokens.fail(token, "no endmodule")
        if word in ("input", "output", "inout", "wire"):
            bounds = read_range(tokens)
            while True:
                name = tokens.take()[1]
                vectors[name] = bounds
                if word != "wire":
                    for bit in bits_of(name, bounds):
                        ports[bit] = word
                if tokens.take()[1] == ";":
                    break
        elif word == "assign":
            left = read_expression(tokens, vectors)
            tokens.expect("=")
            right = read_expression(tokens, vectors)
            tokens.expect(";")
            if len(left) != len(right):
                tokens.fail(token, "assign of unequal widths")
            for bit_left, bit_right in zip(left, right):
                aliases[bit_left] = bit_right
        elif token[0] == "name":
            cell = word
            if tokens.peek()[1] == "#":
                tokens.fail(tokens.peek(), f"parameters on {cell} are not expected in a mapped netlist")
            name = tokens.take()
            if name[0] != "name":
                tokens.fail(token, f"unexpected '{word}'")
            name = name[1]
            tokens.expect("(")
            pins = []
            while tokens.peek()[1] != ")":
                tokens.expect(".")
                pin = tokens.take()[1]
                tokens.expect("(")
                bits = read_expression(tokens, vectors) if tokens.peek()[1] != ")" else []
                tokens.expect(")")
                pins.append((pin, bits))
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.expect(")")
            tokens.expect(";")
            instances.append((cell, name, pins))
        else:
            tokens.fail(token, f"unexpected '{word}'")
    if tokens.peek()[0] != "end":
        tokens.fail(tokens.peek(), f"more than the one module {top}; the netlist must be flat")

    # Assigned bits become one net
    def resolve(bit):
        for _ in range(64):
            if bit not in aliases:
                return bit
            bit = aliases[bit]
        raise Unreadable(f"assign loop through {bit}")

    if aliases:
        instances = [(cell, name, [(pin, [resolve(bit) if bit else bit for bit in bits])
                                   for pin, bits in pins])
                     for cell, name, pins in instances]
    port_nets = {bit: resolve(bit) for bit in ports}
    return ports, port_nets, instances


# Netlist graph

def is_macro(cell):
    return "_ASAP7_" not in cell


def is_output(cell, pin):
    return pin.endswith("_out") if is_macro(cell) else pin in STANDARD_OUTPUTS


def build_graph(ports, port_nets, instances, logic, macros, port_groups):
    """Nodes (instances, then port bits) with their groups, and every net's driver and loads."""
    problems = []
    names = []
    groups = []
    kinds = []
    nets = {}
    clock_nets = set()
    driving = set()
    quiet = {}

    def net(bit):
        entry = nets.get(bit)
        if entry is None:
            entry = nets[bit] = [None, []]
        return entry

    logic_rules = [(index, re.compile(pattern)) for index, (_, pattern) in enumerate(logic)]
    macro_rules = [(len(logic) + index, master, re.compile(pattern))
                   for index, (_, master, pattern) in enumerate(macros)]
    for cell, name, pins in instances:
        node = len(names)
        names.append(name)
        group = None
        if is_macro(cell):
            kind = "macro"
            group = next((index for index, master, rule in macro_rules
                          if master == cell and rule.match(name)), None)
            if group is None:
                problems.append(f"macro {name} ({cell}) belongs to no macro group")
        elif GENERATED_NAME.fullmatch(name):
            kind = "free"
        else:
            kind = "named"
            group = next((index for index, rule in logic_rules if rule.match(name)), None)
            if group is None:
                problems.append(f"{name} ({cell}) belongs to no logic group")
        groups.append(group)
        kinds.append(kind)
        for pin, bits in pins:
            output = is_output(cell, pin)
            for bit in bits:
                if bit is None:
                    continue
                if pin in CLOCK_PINS:
                    clock_nets.add(bit)
                entry = net(bit)
                if output:
                    if entry[0] is not None:
                        problems.append(f"net {bit} has two drivers, {names[entry[0]]} and {name}")
                    entry[0] = node
                else:
                    entry[1].append(node)
        if any(is_output(cell, pin) for pin, _ in pins):
            driving.add(cell)
        else:
            quiet.setdefault(cell, name)

    # A master never seen with an output pin means the pin direction rule is wrong for it
    for cell, name in quiet.items():
        if cell not in driving:
            problems.append(f"{cell} (first {name}) has no pin that the output rule knows")

    port_rules = [(len(logic) + len(macros) + index, re.compile(pattern))
                  for index, (_, pattern) in enumerate(port_groups)]
    for bit, direction in ports.items():
        base = bit.split("[")[0]
        if CLOCK_PORTS.match(base):
            clock_nets.add(port_nets[bit])
            continue
        group = next((index for index, rule in port_rules if rule.match(base)), None)
        if group is None:
            problems.append(f"port {bit} belongs to no port group")
            continue
        node = len(names)
        names.append(bit)
        groups.append(group)
        kinds.append("port")
        entry = net(port_nets[bit])
        if direction == "input":
            if entry[0] is not None:
                problems.append(f"input {bit} is also driven by {names[entry[0]]}")
            entry[0] = node
        else:
            entry[1].append(node)

    # Every group present
    present = collections.Counter(group for group, kind in zip(groups, kinds) if kind != "free")
    titles = [group[0] for group in logic + macros + port_groups]
    missing = [title for index, title in enumerate(titles) if present[index] == 0]
    if missing:
        problems.append("no instance or port in " + ", ".join(missing))

    if problems:
        shown = problems[:10]
        more = len(problems) - len(shown)
        raise Unreadable("\n".join(shown) + (f"\n... and {more} more" if more else ""))
    return names, groups, kinds, nets, clock_nets


def find_constants(instances, nets, clock_nets, kinds):
    """Nets driven by tie cells, or by cells whose every input is constant."""
    constant = set()
    inputs_left = []
    outputs = []
    readers = collections.defaultdict(list)
    for node, (cell, _, pins) in enumerate(instances):
        count = 0
        driven = []
        for pin, bits in pins:
            if is_output(cell, pin):
                driven += [bit for bit in bits if bit is not None]
            elif pin not in CLOCK_PINS:
                for bit in bits:
                    if bit is not None:
                        count += 1
                        readers[bit].append(node)
        inputs_left.append(count)
        outputs.append(driven)
    pending = [node for node in range(len(instances)) if inputs_left[node] == 0 and kinds[node] != "macro"]
    while pending:
        node = pending.pop()
        for bit in outputs[node]:
            if bit in constant or bit in clock_nets:
                continue
            constant.add(bit)
            for reader in readers[bit]:
                inputs_left[reader] -= 1
                if inputs_left[reader] == 0 and kinds[reader] == "free":
                    pending.append(reader)
    return constant


def label_free_cells(groups, kinds, nets, signal, logic_count):
    """Logic group of every generated cell, from the named registers around it.

    Labels first spread out from the named registers one layer of cells at a time, each cell taking
    the group most of its labelled neighbours hold, with ties to the group listed first. Macro and
    port neighbours have no vote, because a cell between a register and a macro pin belongs with
    the register.
    """
    neighbours = collections.defaultdict(list)
    for bit in signal:
        driver, loads = nets[bit]
        driver_free = kinds[driver] == "free"
        for load in loads:
            if driver_free:
                neighbours[driver].append(load)
            if kinds[load] == "free":
                neighbours[load].append(driver)

    labels = [group if (kind == "named") else None for group, kind in zip(groups, kinds)]
    frontier = {node for node, kind in enumerate(kinds) if kind == "free"
                and any(labels[other] is not None for other in neighbours[node])}
    layers = 0
    while frontier:
        layers += 1
        decided = {}
        for node in frontier:
            votes = collections.Counter(labels[other] for other in neighbours[node]
                                        if labels[other] is not None and labels[other] < logic_count)
            if votes:
                decided[node] = min(votes, key=lambda group: (-votes[group], group))
        frontier = set()
        for node, group in decided.items():
            labels[node] = group
        for node in decided:
            for other in neighbours[node]:
                if kinds[other] == "free" and labels[other] is None:
                    frontier.add(other)

    # Settle
    # The nearest register alone can cut a mux tree in its middle and count several nets for one
    # bit, so every cell then moves to the group most of its neighbours hold, in netlist order,
    # until none moves. A cell stays put on a tie, which keeps the passes from swinging back and
    # forth.
    free = [node for node, kind in enumerate(kinds) if kind == "free" and labels[node] is not None]
    moved = passes = 0
    for passes in range(1, MAX_PASSES + 1):
        moved = 0
        for node in free:
            votes = collections.Counter(labels[other] for other in neighbours[node]
                                        if labels[other] is not None and labels[other] < logic_count)
            best = max(votes.values())
            if votes[labels[node]] < best:
                labels[node] = min(group for group, count in votes.items() if count == best)
                moved += 1
        if moved == 0:
            break
    return labels, layers, passes, moved


# Tables

def simple_table(header, rows):
    """reStructuredText simple table; header cells may hold two lines split at '|'."""
    header = [cell.split("|") for cell in header]
    lines = max(len(cell) for cell in header)
    header = [cell + [""] * (lines - len(cell)) for cell in header]
    widths = [max([len(text) for text in cell] + [len(str(row[index])) for row in rows])
              for index, cell in enumerate(header)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).rjust(width) if isinstance(cell, int) else str(cell).ljust(width)
                for cell, width in zip(cells, widths)]
        return "  ".join(text).rstrip()

    out = [rule]
    out += [line([cell[row] for cell in header]) for row in range(lines)]
    out.append(rule)
    out += [line(row) for row in rows]
    out.append(rule)
    return "\n".join(out)


def two_lines(title):
    words = title.split()
    if len(words) == 1:
        return title
    cut = min(range(1, len(words)), key=lambda i: abs(len(" ".join(words[:i])) - len(" ".join(words[i:]))))
    return " ".join(words[:cut]) + "|" + " ".join(words[cut:])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/flow/synth/xru.v")
    parser.add_argument("--per-lane", action="store_true", help="one group a lane instead of all four")
    parser.add_argument("--csv", help="directed counts, driver group to load group")
    parser.add_argument("--out", help="tables to this file instead of the terminal")
    args = parser.parse_args()

    logic = LOGIC_GROUPS
    macros = MACRO_GROUPS
    port_groups = PORT_GROUPS
    if args.per_lane:
        logic, macros, port_groups = split_lanes(logic), split_lanes(macros), split_lanes(port_groups)
    titles = [g[0] for g in logic] + [g[0] for g in macros] + [g[0] for g in port_groups]
    logic_count = len(logic)
    macro_end = logic_count + len(macros)
    unassigned = len(titles)

    try:
        ports, port_nets, instances = read_netlist(args.netlist)
        names, groups, kinds, nets, clock_nets = build_graph(ports, port_nets, instances, logic, macros,
                                                             port_groups)
    except Unreadable as error:
        for line in str(error).splitlines():
            print(f"connectivity: {args.netlist}: {line}", file=sys.stderr)
        sys.exit(1)

    # Signal nets
    constant = find_constants(instances, nets, clock_nets, kinds)
    undriven = [bit for bit, (driver, loads) in nets.items()
                if driver is None and loads and bit not in clock_nets]
    if undriven:
        sys.exit(f"connectivity: {args.netlist}: {len(undriven)} nets with loads and no driver, "
                 f"first {undriven[0]}")
    signal = [bit for bit, (driver, loads) in nets.items()
              if bit not in clock_nets and bit not in constant and driver is not None and loads]

    labels, layers, passes, moving = label_free_cells(groups, kinds, nets, signal, logic_count)
    constant_cells = 0
    for node, kind in enumerate(kinds):
        if kind == "free" and labels[node] is None:
            cell, _, pins = instances[node]
            outputs = [bit for pin, bits in pins if is_output(cell, pin) for bit in bits if bit is not None]
            if outputs and all(bit in constant for bit in outputs):
                constant_cells += 1
            else:
                labels[node] = unassigned
        elif kind != "free":
            labels[node] = groups[node]
    if any(label == unassigned for label in labels):
        titles.append("unassigned")

    # Counts
    directed = collections.Counter()
    for bit in signal:
        driver, loads = nets[bit]
        source = labels[driver]
        if source is None:
            continue
        for target in {labels[load] for load in loads if labels[load] is not None}:
            if target != source:
                directed[source, target] += 1

    def between(first, second):
        return directed[first, second] + directed[second, first]

    registers = collections.Counter(labels[node] for node, kind in enumerate(kinds) if kind == "named")
    assigned = collections.Counter(labels[node] for node, kind in enumerate(kinds) if kind == "free")
    counted = collections.Counter(labels[node] for node, kind in enumerate(kinds) if kind != "free")

    # Group sizes
    logic_rows = list(range(logic_count)) + ([unassigned] if unassigned < len(titles) else [])
    size_rows = []
    for index in logic_rows:
        size_rows.append([titles[index], "logic", registers[index], assigned[index]])
    for index in range(logic_count, macro_end):
        size_rows.append([titles[index], "macro", counted[index], ""])
    for index in range(macro_end, unassigned):
        size_rows.append([titles[index], "port", counted[index], ""])
    tables = [simple_table(["Group", "Kind", "Instances|or bits", "Generated|cells"], size_rows)]

    # Logic to logic
    header = ["Logic group"] + [two_lines(titles[index]) for index in logic_rows]
    rows = [[titles[row]] + [between(row, column) if row != column else "" for column in logic_rows]
            for row in logic_rows]
    tables.append(simple_table(header, rows))

    # Logic to macros and ports
    others = list(range(logic_count, unassigned))
    header = ["Logic group"] + [two_lines(titles[index]) for index in others]
    rows = [[titles[row]] + [between(row, column) for column in others] for row in logic_rows]
    direct = [sum(between(row, column) for row in others) for column in others]
    if any(direct):
        rows.append(["no logic between"] + direct)
    rows.append(["total"] + [sum(between(row, column) for row in logic_rows + others) for column in others])
    tables.append(simple_table(header, rows))

    text = "\n\n".join(tables) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)

    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.writer(out)
            writer.writerow(["driver group", "load group", "bits"])
            for (source, target), bits in sorted(directed.items()):
                writer.writerow([titles[source], titles[target], bits])

    free = sum(1 for kind in kinds if kind == "free")
    settled = "settled" if moving == 0 else f"{moving} still moving"
    print(f"connectivity: {len(instances)} instances, {free} with generated names labelled in "
          f"{layers} layers and {passes} passes, {settled} ({constant_cells} constant, "
          f"{sum(1 for label in labels if label == unassigned)} unassigned); {len(signal)} signal nets, "
          f"{len(clock_nets)} clock and {len(constant)} constant nets left out", file=sys.stderr)


if __name__ == "__main__":
    main()
