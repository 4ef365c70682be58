#!/usr/bin/env python3
"""Finds the logic that a functional change adds to a routed netlist, and writes it as a patch.

The changed registers are those whose next state differs between the synthesis of the frozen RTL
and that of the patched RTL. From each changed register we walk the routed and the new netlist side
by side, through gates of the same function whose inputs differ on one pin only, to the net where
they part. The routed net's sinks on that walk are rewired to a new net, and the new net is built
from the new synthesis' gates down to nets that the routed netlist already has. Net values come from
random patterns, so a match here is a candidate; the equivalence check of the changed layout is the
proof."""
import argparse
import itertools
import re

import numpy
import os
import subprocess
import sys
import tempfile

from netlist import Evaluator, Library, Netlist, Patterns

BUFFERS = ("BUF", "HB")


def is_buffer(netlist, name):
    master = netlist.cells.get(name, "")
    return master.startswith(BUFFERS) and master not in netlist.library.sequential


def through_buffers(netlist, net):
    """The net behind any chain of buffers."""
    while True:
        source = netlist.driver.get(net)
        if source is None or source[0] == "port" or not is_buffer(netlist, source[0]):
            return net
        net = netlist.pins[source[0]]["A"]


def function_key(netlist, name, pin):
    master = netlist.cells[name]
    base = master.split("_ASAP7")[0]
    for size in ("x1p5", "xp33", "xp25", "xp2", "xp5", "xp67", "x1", "x2", "x3", "x4", "x5", "x6", "x8"):
        if base.endswith(size):
            return base[: -len(size)], pin
    return base, pin


