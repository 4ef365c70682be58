#!/usr/bin/env python3
"""Holds a floorplan DEF, a placed DEF and flow/config.mk to the floorplan and scan targets of xru."""

import argparse
import glob
import os
import re
import sys

# The outline is fixed, so the target follows the netlist: 62% until the lane and page repairs
TARGET_UTILIZATION = 64.5
UTILIZATION_TOLERANCE = 2.0
ASPECT_RATIO = 1.6
HALO_UM = 2.0
PIN_CHANNEL_UM = (7.0, 12.0)
# The payload write path's channel between the context and the payload pair-columns
WRITE_CHANNEL_UM = 30.0
CHAINS = 16


def read_lefs(lef_dir):
    sizes, outputs = {}, {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = pin = direction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, outputs


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    # Components
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None
        design["components"][name] = (master, location)

    # Pins
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for record in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", record)
        if not match or "+ SPECIAL" in record:
            continue
        layer = re.search(r"\+ LAYER (\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        design["pins"][match.group(1)] = (
            layer.group(1) if layer else None,
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    # Nets
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for record in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", record)
            if match:
                design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", record)

    # Blockages
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for rect in re.findall(r"PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section.group(1)):
            design["blockages"].append([int(v) / units for v in rect])
    return design


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master.startswith("fake") and location:
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, location[0], location[1], location[0] + width, location[1] + height, location[2])
    return boxes


def unit_index(name, pattern):
    match = re.search(pattern, name.replace("\\", ""))
    return tuple(int(group) for group in match.groups() if group) if match else None


def check_utilization(check, design, sizes, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, _ in design["components"].values():
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        # A scan flop counts at the area of the flop that synthesis gave.
        plain = re.sub(r"^SDF([HL])x(\d)_", r"DFF\1QNx\2_", master)
        width, height = sizes.get(plain, sizes[master])
        area += width * height
    utilization = 100.0 * area / core_area
    check.expect(abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.1f}% (target {TARGET_UTILIZATION} +/- {UTILIZATION_TOLERANCE})")


def check_macros(check, boxes, core):
    core_width = core[2] - core[0]
    banks = {}
    for name, box in boxes.items():
        context = unit_index(name, r"u_context\W+g_bank\W+(\d+)")
        payload = unit_index(name, r"u_payload\W+g_bank\W+(\d+)")
        if context:
            banks[("context", context[0])] = box
        elif payload:
            banks[("payload", payload[0])] = box

    # Pairs: bank 2n faces bank 2n+1 across its pin channel
    check.expect(len(banks) == 24, f"{len(banks)} of 24 256x128 banks placed")
    columns = []
    for (unit, index), box in sorted(banks.items()):
        if index % 2:
            continue
        partner = banks.get((unit, index + 1))
        ok = box[5] == "FN" and partner is not None and partner[5] == "N"
        channel = partner[1] - box[3] if partner else -1
        ok = ok and PIN_CHANNEL_UM[0] <= channel + 1e-6 and channel - 1e-6 <= PIN_CHANNEL_UM[1]
        check.expect(ok, f"{unit} banks {index} and {index + 1}: FN and N, pins face a {channel:.2f} um channel")
        columns.append((unit, box[1]))
    context_x = max(x for unit, x in columns if unit == "context")
    payload_x = min(x for unit, x in columns if unit == "payload")
    check.expect(context_x < payload_x, "context banks in the pair-columns west of the payload banks")
    context_east = max(box[3] for (unit, index), box in banks.items() if unit == "context")
    payload_west = min(box[1] for (unit, index), box in banks.items() if unit == "payload")
    channel = payload_west - context_east
    check.expect(channel + 1e-6 >= WRITE_CHANNEL_UM,
                 f"write channel of {channel:.2f} um between the context and payload banks, at least {WRITE_CHANNEL_UM}")

    # Descriptors: east of every bank, mirrored to face east
    descriptors = [box for name, box in boxes.items() if box[0] == "fakeram_256x64"]
    east_bank = max(box[3] for box in banks.values())
    check.expect(len(descriptors) == 2 and all(box[5] == "FN" and box[1] > east_bank for box in descriptors),
                 "both 256x64 descriptors east of the banks, FN (pins east)")

    # Register files: in their lane's quarter, north of the banks
    north_bank = max(box[4] for box in banks.values())
    for name, box in boxes.items():
        if box[0] != "fakeregfile_32x46":
            continue
        lane = unit_index(name, r"u_lane(\d)\W+g_buf\W+(\d+)")[0]
        low = core[0] + lane * core_width / 4
        ok = box[5] == "N" and low <= box[1] and box[3] <= low + core_width / 4 and box[2] > north_bank
        check.expect(ok, f"register file {name} N, in the lane band of lane {lane}")


def check_keepouts(check, design, sizes, boxes):
    inside = 0
    for name, (master, location) in design["components"].items():
        if master.startswith("fake") or not location:
            continue
        width, height = sizes[master]
        for box in boxes.values():
            if (location[0] < box[3] + HALO_UM and location[0] + width > box[1] - HALO_UM
                    and location[1] < box[4] + HALO_UM and location[1] + height > box[2] - HALO_UM):
                inside += 1
                break
    check.expect(inside == 0, f"{inside} cells inside the {HALO_UM} um halos of the macros")

    channels = 0
    for box in boxes.values():
        if box[5] != "FN" or box[0] != "fakeram_256x128":
            continue
        channels += any(abs(b[0] - box[3]) < 0.01 and b[1] <= box[2] + 0.1 and b[3] >= box[4] - 0.1
                        for b in design["blockages"])
    check.expect(channels == 12, f"{channels} of 12 pin channels carry a placement blockage")


def check_pins(check, design, config):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    def edge(location):
        x, y = location
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        return side if distances[side] < 1.0 else "inside"

    wrong = []
    for name, (layer, location) in design["pins"].items():
        plain = name.replace("\\", "")
        if location is None:
            wrong.append(f"{plain} unplaced")
            continue
        side = edge(location)
        lane = re.match(r"rx_clk(\d)$|rx_rst_n(\d)$|rx(\d)_", plain)
        if lane:
            number = int(next(g for g in lane.groups() if g is not None))
            ok = side == "north" and number * width / 4 <= location[0] <= (number + 1) * width / 4
        elif plain.startswith("out_"):
            ok = side == "east" and location[1] <= height / 2
        elif plain.startswith("cfg_"):
            ok = side == "west"
        elif plain == "core_rst_n":
            ok = side == "west" and location[1] <= 20.0
        elif plain == "core_clk":
            ok = side in ("south", "west") and location[0] + location[1] <= 10.0
        elif plain.startswith("scan_"):
            ok = side == "south"
        else:
            ok = False
        if not ok:
            wrong.append(f"{plain} on the {side} edge at ({location[0]:.2f}, {location[1]:.2f})")
        if layer and int(layer.lstrip("M")) > int(config["MAX_ROUTING_LAYER"].lstrip("M")):
            wrong.append(f"{plain} on {layer}")
    check.expect(not wrong, f"pin sides per interface ({len(design['pins'])} pins)" +
                 ("".join("\n      " + text for text in wrong[:20])))


def check_chains(check, design, outputs):
    masters = {name: master for name, (master, _) in design["components"].items()}
    drivers, loads = {}, {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                if pin.startswith("scan_in") or pin in ("core_clk",) or pin.startswith("rx_clk"):
                    drivers[net] = (inst, pin)
                else:
                    loads.setdefault(net, []).append((inst, pin))
            elif pin in outputs.get(masters.get(inst, ""), ()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            net_of[(inst, pin)] = net

    def domain(flop):
        net = net_of.get((flop, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            inst, pin = drivers[net]
            if inst == "PIN":
                return pin
            master = masters[inst]
            net = net_of.get((inst, "CLK" if master.startswith("ICG") else "A"))
        return None

    def next_stops(net):
        """Scan inputs and scan_out pins behind a net, through buffers and inverters."""
        found, todo, seen = [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|CKINV|HB)", masters.get(inst, "")):
                    output = net_of.get((inst, "Y"))
                    if output:
                        todo.append(output)
        return found

    scan_flops = {inst for (inst, pin) in net_of if pin == "SI"}
    chained = set()
    for chain in range(CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        stops = next_stops(start) if start else []
        flops, problems, last = [], [], None
        while len(stops) == 1 and stops[0][0] != "PIN":
            flop = stops[0][0]
            if flop in chained or flop in flops:
                problems.append(f"loops at {flop}")
                break
            flops.append(flop)
            last = flop
            stops = next_stops(net_of.get((flop, "QN")))
        if len(stops) != 1 or stops[0] != ("PIN", f"scan_out[{chain}]"):
            problems.append(f"does not end on scan_out[{chain}] ({stops[:3]})")
        domains = {domain(flop) for flop in flops}
        expected = f"rx_clk{chain}" if chain < 4 else "core_clk"
        if domains != {expected}:
            problems.append(f"domains {sorted(str(d) for d in domains)}, expected {expected}")
        if last and "sync_q1" in last:
            problems.append(f"ends on the synchroniser first stage {last}")
        chained.update(flops)
        check.expect(not problems and flops, f"chain {chain}: {len(flops)} flops in {expected}" +
                     ("".join("\n      " + text for text in problems)))
    # Spare flops stay out of the chains, with SE, SI and the clock tied low (flow/spares.tcl)
    spares = {flop for flop in scan_flops if flop.startswith("spare_")}
    check.expect(not spares & chained, f"{len(spares)} spare flops, none in a chain")
    check.expect(chained == scan_flops - spares, f"{len(scan_flops - spares - chained)} scan flops in no chain")


def check_settings(check, config, core):
    check.expect(config.get("MAX_ROUTING_LAYER") == "M7", f"signals end on M7 (MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')})")
    low = config.get("MIN_ROUTING_LAYER", "")
    check.expect(re.fullmatch(r"M[1-7]", low) is not None, f"signals start within M1 to M7 (MIN_ROUTING_LAYER {low})")
    ratio = (core[2] - core[0]) / (core[3] - core[1])
    check.expect(abs(ratio - ASPECT_RATIO) < 0.02, f"core {ratio:.3f} wide to 1 tall (target {ASPECT_RATIO})")
    halos = (config.get("MACRO_ROWS_HALO_X"), config.get("MACRO_ROWS_HALO_Y"))
    check.expect(halos == (str(int(HALO_UM)),) * 2, f"row halos round macros {halos}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    args = parser.parse_args()

    sizes, outputs = read_lefs(args.lef_dir)
    config = read_config(args.config)
    core = [float(v) for v in config["CORE_AREA"].split()]
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check = Check()

    check_settings(check, config, core)
    check_utilization(check, floorplan, sizes, core)
    boxes = macro_boxes(placed, sizes)
    check_macros(check, boxes, core)
    check_keepouts(check, placed, sizes, boxes)
    check_pins(check, placed, config)
    check_chains(check, placed, outputs)

    print(f"check_floorplan: {check.failures} failed" if check.failures else "check_floorplan: all passed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
