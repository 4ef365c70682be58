#!/usr/bin/env python3
"""Ports of the hand-off views against each other, and each corner's model against the block's STA."""

import argparse
import bisect
import re
import sys


class Group:
    def __init__(self, kind, name):
        self.kind, self.name = kind, name
        self.attrs, self.groups = {}, []

    def find(self, kind):
        return [g for g in self.groups if g.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


def parse_liberty(path):
    text = open(path).read()
    tokens = []
    pos = 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if match is None:
            if text[pos:].strip():
                raise ValueError(f"cannot read at offset {pos}")
            break
        pos = match.end()
        if match.group(1) or match.group(3):
            continue
        token = match.group(2) or match.group(4) or match.group(5)
        if token is not None:
            tokens.append(token)

    root = Group("", "")
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
        elif token == ";":
            i += 1
        elif tokens[i + 1] == ":":
            stack[-1].attrs[token] = tokens[i + 2].strip('"')
            i += 3
        elif tokens[i + 1] == "(":
            close = tokens.index(")", i)
            values = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, values[0] if values else "")
                stack[-1].groups.append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1].attrs[token] = values
                i = close + 1
        else:
            raise ValueError(f"unexpected '{token}'")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("expected one library")
    return libraries[0]


def liberty_ports(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the library")
    cell = cells[0]
    types = {t.name: t for t in library.find("type")}
    ports, pins = {}, {}
    for bus in cell.find("bus"):
        width = int(types[bus.attrs["bus_type"]].attrs["bit_width"])
        bits = bus.find("pin")
        if len(bits) != width:
            width = f"{len(bits)} pins in a bus of {width}"
        ports[bus.name] = (bus.attrs["direction"], width)
        for pin in bits:
            pins[pin.name] = pin
    for pin in cell.find("pin"):
        ports[pin.name] = (pin.attrs["direction"], 1)
        pins[pin.name] = pin
    return cell, ports, pins


def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise ValueError("no module")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(3), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.replace(",", " ").split():
            ports[name] = (direction, width)
    listed = set(module.group(2).replace(",", " ").split())
    if listed != set(ports):
        raise ValueError(f"port list and declarations differ in {sorted(listed ^ set(ports))[:5]}")
    return module.group(1), ports


def lef_ports(path):
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if macro is None:
        raise ValueError("no MACRO")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", macro.group(2), re.M)
    if size is None:
        raise ValueError("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    signals, power, layers, inside = {}, {}, {}, []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", macro.group(2), re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1).lower()
        use = re.search(r"USE (\S+) ;", body)
        use = use.group(1) if use else "SIGNAL"
        pin_layers = set(re.findall(r"LAYER (\S+) ;", body))
        if use in ("POWER", "GROUND"):
            power[name] = (use, pin_layers)
        else:
            signals[name] = direction
            layers[name] = pin_layers
            rects = [[float(v) for v in r] for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
            if not any(r[0] <= 0 or r[1] <= 0 or r[2] >= width or r[3] >= height for r in rects):
                inside.append(name)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", macro.group(2), re.M | re.S)
    obs_layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    bits = {}
    for name, direction in signals.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        bits.setdefault(base, []).append((index, direction))
    ports = {}
    for base, entries in bits.items():
        directions = {d for _, d in entries}
        indices = sorted(i for i, _ in entries if i is not None)
        if len(directions) > 1:
            ports[base] = ("mixed", len(entries))
        elif indices and indices != list(range(len(indices))):
            gaps = [f"{base}[{i}]" for i in range(indices[-1] + 1) if i not in indices]
            ports[base] = (directions.pop(), f"{len(indices)} bits, no {' '.join(gaps[:4])}")
        else:
            ports[base] = (directions.pop(), len(entries))
    edges = (layers, inside)
    return macro.group(1), ports, power, obs_layers, edges


# Timing
def table_value(library, table, at):
    """The table of a timing group at the given index values, interpolated linearly."""
    templates = {t.name: t for t in library.find("lu_table_template")}
    template = templates.get(table.name)
    values = [[float(v) for v in row.split(",")] for row in table.attrs["values"]]
    points = []
    for n in (1, 2):
        variable = template.attrs.get(f"variable_{n}") if template else None
        if variable is None:
            continue
        index = table.attrs.get(f"index_{n}") or template.attrs[f"index_{n}"]
        points.append(lookup([float(v) for v in index[0].split(",")], at[variable]))
    if len(points) == 1:
        (i, f), = points
        row = values[0]
        return row[i] + f * (row[i + 1] - row[i]) if f else row[i]
    (i, fi), (j, fj) = points

    def along(row):
        return values[row][j] + fj * (values[row][j + 1] - values[row][j]) if fj else values[row][j]

    return along(i) + fi * (along(i + 1) - along(i)) if fi else along(i)


def lookup(index, value):
    if value < index[0] or value > index[-1]:
        raise ValueError(f"{value} outside the table's index {index[0]} to {index[-1]}")
    if value == index[-1]:
        return len(index) - 1, 0.0
    i = bisect.bisect_right(index, value) - 1
    return i, (value - index[i]) / (index[i + 1] - index[i])


def sta_paths(path):
    """Corner and {(port, max or min): (direction, report text)} of a model run's port reports."""
    text = open(path).read()
    corner = re.match(r"corner (\S+)\n", text)
    if corner is None:
        raise ValueError(f"{path} does not name its corner")
    found = {}
    for block in re.split(r"^port ", text, flags=re.M)[1:]:
        head, _, report = block.partition("\n")
        name, direction, delay = head.split()
        found[name, delay] = (direction, report)
    return corner.group(1), found


def number(report, pattern, what, which=0):
    matches = re.findall(pattern, report, re.M)
    if len(matches) <= which:
        raise ValueError(f"report without {what}")
    return float(matches[which])


def sta_figure(port, direction, delay, report):
    """Setup or hold of an input, or late or early clock-to-output time of an output, against the
    clock port's edge."""
    if "Startpoint" not in report:
        raise ValueError("no path in the report")
    if not re.search(rf"^Path Type: {delay}$", report, re.M):
        raise ValueError(f"not a {delay} path")
    clock = re.search(r"clocked by (\S+)\)", report).group(1).rstrip(")")
    edges = re.findall(rf"^\s*\S+\s+(-?[\d.]+)\s+clock {re.escape(clock)} \(rise edge\)", report, re.M)
    if len(edges) != 2:
        raise ValueError("launch and capture edges of a rising clock not found")
    launch, capture = float(edges[0]), float(edges[1])
    arrival = number(report, r"^\s*(-?[\d.]+)\s+data arrival time", "data arrival time")
    mark = re.search(rf"^\s*\S+\s+\S+ ([v^]) {re.escape(port)} \((?:in|out)\)", report, re.M)
    if mark is None:
        raise ValueError("port line not found")
    transition = "rise" if mark.group(1) == "^" else "fall"
    if direction == "output":
        return clock, transition, arrival - launch

    # The uncertainty lowers the setup requirement and raises the hold one, and the model leaves it out.
    external = number(report, r"^\s*\S+\s+(-?[\d.]+) [v^] input external delay", "input external delay")
    required = number(report, r"^\s*(-?[\d.]+)\s+data required time", "data required time")
    uncertainty = number(report, r"^\s*(-?[\d.]+)\s+\S+\s+clock uncertainty", "clock uncertainty")
    data = arrival - external
    check = required - uncertainty - capture
    return clock, transition, data - check if delay == "max" else check - data


RESET_LINES = [
    re.compile(r"^$"),
    re.compile(r"^Startpoint: \S+ \(input port\)$"),
    re.compile(r"^Endpoint: \S+$"),
    re.compile(r"^\s+\([^()]*clocked by \S+\)$"),
    re.compile(r"^Path Group: .+$"),
    re.compile(r"^Path Type: max$"),
    re.compile(r"^\s*(?:Cap\s+)?(?:Slew\s+)?Delay\s+Time\s+Description$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s*(?:-?\d+\.\d+\s+){2,4}[v^] \S.*$"),
    re.compile(r"^\s*(?:-?\d+\.\d+\s+){1,2}(?:data arrival time|data required time|max_delay|library setup time"
               r"|slack \((?:MET|VIOLATED)\))$"),
]


def reset_paths(path, keys):
    """Header values of the given keys, in order, and {port: report text} of a model run's reset report."""
    lines = open(path).read().split("\n")
    header = {}
    for key in keys:
        line = lines.pop(0) if lines else ""
        if not line.startswith(f"{key} ") or not line[len(key) + 1:].strip():
            raise ValueError(f"{path}: '{line}' where '{key}' was expected")
        header[key] = line[len(key) + 1:].strip()
    if lines and not lines[0].startswith("reset "):
        raise ValueError(f"{path}: unparsed line '{lines[0]}'")
    found = {}
    for block in re.split(r"^reset ", "\n".join(lines), flags=re.M)[1:]:
        head, _, report = block.partition("\n")
        if head.strip() in found:
            raise ValueError(f"{path}: two reports of {head.strip()}")
        found[head.strip()] = report
    return header, found


def reset_figure(port, report, bound):
    """Endpoint, transition at the pin, the block's part of the bound from the pin, and slack of a
    reset's path under its maximum delay bound. Every line of the report must be read."""
    for line in report.split("\n"):
        if not any(pattern.match(line) for pattern in RESET_LINES):
            raise ValueError(f"unparsed line '{line.strip()}'")
    if "Startpoint" not in report:
        raise ValueError("no path in the report")
    limit = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+max_delay\s*$", report, re.M)
    if limit is None:
        raise ValueError("no max_delay bound on the path")
    if abs(float(limit.group(1)) - bound) > 0.001:
        raise ValueError(f"bound {float(limit.group(1)):g} ps, not {bound:g} ps")
    endpoint = re.search(r"^Endpoint: (\S+)", report, re.M).group(1)
    slack = number(report, r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", "slack")

    # Cap and slew columns come before delay and time, and the pin's line carries both.
    pin = re.findall(rf"^\s*((?:-?\d+\.\d+\s+)+)[v^] {re.escape(port)} \(in\)$", report, re.M)
    if len(pin) != 1:
        raise ValueError(f"{len(pin)} lines of the pin {port} on the path")
    columns = [float(value) for value in pin[0].split()]
    if len(columns) < 3:
        raise ValueError(f"no transition on the line of the pin {port}")
    transition, arrival = columns[-3], columns[-1]
    return endpoint, transition, bound - slack - arrival, slack


def bits(width):
    return f"{width} bit{'s' if width != 1 else ''}" if isinstance(width, int) else width


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="without physical-only cells")
    parser.add_argument("--physical-netlist", required=True)
    parser.add_argument("--physical-cells", required=True, help="names of the fillers, decaps and taps, one a line")
    parser.add_argument("--sta", action="append", required=True, help="port reports of one corner's model run")
    parser.add_argument("--reset", action="append", required=True, help="reset reports of one corner's model run")
    parser.add_argument("--reset-ports", required=True, help="the raw reset ports, space separated")
    parser.add_argument("--driven-reset", action="append", required=True,
                        help="reset reports of one corner's model run, with the constraints' driving cell")
    parser.add_argument("--driver-sdc", required=True, help="the constraints' set_driving_cell line")
    parser.add_argument("--reset-bound", type=float, required=True, help="ps, from each reset to its first stage")
    parser.add_argument("--sdc", required=True, help="constraints of the model runs")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = False

    def say(ok, text):
        nonlocal failed
        failed |= not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} {text}")

    # Views
    views = {}
    try:
        name, ports, power, obs_layers, (pin_layers, inside) = lef_ports(args.lef)
        views[args.lef] = (name, ports)
    except (OSError, ValueError, AttributeError) as error:
        say(False, f"{args.lef}: {error}")
    libraries = {}
    for path in args.liberty:
        try:
            library = parse_liberty(path)
            cell, ports, pins = liberty_ports(library)
            views[path] = (cell.name, ports)
            libraries[path] = (library, cell, pins)
        except (OSError, ValueError, KeyError, IndexError) as error:
            say(False, f"{path}: {error!r}")
    for path in (args.netlist, args.physical_netlist):
        try:
            views[path] = netlist_ports(path)
        except (OSError, ValueError) as error:
            say(False, f"{path}: {error}")

    # Ports
    if len(views) == len(args.liberty) + 3:
        reference_path = args.netlist
        reference_name, reference = views[reference_path]
        for path, (name, ports) in views.items():
            if path == reference_path:
                continue
            say(name == reference_name, f"{path}: cell {name}, netlist module {reference_name}")
            for port in sorted(set(reference) - set(ports)):
                say(False, f"{path}: port {port} of {reference_path} missing")
            for port in sorted(set(ports) - set(reference)):
                say(False, f"{path}: port {port} not in {reference_path}")
            differ = [p for p in sorted(set(ports) & set(reference)) if ports[p] != reference[p]]
            for port in differ:
                say(False, f"{path}: {port} is {ports[port][0]} of {bits(ports[port][1])}, "
                           f"{reference_path} has {reference[port][0]} of {bits(reference[port][1])}")
            if set(ports) == set(reference) and not differ:
                total = sum(width for _, width in ports.values())
                say(True, f"{path}: {len(ports)} ports, {total} bits, same names, directions and widths as {reference_path}")

    # Physical-only cells
    physical = set(open(args.physical_cells).read().split())
    if not physical:
        say(False, f"{args.physical_cells}: no cell names")
    else:
        for path, wanted in ((args.netlist, False), (args.physical_netlist, True)):
            masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\S+\s*\(", open(path).read(), re.M))
            found = sorted(masters & physical)
            say(bool(found) == wanted, f"{path}: {len(found)} kinds of filler, decap and tap cell"
                                       + (f", first {found[0]}" if found else ""))

    # Abstract
    if args.lef in views:
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            entry = power.get(net)
            ok = entry is not None and entry[0] == use and entry[1] == {"M8", "M9"}
            say(ok, f"{args.lef}: {net} {entry[0] + ' on ' + ' '.join(sorted(entry[1])) if entry else 'missing'}, "
                    f"wanted {use} on M8 M9")
        used = sorted(set().union(*pin_layers.values()))
        say(not inside, f"{args.lef}: {len(pin_layers) - len(inside)} of {len(pin_layers)} signal pins on the "
                        f"boundary, on {' '.join(used)}" + (f"; inside: {' '.join(inside[:4])}" if inside else ""))
        wanted = {f"M{n}" for n in range(1, 8)}
        say(obs_layers == wanted, f"{args.lef}: obstructions on {' '.join(sorted(obs_layers)) or 'no layer'}, "
                                  f"wanted M1 to M7")

    # Models against STA
    sdc = open(args.sdc).read()
    early = re.search(r"^set_timing_derate -early ([\d.]+)\s*$", sdc, re.M)
    late = re.search(r"^set_timing_derate -late ([\d.]+)\s*$", sdc, re.M)
    load = re.search(r"^set_load ([\d.]+) \[all_outputs\]", sdc, re.M)
    reports = args.sta
    if early is None or late is None or load is None or "set_driving_cell" in sdc:
        say(False, f"timing: {args.sdc} must set the early and late derates and the output load, and no driving cell")
        reports = []
    else:
        derates = {"min": float(early.group(1)), "max": float(late.group(1))}
        load = float(load.group(1))
    compared = set()
    for sta in reports:
        try:
            corner, paths = sta_paths(sta)
        except (OSError, ValueError) as error:
            say(False, f"timing: {error}")
            continue
        models = [path for path, (library, _, _) in libraries.items() if library.name == f"xru_{corner}"]
        if len(models) != 1 or not paths:
            say(False, f"timing: {len(models)} models of library xru_{corner} and {len(paths)} port reports in {sta}")
            continue
        compared.add(models[0])
        library, cell, pins = libraries[models[0]]
        where = f"timing at {corner.upper()}"
        for (port, delay), (direction, report) in paths.items():
            try:
                clock, transition, figure = sta_figure(port, direction, delay, report)
                pin = pins[port]
                arcs = [t for t in pin.find("timing") if t.attrs.get("related_pin") == clock]
                if direction == "input":
                    what = "setup" if delay == "max" else "hold"
                    arcs = [t for t in arcs if t.attrs.get("timing_type") == f"{what}_rising"]
                    table = f"{transition}_constraint"
                else:
                    # Early delay tables carry an sdf_cond, the late ones none.
                    what = "late clock to output" if delay == "max" else "early clock to output"
                    arcs = [t for t in arcs if t.attrs.get("timing_type") == "rising_edge"
                            and ("sdf_cond" in t.attrs) == (delay == "min")]
                    table = f"cell_{transition}"
                if len(arcs) != 1:
                    raise ValueError(f"{len(arcs)} {what} arcs from {clock}")
                tables = arcs[0].find(table)
                if len(tables) != 1:
                    raise ValueError(f"no {table} table in the {what} arc")
                # Ports and clock have no driver in the model run, so every transition is 0.
                at = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                      "input_net_transition": 0.0,
                      "total_output_net_capacitance": load + float(pin.attrs.get("capacitance", 0))}
                model = table_value(library, tables[0], at)
                # The model's delays leave the derate to the integrator's constraints, and its checks hold it.
                if direction == "output":
                    model *= derates[delay]
                ok = abs(model - figure) <= args.tolerance
                say(ok, f"{where}: {port} {what} ({transition}) from {clock}: model {model:.2f} ps, "
                        f"STA {figure:.2f} ps, difference {model - figure:+.2f} ps, limit {args.tolerance:g} ps")
            except (KeyError, ValueError, AttributeError) as error:
                say(False, f"{where}: {port} {delay}: {error}")

    # Raw resets at zero transition
    bare = {}
    for path in args.reset:
        try:
            header, resets = reset_paths(path, ["corner"])
        except (OSError, ValueError) as error:
            say(False, f"reset: {error}")
            continue
        corner = header["corner"]
        where = f"reset at {corner.upper()}"
        for port in sorted(set(resets) - set(args.reset_ports.split())):
            say(False, f"{where}: {port} is not a raw reset")
        for port in args.reset_ports.split():
            try:
                if port not in resets:
                    raise ValueError(f"no report in {path}")
                endpoint, transition, part, slack = reset_figure(port, resets[port], args.reset_bound)
                if ".sync_q1" not in endpoint:
                    raise ValueError(f"path ends at {endpoint}, not at a first synchroniser stage")
                if transition != 0:
                    raise ValueError(f"transition {transition:g} ps at the pin, not 0")
                bare[corner, port] = part
                say(slack >= 0, f"{where}: {port} to {endpoint}: the block takes {part:.1f} ps "
                                f"of {args.reset_bound:g} ps, {args.reset_bound - part:.1f} ps left for the chip")
            except (AttributeError, ValueError) as error:
                say(False, f"{where}: {port}: {error}")

    # Raw resets behind the constraints' driving cell
    try:
        driver = open(args.driver_sdc).read().strip()
        cell = re.fullmatch(r"set_driving_cell .*-lib_cell (\S+).*", driver).group(1)
    except (OSError, AttributeError):
        say(False, f"reset: {args.driver_sdc} holds no single set_driving_cell")
        driver = cell = None
    driven = set()
    for path in args.driven_reset if driver else []:
        try:
            header, resets = reset_paths(path, ["corner", "driver"])
            if header["driver"] != driver:
                raise ValueError(f"{path}: driver '{header['driver']}', the constraints have '{driver}'")
        except (OSError, ValueError) as error:
            say(False, f"reset driven: {error}")
            continue
        corner = header["corner"]
        where = f"reset driven at {corner.upper()}"
        if corner in driven:
            say(False, f"{where}: a second report in {path}")
            continue
        driven.add(corner)
        for port in sorted(set(resets) - set(args.reset_ports.split())):
            say(False, f"{where}: {port} is not a raw reset")
        for port in args.reset_ports.split():
            try:
                if port not in resets:
                    raise ValueError(f"no report in {path}")
                endpoint, transition, part, slack = reset_figure(port, resets[port], args.reset_bound)
                if ".sync_q1" not in endpoint:
                    raise ValueError(f"path ends at {endpoint}, not at a first synchroniser stage")
                if transition <= 0:
                    raise ValueError(f"transition {transition:g} ps at the pin, so {cell} did not drive it")
                if (corner, port) not in bare:
                    raise ValueError(f"no figure at zero transition at {corner.upper()} beside it")
                say(slack >= 0, f"{where}: {port} to {endpoint}: {cell} gives {transition:.1f} ps at the pin, "
                                f"the block takes {part:.1f} ps of {args.reset_bound:g} ps "
                                f"({bare[corner, port]:.1f} ps at zero transition), "
                                f"{args.reset_bound - part:.1f} ps left for the chip")
            except (AttributeError, ValueError) as error:
                say(False, f"{where}: {port}: {error}")

    for corner in sorted({corner for corner, _ in bare} - driven):
        say(False, f"reset driven at {corner.upper()}: no report with the driving cell")

    for path in libraries:
        if path not in compared:
            say(False, f"timing: {path} compared with no port report")

    lines.append("CHECK FAIL" if failed else "CHECK PASS")
    with open(args.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