class Change:
    def __init__(self, old_synth, new_synth, routed, library, width, seed):
        self.library = library
        self.patterns = Patterns(width, seed)
        self.old = Evaluator(old_synth, self.patterns)
        self.new = Evaluator(new_synth, self.patterns)
        self.routed = Evaluator(routed, self.patterns)

    def changed_endpoints(self):
        """Endpoints whose next state differs, and the new registers of the patched synthesis."""
        old_points = self.old.netlist.endpoints()
        new_points = self.new.netlist.endpoints()
        removed = sorted(set(old_points) - set(new_points))
        if removed:
            raise SystemExit(f"patch: the patched synthesis lacks registers or ports of the frozen one: {removed[:10]}")
        added = sorted(set(new_points) - set(old_points))
        for point in added:
            name, _, pin = point.partition("/")
            master = self.new.netlist.cells.get(name, "")
            if pin != "D" or master not in self.library.sequential or not master.startswith("DFF"):
                raise SystemExit(f"patch: {point} is new and no plain flip-flop's data input")
        changed = sorted(point for point in old_points
                         if self.old.net(old_points[point]) != self.new.net(new_points[point]))
        return changed, added

    def points(self, changed):
        """Routed nets at which a new function puts every changed endpoint right and leaves every
        other endpoint in its fan-out as the new synthesis has it. Each is given with the values it
        must take (ones, zeros) and the endpoints that it puts right; the nets that cover most
        endpoints come first, and they are taken until every changed endpoint is covered."""
        routed = self.routed.netlist
        new_points = self.new.netlist.endpoints()
        routed_points = routed.endpoints()
        mask = self.patterns.mask
        changed_set = set(changed)
        candidates = set()
        frontier = [routed_points[point] for point in changed]
        for depth in range(16):
            following = []
            for net in frontier:
                if net in candidates:
                    continue
                source = routed.driver.get(net)
                if source is None or source[0] == "port":
                    continue
                name, pin = source
                master = routed.cells[name]
                if master.startswith("TIE") or net.startswith("clknet"):
                    continue
                candidates.add(net)
                if master in self.library.sequential:
                    continue
                following.extend(routed.pins[name][input_pin] for input_pin in self.library.inputs[master]
                                 if input_pin in routed.pins[name])
            frontier = following
        cones = {}
        for net in sorted(candidates):
            cone = self.routed.fanout(net, 200)
            if cone is None:
                continue
            order, endpoints = cone
            covered = {point for point in endpoints if point in changed_set}
            if covered and all(point in new_points for point in endpoints):
                cones[net] = (set(order), covered)

        def solve(nets):
            """Values for the nets that put every endpoint of their fan-out right, each column as
            close to the nets' present values as allows, or None."""
            cone = self.routed.fanout(list(nets), 400)
            if cone is None:
                return None
            order, endpoints = cone
            if any(point not in new_points for point in endpoints) or any(net in order for net in nets):
                return None
            targets = {point: self.new.net(new_points[point]) for point in endpoints}
            present = [self.routed.net(net) for net in nets]
            combos = sorted(itertools.product((0, 1), repeat=len(nets)),
                            key=lambda combo: sum(combo))
            chosen = [0] * len(nets)
            left = mask
            for flips in combos:
                values = [value ^ (mask if flip else 0) for value, flip in zip(present, flips)]
                result = self.routed.forced(dict(zip(nets, values)), order, endpoints)
                good = mask
                for point in endpoints:
                    good &= ~(result[point] ^ targets[point])
                take = good & left
                for index, value in enumerate(values):
                    chosen[index] |= value & take
                left &= ~take
                if not left:
                    break
            if left:
                return None

            # A net's value is free in the columns where flipping it alone keeps every endpoint right
            cares = []
            for index in range(len(nets)):
                values = list(chosen)
                values[index] ^= mask
                result = self.routed.forced(dict(zip(nets, values)), order, endpoints)
                free = mask
                for point in endpoints:
                    free &= ~(result[point] ^ targets[point])
                cares.append(mask & ~free)
            return chosen, cares, set(order), {point for point in endpoints if point in changed_set}

        # Logic depth from the registers: of the nets that put right as many endpoints, the deepest
        # takes the new function. That is the net nearest the registers that still carries the
        # old logic as one signal (the read data bit, not one of its terms), so the new function
        # needs the fewest other nets, and the gates stay few and can stand beside it.
        depth = {}

        def level(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in depth:
                    stack.pop()
                    continue
                source = routed.driver.get(current)
                if source is None or source[0] == "port" or routed.cells[source[0]] in self.library.sequential:
                    depth[current] = 0
                    stack.pop()
                    continue
                name = source[0]
                inputs = [routed.pins[name][pin] for pin in self.library.inputs[routed.cells[name]] if pin in routed.pins[name]]
                missing = [net for net in inputs if net not in depth]
                if missing:
                    stack.extend(missing)
                    continue
                depth[current] = 1 + max((depth[net] for net in inputs), default=0)
                stack.pop()
            return depth[net]

        # A net whose fan-out holds only changed endpoints is preferred: a new function on a net
        # that also feeds unchanged logic (write_q, which enables every register write) puts the
        # new inputs' arrival on all of that logic.
        endpoints_of = {net: self.routed.fanout(net, 400)[1] for net in cones}

        def local(nets):
            return all(point in changed_set for net in nets for point in endpoints_of[net])

        def rank(nets, covered):
            return (not local(nets), -len(covered & left), -max(level(net) for net in nets), sorted(nets))

        found = []
        left = set(changed)
        while left:
            ranked = sorted((net for net in cones if cones[net][1] & left),
                            key=lambda net: rank([net], cones[net][1]))
            best = None
            for net in ranked:
                if best is not None and rank([net], cones[net][1]) >= rank(best[0], best[4]):
                    break
                solution = solve([net])
                if solution is not None:
                    best = ([net],) + solution
            top = [net for net in ranked if local([net])][:24]
            for first, second in itertools.combinations(top, 2):
                union = (cones[first][1] | cones[second][1]) & left
                if best is not None and rank([first, second], union) >= rank(best[0], best[4]):
                    continue
                if first in cones[second][0] or second in cones[first][0]:
                    continue
                solution = solve([first, second])
                if solution is not None:
                    best = ([first, second],) + solution
            if best is None:
                raise SystemExit(f"patch: no net or pair of nets puts right {len(left)} endpoints: {sorted(left)[:5]}")
            nets, values, cares, order, covered = best
            for net, value, care in zip(nets, values, cares):
                found.append((net, value & care, ~value & care & mask, order))
            left -= covered
            print(f"patch: {' and '.join(nets)} (depth {', '.join(str(level(net)) for net in nets)}) put right "
                  f"{len(covered)} endpoints")
        return found

    def support(self, ones, zeros, pool, excluded):
        """The fewest pool nets of which the wanted values are a function, chosen greedily."""
        width = self.patterns.width
        care = ones | zeros

        def bits(value):
            packed = numpy.frombuffer(value.to_bytes(width // 8, "little"), dtype=numpy.uint8)
            return numpy.unpackbits(packed, bitorder="little").astype(numpy.int64)

        care_columns = bits(care).astype(bool)
        wanted = bits(ones)
        names = [net for net in pool if net not in excluded]
        arrays = {net: bits(self.routed.net(net)) for net in names}
        key = numpy.zeros(width, dtype=numpy.int64)
        chosen = []

        def conflicts(key):
            groups_one = numpy.unique(key[care_columns & (wanted == 1)])
            groups_zero = numpy.unique(key[care_columns & (wanted == 0)])
            mixed = numpy.intersect1d(groups_one, groups_zero)
            return int(numpy.isin(key[care_columns], mixed).sum())

        current = conflicts(key)
        while current:
            if len(chosen) == 10:
                raise SystemExit("patch: no support of 10 nets or fewer found")
            best = None
            for net in names:
                if net in chosen:
                    continue
                trial = conflicts(key * 2 + arrays[net])
                if best is None or trial < best[0]:
                    best = (trial, net)
            if best[0] >= current:
                raise SystemExit("patch: the wanted values are no function of the routed nets")
            current = best[0]
            chosen.append(best[1])
            key = key * 2 + arrays[best[1]]
        table = {}
        for column in numpy.nonzero(care_columns)[0].tolist():
            table[tuple(int(arrays[net][column]) for net in chosen)] = int(wanted[column])
        return chosen, table

    def known_nets(self):
        """Values of the routed netlist's nets that a patch may reuse, with the net of each. Of
        nets with one value, a gate's output goes before an input port, so that a new gate reads
        the port's input buffer and the port's own wire stays as it is."""
        known = {}
        constants = (0, self.patterns.mask)
        for net in list(self.routed.values):
            value = self.routed.values[net]
            if value in constants or net.startswith("spare_") or net.startswith("clknet"):
                continue
            source = self.routed.netlist.driver.get(net)
            if value in known and (source is None or source[0] == "port"):
                continue
            if value in known and self.routed.netlist.driver.get(known[value], ("port",))[0] != "port":
                continue
            known[value] = net
        return known

    def build(self, targets, known):
        """New gates from the new synthesis, from each target net down to known nets."""
        gates = []
        leaves = {}
        built = {}

        def visit(net):
            value = self.new.net(net)
            routed = self.routed.netlist
            sinks = routed.sinks.get(net, [])
            if net in routed.inputs and len(sinks) == 1 and (is_buffer(routed, sinks[0][0])
                                                           or routed.cells[sinks[0][0]].startswith("INV")):
                # An input port is read at its first buffer or inverter, which stands by the pin:
                # further along, its wire may reach across the die.
                leaves[net] = (routed.pins[sinks[0][0]]["Y"], routed.cells[sinks[0][0]].startswith("INV"))
                return
            if value in known:
                leaves[net] = (known[value], False)
                return
            if net in built:
                return
            source = self.new.netlist.driver.get(net)
            if source is None or source[0] == "port":
                raise SystemExit(f"patch: {net} has no gate and no routed equal")
            name, pin = source
            master = self.new.netlist.cells[name]
            if master in self.library.sequential and not master.startswith("TIE"):
                raise SystemExit(f"patch: {net} comes from a register that the routed netlist lacks ({name})")
            built[net] = name
            inputs = {input_pin: self.new.netlist.pins[name][input_pin] for input_pin in self.library.inputs[master]}
            for input_net in inputs.values():
                visit(input_net)
            gates.append((name, master, pin, net, inputs))

        for net in targets:
            visit(net)
        return gates, leaves


def write_module(path, functions, exact=(), library=None):
    """The new functions as a module for mapping onto the spare kinds: each function of a rewired
    net as a truth table, whose inputs that the patterns never showed are left free, and each new
    register's next state as the gates of the new synthesis (exact, since its inputs are many). The
    mapping may regroup those gates, which gives a balanced tree: kept as wires, an 8-bit address
    compare took six levels in place of three."""
    inputs = []
    for support, _ in functions:
        for net in support:
            if net not in inputs:
                inputs.append(net)
    for _, leaves in exact:
        for net, _ in leaves.values():
            if net not in inputs:
                inputs.append(net)
    port = {net: f"in_{index}" for index, net in enumerate(inputs)}
    outputs = len(functions) + len(exact)
    names = [port[net] for net in inputs] + [f"out_{index}" for index in range(outputs)]
    lines = [f"module eco_patch({', '.join(names)});"]
    lines += [f"  input {port[net]};" for net in inputs]
    lines += [f"  output logic out_{index};" for index in range(outputs)]
    for index, (support, table) in enumerate(functions):
        select = ", ".join(port[net] for net in support)
        lines.append("  always_comb begin")
        lines.append(f"    out_{index} = 1'bx;")
        lines.append(f"    case ({{{select}}})")
        for minterm, value in sorted(table.items()):
            lines.append(f"      {len(support)}'b{''.join(str(bit) for bit in minterm)}: out_{index} = 1'b{value};")
        lines.append("      default: ;")
        lines.append("    endcase")
        lines.append("  end")
    wires = {}
    for number, (gates, leaves) in enumerate(exact):
        index = len(functions) + number
        signal = {net: ("~" if inverted else "") + port[routed] for net, (routed, inverted) in leaves.items()}
        for name, master, pin, net, pins in gates:
            if net not in signal:
                signal[net] = f"w_{len(wires)}"
                wires[signal[net]] = None
                lines.append(f"  wire {signal[net]};")
            expression = library.expressions[(master, pin)]
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: signal[pins[match.group(1)]], expression)
            lines.append(f"  assign {signal[net]} = {expression};")
        lines.append(f"  assign out_{index} = {signal[gates[-1][3]] if gates else signal[next(iter(leaves))]};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return port


def read_mapped(path, library):
    """Gates of the mapped patch module: master, instance, and pin to signal."""
    mapped = Netlist.__new__(Netlist)
    Netlist.__init__(mapped, path, library)
    return mapped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--map-command", required=True,
                        help="command that maps a module onto the spare kinds: COMMAND IN.v OUT.v")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    library = Library(args.lib_dir)
    old_synth = Netlist(args.old_synth, library)
    new_synth = Netlist(args.new_synth, library)
    routed = Netlist(args.routed, library)
    change = Change(old_synth, new_synth, routed, library, args.width, args.seed)

    changed, added = change.changed_endpoints()
    if not changed:
        raise SystemExit("patch: the two syntheses have the same next-state logic")
    print(f"patch: {len(changed)} endpoints change: {', '.join(changed[:8])}{' ...' if len(changed) > 8 else ''}")

    for net in routed.endpoints().values():
        change.routed.net(net)
    for point, net in new_synth.endpoints().items():
        change.new.net(net)

    # A new register takes a spare flip-flop, whose only output is QN: its net eco1_qK carries
    # the register's inverse, and the new functions may read it like a routed net. Its clock is
    # that of a changed register on the same clock net in the new synthesis.
    registers = []
    for index, point in enumerate(added):
        name = point.split("/")[0]
        clock = new_synth.pins[name].get("CLK")
        reference = sorted(other.split("/")[0] for other in changed
                           if new_synth.pins.get(other.split("/")[0], {}).get("CLK") == clock
                           and other.split("/")[0] in routed.cells)
        if clock is None or not reference:
            raise SystemExit(f"patch: new register {name} has no clock that a changed register shares")
        net = f"eco1_q{index}"
        change.routed.values[net] = ~change.patterns.value(name) & change.patterns.mask
        registers.append((name, net, new_synth.pins[name]["D"], reference[0]))
        print(f"patch: new register {name} on a spare flip-flop, QN on {net}, clocked like {reference[0]}")
    points = change.points(changed)
    for net, ones, zeros, fanout in points:
        print(f"patch: a new function at {net} ({len(fanout)} nets in its fan-out)")

    # Nets that a new function may read: those of the routed netlist that the new synthesis also
    # has in the fan-in of the changed registers, address decodes among them
    new_points = new_synth.endpoints()
    new_values = {change.new.net(net) for net in fanin(new_synth, [new_points[point] for point in changed])}
    # A net that fans out to more than 200 registers (the core reset, say) arrives late at the
    # end of its buffer tree, so a new function takes it only where the other nets do not serve.
    pool = [net for net, value in change.routed.values.items()
            if value not in (0, change.patterns.mask) and not net.startswith("spare_") and value in new_values]
    narrow = [net for net in pool if change.routed.fanout(net, 200) is not None]
    print(f"patch: {len(pool)} routed nets may feed the new functions")
    # A rewired net that feeds its logic through a tree of buffers and inverters takes the new
    # function at the tree's leaves instead, each from a gate of its own, so that the late new
    # inputs skip the tree's delay (five inverters, 380 ps at SS, behind bad_q). The shared part
    # of the leaves' functions is built once, since they are mapped together.
    expanded = []
    for net, ones, zeros, fanout in points:
        leaves = tree_leaves(routed, net)
        if not leaves or len(leaves) > 8:
            expanded.append((net, ones, zeros, fanout, None))
            continue
        for leaf, inverted, pins in leaves:
            expanded.append((leaf, zeros if inverted else ones, ones if inverted else zeros, fanout, pins))
        print(f"patch: {net} takes its function at {len(leaves)} nets of its buffer tree: "
              f"{', '.join(leaf for leaf, _, _ in leaves)}")
    points = expanded

    functions = []
    for net, ones, zeros, fanout, _ in points:
        try:
            support, table = change.support(ones, zeros, narrow + [net], fanout)
        except SystemExit:
            support, table = change.support(ones, zeros, pool + [net], fanout)
        functions.append((support, table))
        print(f"patch: {net} takes a function of {len(support)} nets: {', '.join(support)}")

    # Each new register's next state: the new synthesis' gates down to routed nets
    known = change.known_nets()
    exact = []
    for name, _, data, _ in registers:
        gates, leaves = change.build([data], known)
        exact.append((gates, leaves))
        print(f"patch: {name} takes {len(gates)} gates of the new synthesis over {len(leaves)} routed nets: "
              f"{', '.join(sorted(('~' if inverted else '') + net for net, inverted in set(leaves.values())))}")

    # Each function is mapped alone, so that its gates stand by its own loads: mapped together, the
    # bad-command counter's enable and the seed's shared gates, and the shared gates pulled the
    # counter's path back and forth across the die (run record of metal-only change 1).
    work = tempfile.mkdtemp(prefix="eco_patch_")
    parts = [([function], []) for function in functions] + [([], [cone]) for cone in exact]
    outputs = [f"eco1_out{index}" for index in range(len(points))] + [f"eco1_d{index}" for index in range(len(registers))]
    mapped_parts = []
    for index, (part_functions, part_exact) in enumerate(parts):
        module = os.path.join(work, f"patch_{index}.v")
        mapped_path = os.path.join(work, f"patch_{index}_mapped.v")
        port = write_module(module, part_functions, part_exact, library)
        subprocess.run(args.map_command.split() + [module, mapped_path], check=True, stdout=subprocess.DEVNULL)
        mapped_parts.append((Netlist(mapped_path, library), port, outputs[index]))

    lines = ["# Made by eco/patch_netlist.py from the syntheses of the frozen and the patched RTL and the",
             "# routed netlist of the frozen layout. Remake with: make eco-patch",
             "#",
             "# gate NAME KIND PIN=NET ...    a spare cell of KIND, its pins on these nets",
             "# rewire NET NEW                every sink of routed net NET moves to net NEW",
             "# connect INSTANCE PIN NET      one pin moves to net NET: a gate behind a buffer tree takes",
             "#                               the new value, or a scan pin behind a rewired net the old one",
             "# flop NAME KIND REGISTER CLOCK PIN=NET ...",
             "#                               a spare flip-flop for new REGISTER of the patched synthesis;",
             "#                               its clock pin joins the nearest leaf of the tree that clocks",
             "#                               routed register CLOCK, and its scan pins stay tied"]
    # A register's output that several functions read reaches them through a spare buffer of its
    # own, so that the register's other loads keep their timing and the copies of a function far
    # apart hang on a stronger driver (write_q's QN drove eight new pins, 552 ps of slew, at SS).
    readers = {}
    for index, (_, port, _) in enumerate(mapped_parts):
        for net in port:
            readers.setdefault(net, set()).add(index)
    repeated = {}
    count = 0
    for net in sorted(readers):
        source = routed.driver.get(net)
        sequential = net.startswith("eco1_q") or (source is not None and source[0] != "port"
                                                  and routed.cells[source[0]] in library.sequential)
        if len(readers[net]) > 1 and sequential:
            repeated[net] = f"eco1_b{len(repeated)}"
            lines.append(f"gate eco1_g{count} BUFx2_ASAP7_75t_L A={net} Y={repeated[net]}")
            count += 1
    internal = 0
    for mapped, port, output in mapped_parts:
        signal_net = {name: repeated.get(net, net) for net, name in port.items()}
        signal_net["out_0"] = output
        for name, master in sorted(mapped.cells.items()):
            connections = []
            for pin, signal in sorted(mapped.pins[name].items()):
                if signal not in signal_net:
                    signal_net[signal] = f"eco1_n{internal}"
                    internal += 1
                connections.append(f"{pin}={signal_net[signal]}")
            lines.append(f"gate eco1_g{count} {master} {' '.join(connections)}")
            count += 1
    for index, (name, net, _, reference) in enumerate(registers):
        lines.append(f"flop eco1_f{index} {SPARE_FLOP} {name} {reference} D=eco1_d{index} QN={net}")
    for index, (net, _, _, _, pins) in enumerate(points):
        if pins is None:
            lines.append(f"rewire {net} eco1_out{index}")
        else:
            lines.extend(f"connect {name} {pin} eco1_out{index}" for name, pin in pins)

    # Scan inputs behind a rewired net keep the old value, in its polarity, so that the chains
    # shift as before
    spare_inverters = 0
    for net, _, _, _, pins in points:
        if pins is not None:
            continue
        for name, pin, inverted in scan_sinks(routed, net):
            if inverted:
                inverted_net = f"eco1_s{spare_inverters}"
                lines.append(f"gate eco1_g{count + spare_inverters} INVx1_ASAP7_75t_L A={net} Y={inverted_net}")
                spare_inverters += 1
                lines.append(f"connect {name} {pin} {inverted_net}")
            else:
                lines.append(f"connect {name} {pin} {net}")
    if any(master not in SPARE_KINDS for mapped, _, _ in mapped_parts for master in mapped.cells.values()):
        raise SystemExit("patch: the mapped patch uses a kind that the spares lack")

    # Check on patterns of another seed: the mapped gates on the routed nets give the new
    # synthesis' values at every changed endpoint
    check = Change(old_synth, new_synth, routed, library, args.width, args.seed + 1000)
    routed_points = routed.endpoints()
    new_points = new_synth.endpoints()
    old_points = old_synth.endpoints()

    # Scan outputs and the spares' inputs are not in the syntheses, so only endpoints where the
    # unpatched routed netlist equals the frozen synthesis are compared.
    compared = [point for point in routed_points if point in new_points
                and check.routed.net(routed_points[point]) == check.old.net(old_points[point])]
    for name, net, _, _ in registers:
        check.routed.values[net] = ~check.patterns.value(name) & check.patterns.mask
    part_values = []
    for mapped, port, _ in mapped_parts:
        mapped_eval = Evaluator(mapped, check.patterns)
        for net, name in port.items():
            mapped_eval.values[name] = check.routed.net(net)
        part_values.append(mapped_eval.net("out_0"))
    for index, (net, _, _, _, pins) in enumerate(points):
        value = part_values[index]
        for name, pin in (routed.sinks.get(net, []) if pins is None else pins):
            check.routed.overrides[(name, pin)] = value
    check.routed.values.clear()
    def patched(point):
        if point.startswith("port "):
            return check.routed.net(routed_points[point])
        name, pin = point.split("/")
        return check.routed.input_value(name, pin)

    wrong = [point for point in compared if patched(point) != check.new.net(new_points[point])]
    for index, (name, _, data, _) in enumerate(registers):
        compared.append(f"{name}/D")
        if part_values[len(points) + index] != check.new.net(data):
            wrong.append(f"{name}/D")
    if wrong:
        raise SystemExit(f"patch: the mapped patch misses the new logic at {len(wrong)} endpoints: {wrong[:5]}")
    print(f"patch: on {args.width} patterns of another seed the patched routed netlist equals the new "
          f"synthesis at all {len(compared)} endpoints where the unpatched one equals the frozen synthesis "
          f"({len(routed_points) - len(compared)} others, scan outputs and spare inputs)")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    gates = count + spare_inverters
    print(f"patch: {gates} spare gates, {len(registers)} spare flip-flops and {len(points) + len(registers)} new nets in {args.out}")


SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
SPARE_KINDS = {"INVx1_ASAP7_75t_L", "BUFx2_ASAP7_75t_L", "NAND2x1_ASAP7_75t_L", "NOR2x1_ASAP7_75t_L",
               "AOI21x1_ASAP7_75t_L", "OAI21x1_ASAP7_75t_L", "AOI22x1_ASAP7_75t_L", "OAI22x1_ASAP7_75t_L",
               "AO22x1_ASAP7_75t_L", "XOR2x1_ASAP7_75t_L"}


def tree_leaves(netlist, net):
    """Nets of the buffer and inverter tree that a net drives which also feed other cells, each
    with its polarity and those cells' pins. Scan pins stay on the tree, so they keep the old
    value. None when the net drives no such tree."""
    def passes(name):
        master = netlist.cells[name]
        return master not in netlist.library.sequential and master.startswith(BUFFERS + ("INV",))

    sinks = netlist.sinks.get(net, [])
    if not sinks or not all(passes(name) for name, _ in sinks):
        return None
    leaves = []
    stack = [(net, False)]
    while stack:
        current, inverted = stack.pop()
        pins = []
        for name, pin in netlist.sinks.get(current, []):
            if passes(name):
                flip = netlist.cells[name].startswith("INV")
                stack.append((netlist.pins[name]["Y"], inverted ^ flip))
            elif pin not in ("SI", "SE"):
                pins.append((name, pin))
        if current in netlist.outputs:
            return None
        if pins:
            leaves.append((current, inverted, sorted(pins)))
    return sorted(leaves)


def scan_sinks(netlist, net):
    """Scan pins that a net reaches through buffers and inverters, each with its polarity."""
    found = []
    stack = [(net, False, 0)]
    while stack:
        current, inverted, depth = stack.pop()
        for name, pin in netlist.sinks.get(current, []):
            master = netlist.cells[name]
            if pin in ("SI", "SE"):
                found.append((name, pin, inverted))
            elif depth < 8 and master.startswith(BUFFERS) and master not in netlist.library.sequential:
                stack.append((netlist.pins[name]["Y"], inverted, depth + 1))
            elif depth < 8 and master.startswith("INV"):
                stack.append((netlist.pins[name]["Y"], not inverted, depth + 1))
    return sorted(found)


def fanin(netlist, nets):
    """Nets in the combinational fan-in of some nets, these included."""
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name, _ = source
        master = netlist.cells[name]
        if master in netlist.library.sequential:
            continue
        stack.extend(netlist.pins[name][pin] for pin in netlist.library.inputs[master] if pin in netlist.pins[name])
    return seen


def config_cone(routed, cache={}):
    """Nets in the fan-in of the configuration unit's registers."""
    if "nets" in cache:
        return cache["nets"]
    nets = set()
    stack = [net for point, net in routed.endpoints().items() if point.startswith("u_config.")]
    while stack:
        net = stack.pop()
        if net in nets:
            continue
        nets.add(net)
        source = routed.driver.get(net)
        if source is None or source[0] == "port":
            continue
        name, _ = source
        master = routed.cells[name]
        if master in routed.library.sequential:
            continue
        stack.extend(routed.pins[name][pin] for pin in routed.library.inputs[master] if pin in routed.pins[name])
    cache["nets"] = nets
    return nets


if __name__ == "__main__":
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    main()
