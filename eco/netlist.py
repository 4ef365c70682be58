"""Gate-level netlists of the block and their logic values under random patterns."""
import glob
import gzip
import re

import numpy

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Clock and scan pins, which the data cones leave out
SKIPPED_INPUTS = {"CLK", "SE", "SI"}


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Library:
    """Pin directions and output functions of the kit's cells, from their Liberty views."""

    def __init__(self, lib_dir):
        self.functions = {}
        self.expressions = {}
        self.sequential = set()
        self.inputs = {}
        self.outputs = {}
        paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_*.lib*"))
        paths = [path for path in paths if "FAKE" not in path and "SRAM" not in path]
        paths += sorted(glob.glob(f"{lib_dir}/fake*.lib"))
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match.group(1)
            if name in self.inputs:
                continue
            body = self._block(text, cell_match.end() - 1)
            self.inputs[name] = []
            self.outputs[name] = []
            if re.search(r"\n\s*(ff|latch|ff_bank|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                self.sequential.add(name)
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                pin = pin_match.group(1)
                pin_body = self._block(body, pin_match.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    self.inputs[name].append(pin)
                elif direction.group(1) == "output":
                    self.outputs[name].append(pin)
                    function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        self.functions[(name, pin)] = self._compile(function.group(1))
                        self.expressions[(name, pin)] = function.group(1)
                    else:
                        self.sequential.add(name)
            for bus_match in re.finditer(r"\n\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                self.sequential.add(name)

    @staticmethod
    def _block(text, start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    return text[start:index]
        return text[start:]

    @staticmethod
    def _compile(function):
        expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)
        return compile(expression, function, "eval")


class Netlist:
    """One flat netlist: instances, the driver of each net and the sinks of each net."""

    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.library = library
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.sinks = {}
        self.inputs = []
        self.outputs = []
        header_end = text.find(");")
        for match in PORT.finditer(text):
            kind, _, high, low, name = match.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)
        for match in INSTANCE.finditer(text, header_end):
            master, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            if master not in library.inputs:
                raise SystemExit(f"netlist: {path} uses {master}, which no Liberty view defines")
            self.cells[name] = master
            connections = {pin: clean(net) for pin, net in CONNECTION.findall(body) if clean(net)}
            self.pins[name] = connections
            for pin, net in connections.items():
                if pin in library.outputs[master]:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for name in self.inputs:
            self.driver[name] = ("port", name)

    def endpoints(self):
        """Data inputs of sequential cells and macros, and output ports, with their nets."""
        points = {}
        for name, master in self.cells.items():
            if master not in self.library.sequential:
                continue
            for pin, net in self.pins[name].items():
                if pin in self.library.inputs[master] and pin not in SKIPPED_INPUTS:
                    points[f"{name}/{pin}"] = net
        for name in self.outputs:
            points[f"port {name}"] = name
        return points


class Patterns:
    """Random values of every register, macro output and input port, shared by the netlists.

    A bus takes, in each pattern, random bits, a small number, zero, all ones, one hot bit, or a
    small number with one bit of 4 to 19 set as well, so that decodes of a few address values are
    reached often and told apart from decodes of the low bits alone (0x0047 from 0x0007)."""

    def __init__(self, width, seed):
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.buses = {}

    def _column_modes(self, bus):
        if bus not in self.buses:
            rng = numpy.random.default_rng([self.seed] + list(bus.encode()))
            modes = rng.choice([0, 0, 1, 2, 3, 4, 5, 5], self.width)
            hot = numpy.where(modes == 5, rng.integers(4, 20, self.width), rng.integers(0, 32, self.width))
            self.buses[bus] = (modes, rng.integers(0, 16, self.width), hot, {})
        return self.buses[bus]

    def value(self, name):
        """Value of a register's true output or of an input port, by its RTL name."""
        base = re.sub(r"\$.*$", "", name)
        match = BIT.match(base)
        bus, index = (match.group(1), int(match.group(2))) if match else (base, 0)
        modes, small, hot, values = self._column_modes(bus)
        if index not in values:
            rng = numpy.random.default_rng([self.seed, index] + list(bus.encode()))
            bits = rng.integers(0, 2, self.width).astype(bool)
            small_bit = ((small >> index) & 1).astype(bool) if index < 4 else numpy.zeros(self.width, bool)
            bits = numpy.where(modes == 1, small_bit, bits)
            bits = numpy.where(modes == 2, False, bits)
            bits = numpy.where(modes == 3, True, bits)
            bits = numpy.where(modes == 4, hot == index, bits)
            bits = numpy.where(modes == 5, small_bit | (hot == index), bits)
            packed = numpy.packbits(bits[::-1]).tobytes()
            values[index] = int.from_bytes(packed, "big") >> (-self.width % 8)
        return values[index]


class Evaluator:
    """Logic value of any net of a netlist, computed on demand under the shared patterns."""

    def __init__(self, netlist, patterns):
        self.netlist = netlist
        self.patterns = patterns
        self.values = {}
        self.overrides = {}
        # Cells that stand for registers of another name (a spare flip-flop for a new register)
        self.aliases = {}

    def leaf(self, name, pin):
        master = self.netlist.cells[name]
        if master.startswith("TIEHI"):
            return self.patterns.mask
        if master.startswith("TIELO"):
            return 0
        value = self.patterns.value(f"{name}/{pin}" if master.startswith("fake") else self.aliases.get(name, name))
        if pin.startswith("QN"):
            return ~value & self.patterns.mask
        return value

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.values[current] = self.patterns.value(pin)
                stack.pop()
                continue
            master = self.netlist.cells[name]
            if master in self.netlist.library.sequential or master.startswith("TIE"):
                self.values[current] = self.leaf(name, pin)
                stack.pop()
                continue
            connections = self.netlist.pins[name]
            missing = [connections[input_pin] for input_pin in self.netlist.library.inputs[master]
                       if input_pin in connections and connections[input_pin] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.gate(name, pin)
            stack.pop()
        return self.values[net]

    def gate(self, name, pin):
        master = self.netlist.cells[name]
        connections = self.netlist.pins[name]
        pins = {}
        for input_pin in self.netlist.library.inputs[master]:
            override = self.overrides.get((name, input_pin))
            if override is not None:
                pins[input_pin] = override
            else:
                pins[input_pin] = self.values[connections[input_pin]] if input_pin in connections else 0
        function = self.netlist.library.functions.get((master, pin))
        if function is None:
            raise SystemExit(f"netlist: no function for {master}/{pin}")
        return eval(function, {}, {"pins": pins}) & self.patterns.mask

    def fanout(self, nets, limit):
        """Gates and endpoints in the fan-out of some nets, in evaluation order, or None past the
        limit of endpoints."""
        library = self.netlist.library
        roots = [nets] if isinstance(nets, str) else list(nets)
        endpoints = set()
        inside = set()
        feeds = {}
        stack = list(roots)
        while stack:
            current = stack.pop()
            if current in self.netlist.outputs:
                endpoints.add(f"port {current}")
            for name, pin in self.netlist.sinks.get(current, []):
                master = self.netlist.cells[name]
                if master in library.sequential:
                    if pin not in SKIPPED_INPUTS and pin in library.inputs[master]:
                        endpoints.add(f"{name}/{pin}")
                    continue
                for out_pin in library.outputs[master]:
                    out_net = self.netlist.pins[name].get(out_pin)
                    if out_net is None:
                        continue
                    feeds.setdefault(current, set()).add(out_net)
                    if out_net not in inside:
                        inside.add(out_net)
                        stack.append(out_net)
            if len(endpoints) > limit:
                return None

        # Evaluation order: each net after every net of the cone that feeds it
        waiting = {net: 0 for net in inside}
        for source, targets in feeds.items():
            for target in targets:
                if source in inside:
                    waiting[target] += 1
        ready = [net for net in inside if waiting[net] == 0]
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for target in feeds.get(net, ()):
                waiting[target] -= 1
                if waiting[target] == 0:
                    ready.append(target)
        if len(order) != len(inside):
            raise SystemExit("netlist: a combinational loop in the fan-out of " + ", ".join(roots))
        return order, sorted(endpoints)

    def forced(self, forces, order, endpoints):
        """Endpoint values with some nets forced to values."""
        local = dict(forces)
        for current in order:
            if current in forces:
                continue
            name, pin = self.netlist.driver[current]
            master = self.netlist.cells[name]
            pins = {}
            for input_pin in self.netlist.library.inputs[master]:
                input_net = self.netlist.pins[name].get(input_pin)
                pins[input_pin] = local[input_net] if input_net in local else \
                    (self.net(input_net) if input_net is not None else 0)
            local[current] = eval(self.netlist.library.functions[(master, pin)], {}, {"pins": pins}) \
                & self.patterns.mask
        result = {}
        for point in endpoints:
            if point.startswith("port "):
                port = point[5:]
                result[point] = local.get(port, self.net(port))
            else:
                name, pin = point.split("/")
                input_net = self.netlist.pins[name][pin]
                result[point] = local.get(input_net, self.net(input_net))
        return result

    def input_value(self, name, pin):
        """Value seen at an instance's input pin, overrides included."""
        override = self.overrides.get((name, pin))
        if override is not None:
            return override
        return self.net(self.netlist.pins[name][pin])
