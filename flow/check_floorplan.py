#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

UTILIZATION_TARGET = 56.0
UTILIZATION_TOLERANCE = 3.0
LATER_GROWTH = 1.15
ASPECT_RATIO = 1.5
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 15
ROW_HEIGHT_UM = 0.27

RING_ORDER = ["param0", "param4", "param1", "param5", "pos0", "pos1",
              "param2", "param6", "param3", "param7"]


class Failures:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    return [part.split() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"DEF has no {name} section")
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    design["rows"] = [tuple(int(value) for value in row[1:]) for row in rows]

    components = {}
    for words in statements(section(text, "COMPONENTS")):
        if words[0] != "-":
            continue
        component = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                component["placed"] = (int(words[index + 2]), int(words[index + 3]))
                component["orient"] = words[index + 5]
            if word == "HALO":
                component["halo"] = tuple(int(value) for value in words[index + 1:index + 5])
        components[unescape(words[1])] = component
    design["components"] = components

    pins = {}
    for words in statements(section(text, "PINS")):
        if words[0] != "-":
            continue
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            continue
        pin = {"layer": None, "placed": None, "direction": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            if word == "LAYER":
                pin["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["placed"] = (int(words[index + 2]), int(words[index + 3]))
        pins[unescape(words[1])] = pin
    design["pins"] = pins

    nets = {}
    wire_layers = defaultdict(set)
    for words in statements(section(text, "NETS")):
        if words[0] != "-":
            continue
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        nets[name] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(words):
                wire_layers[name].add(words[position + 1])
    design["nets"] = nets
    design["wire_layers"] = wire_layers

    regions = {}
    if re.search(r"^REGIONS \d+ ;", text, re.M):
        for words in statements(section(text, "REGIONS")):
            if words[0] == "-":
                numbers = [int(word) for word in words[2:] if re.fullmatch(r"-?\d+", word)]
                regions[words[1]] = tuple(numbers[:4])
    design["regions"] = regions

    groups = {}
    if re.search(r"^GROUPS \d+ ;", text, re.M):
        for words in statements(section(text, "GROUPS")):
            if words[0] != "-":
                continue
            members = []
            region = None
            index = 2
            while index < len(words):
                if words[index] == "+" and words[index + 1] == "REGION":
                    region = words[index + 2]
                    index += 3
                elif words[index] == "+":
                    index += 2
                else:
                    members.append(unescape(words[index]))
                    index += 1
            groups[words[1]] = {"members": members, "region": region}
    design["groups"] = groups
    return design


def read_lefs(paths):
    macros = {}
    current = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": None, "class": None, "outputs": set(), "inputs": set()}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and current["class"] is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    if words[1] == "OUTPUT":
                        current["outputs"].add(pin)
                    elif words[1] == "INPUT":
                        current["inputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def tcl_setting(file_name, pattern):
    path = os.path.join(FLOW_DIR, file_name)
    with open(path) as handle:
        match = re.search(pattern, handle.read(), re.M)
    if not match:
        raise ValueError(f"{file_name} has no line matching {pattern}")
    return match.groups()


def area_um2(master, lef):
    width, height = lef[master]["size"]
    return width * height


def check_outline(design, failures):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    ratio = width / height
    failures.check("outline", abs(ratio - ASPECT_RATIO) < 0.01 and width > height,
                   f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f}, long edges north and south")


def core_box(design):
    row_height = round(ROW_HEIGHT_UM * design["units"])
    boxes = []
    for x, y, count_x, count_y, step_x, _ in design["rows"]:
        boxes.append((x, y, x + count_x * step_x, y + row_height * count_y))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(design, lef, failures):
    units = design["units"]
    setting = float(tcl_setting("floorplan.tcl", r"^set utilization ([0-9.]+)")[0])
    failures.check("utilization setting", abs(100 * setting - UTILIZATION_TARGET) < 1e-6,
                   f"floorplan sizes the core for {100 * setting:.0f}%")
    x0, y0, x1, y1 = core_box(design)
    core = (x1 - x0) * (y1 - y0) / units / units
    cells = taps = macros = 0.0
    for component in design["components"].values():
        master = component["master"]
        if master not in lef:
            raise ValueError(f"no LEF for {master}")
        area = area_um2(master, lef)
        kind = lef[master]["class"]
        if kind.startswith("BLOCK"):
            macros += area
        elif "WELLTAP" in kind:
            taps += area
        else:
            cells += area
    placed = 100 * (cells + taps + macros) / core
    grown = 100 * (cells * LATER_GROWTH + taps + macros) / core
    failures.check("utilization", placed <= UTILIZATION_TARGET,
                   f"{placed:.1f}% placed (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 "
                   f"over a core of {core:.0f} um2), at most {UTILIZATION_TARGET:.0f}%")
    failures.check("utilization after growth", abs(grown - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                   f"{grown:.1f}% with cells grown {100 * (LATER_GROWTH - 1):.0f}% by tree and repair, "
                   f"target {UTILIZATION_TARGET:.0f}% within {UTILIZATION_TOLERANCE:.0f}")


def macro_boxes(design, lef):
    boxes = {}
    units = design["units"]
    for name, component in design["components"].items():
        master = component["master"]
        if not lef[master]["class"].startswith("BLOCK"):
            continue
        width, height = lef[master]["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["placed"]
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))
    return boxes


def check_keepouts(design, lef, failures):
    units = design["units"]
    halo_setting = float(tcl_setting("floorplan.tcl", r"^set macro_halo ([0-9.]+)")[0])
    halo = round(halo_setting * units)
    boxes = macro_boxes(design, lef)
    missing = [name for name in boxes if design["components"][name]["halo"] != (halo,) * 4]
    failures.check("macro halos", not missing and len(boxes) == 12,
                   f"{len(boxes)} macros, each with a halo of {halo_setting} um"
                   + (f"; without it: {', '.join(missing)}" if missing else ""))

    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["placed"] is None:
            continue
        width, height = lef[component["master"]]["size"]
        x, y = component["placed"]
        cell = (x, y, x + round(width * units), y + round(height * units))
        for macro, (mx0, my0, mx1, my1) in boxes.items():
            if cell[0] < mx1 + halo and cell[2] > mx0 - halo and cell[1] < my1 + halo and cell[3] > my0 - halo:
                intruders.append(f"{name} in the halo of {macro}")
    failures.check("keep-outs", not intruders,
                   "no cell within a macro's halo" if not intruders else "; ".join(intruders[:5]))

    unplaced = [name for name, component in design["components"].items() if component["placed"] is None]
    failures.check("placed", not unplaced,
                   "every instance placed" if not unplaced else f"{len(unplaced)} unplaced, such as {unplaced[0]}")


def check_regions(design, lef, failures):
    outside = []
    for name, group in design["groups"].items():
        box = design["regions"].get(group["region"])
        if box is None:
            outside.append(f"group {name} has no region")
            continue
        x0, y0, x1, y1 = box
        for member in group["members"]:
            x, y = design["components"][member]["placed"]
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                outside.append(f"{member} outside {group['region']}")
    failures.check("regions", not outside,
                   f"{len(design['groups'])} groups, every member inside its region"
                   if not outside else f"{len(outside)} faults: " + "; ".join(outside[:4]))

    compact = [name for name in design["components"] if re.match(r"u_compact[./]", name)]
    group = design["groups"].get("compact_group")
    members = set(group["members"]) if group else set()
    outside_group = [name for name in compact if name not in members]
    failures.check("compaction region", bool(compact) and group is not None and not outside_group,
                   f"{len(compact)} u_compact cells, {len(outside_group)} of them outside compact_group")

    banks = sorted((box[0], box) for name, box in macro_boxes(design, lef).items()
                   if design["components"][name]["master"] == "fakeram_256x128")
    faults = []
    for index in range(5):
        region = design["regions"].get(f"channel{index}")
        group = design["groups"].get(f"channel{index}_group")
        if region is None or group is None or not group["members"]:
            faults.append(f"channel{index} has no region or no registers")
            continue
        if len(banks) == 10:
            west, east = banks[2 * index][1], banks[2 * index + 1][1]
            if not (west[2] <= region[0] and region[2] <= east[0]):
                faults.append(f"channel{index} is not between its pair of banks")
    failures.check("channel regions", not faults,
                   "the slot registers of each bank pair stand in its channel" if not faults else "; ".join(faults))


def pin_edge(design, position):
    x0, y0, x1, y1 = design["die"]
    x, y = position
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


PIN_RULES = [
    (r"^(clk|rst_n|por_n)$", "west", "core clock and resets at the west centre"),
    (r"^rf_", "west", "register-file input in the south half of the west edge"),
    (r"^(ring_|done_|cred_|ahb_|hclk$|hresetn$)", "north", "read port, done, credits and AHB-Lite"),
    (r"^col_", "east", "color link, with the east edge below it free"),
    (r"^axi_", "south", "AXI4 in the east half of the south edge"),
    (r"^scan_", None, "scan ports"),
]


def check_pins(design, failures, rules=PIN_RULES):
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    misplaced = []
    counts = defaultdict(int)
    for name, pin in sorted(design["pins"].items()):
        rule = next((rule for rule in rules if re.search(rule[0], name)), None)
        if rule is None:
            misplaced.append(f"{name} belongs to no interface")
            continue
        if pin["placed"] is None:
            misplaced.append(f"{name} is not placed")
            continue
        counts[rule[2]] += 1
        edge = pin_edge(design, pin["placed"])
        x, y = pin["placed"]
        if rule[1] is not None and edge != rule[1]:
            misplaced.append(f"{name} on the {edge} edge, wanted {rule[1]}")
        elif name in ("clk", "rst_n", "por_n") and abs(y - (y0 + height / 2)) > 0.05 * height:
            misplaced.append(f"{name} at y {y / units:.1f}, away from the west centre")
        elif name.startswith("rf_") and y > y0 + height / 2:
            misplaced.append(f"{name} at y {y / units:.1f}, north of the centre")
        elif name.startswith("col_") and y < y0 + 0.25 * height:
            misplaced.append(f"{name} at y {y / units:.1f}, in the lower quarter kept for AXI")
        elif name.startswith("axi_") and x < x0 + width / 2:
            misplaced.append(f"{name} at x {x / units:.1f}, in the west half")
        layer = pin["layer"] or ""
        if not re.fullmatch(r"M[1-9]", layer) or int(layer[1:]) > TOP_SIGNAL_LAYER:
            misplaced.append(f"{name} on layer {layer or 'none'}")
    summary = ", ".join(f"{count} {label}" for label, count in counts.items())
    failures.check("pin sides", not misplaced,
                   summary if not misplaced else f"{len(misplaced)} faults: " + "; ".join(misplaced[:6]))


def bank_label(name):
    match = re.search(r"(param|pos)_bank(\d)([./]|$)", name)
    return f"{match.group(1)}{match.group(2)}" if match else None


def check_macros(design, lef, failures):
    x0, y0, x1, y1 = design["die"]
    boxes = macro_boxes(design, lef)
    banks = sorted((box[0], name) for name, box in boxes.items()
                   if design["components"][name]["master"] == "fakeram_256x128")
    rams = sorted((box[0], name) for name, box in boxes.items()
                  if design["components"][name]["master"] == "fakeram7_64x256")
    faults = []
    labels = [bank_label(name) for _, name in banks]
    if labels != RING_ORDER:
        faults.append(f"banks from west to east are {labels}")
    for index, (_, name) in enumerate(banks):
        wanted = "S" if index % 2 == 0 else "FS"
        orient = design["components"][name]["orient"]
        if orient != wanted:
            faults.append(f"{name} is {orient}, wanted {wanted} so its pins face the channel "
                          "and its read pins the read-port strip")
    if len({boxes[name][1] for _, name in banks}) != 1:
        faults.append("banks are not in one row")
    elif banks and boxes[banks[0][1]][3] < y1 - 0.12 * (y1 - y0):
        faults.append("bank row is not under the north strip")
    for index in range(0, len(banks) - 1, 2):
        west, east = boxes[banks[index][1]], boxes[banks[index + 1][1]]
        if east[0] - west[2] <= 0:
            faults.append(f"no channel between {banks[index][1]} and {banks[index + 1][1]}")
    if [design["components"][name]["orient"] for _, name in rams] != ["FN", "N"]:
        faults.append("burst RAMs do not face each other (FN then N)")
    for _, name in rams:
        box = boxes[name]
        if box[0] < x0 + (x1 - x0) / 2 or box[3] > y0 + (y1 - y0) / 2:
            faults.append(f"{name} is outside the south-east quarter")
    failures.check("macros", len(banks) == 10 and len(rams) == 2 and not faults,
                   f"{len(banks)} ring banks in pairs around channels, {len(rams)} burst RAMs in the south-east"
                   if not faults else "; ".join(faults[:6]))


def build_netlist(design, lef):
    driver = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if pin in design["pins"] and design["pins"][pin]["direction"] == "INPUT":
                    driver[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = design["components"][instance]["master"]
            if pin in lef[master]["outputs"]:
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    return driver, loads, pin_net


PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def clock_root(instance, design, lef, driver, pin_net):
    net = pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        source, pin = driver[net]
        if source == "PIN":
            return pin
        master = design["components"][source]["master"]
        if master.startswith("ICG"):
            net = pin_net.get((source, "CLK"))
        elif PASS_THROUGH.match(master):
            net = pin_net.get((source, "A"))
        else:
            return None
    return None


def data_source(instance, design, driver, pin_net):
    net = pin_net.get((instance, "D"))
    for _ in range(64):
        if net is None or net not in driver:
            return None
        source, _ = driver[net]
        if source == "PIN":
            return "PIN"
        if not PASS_THROUGH.match(design["components"][source]["master"]):
            return source
        net = pin_net.get((source, "A"))
    return None


def follow(net, wanted_pin, design, loads, pin_net):
    """Loads with pin wanted_pin reached from net, through buffers and inverters."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in loads[current]:
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                continue
            master = design["components"][instance]["master"]
            if pin == wanted_pin and master.startswith("SDFH"):
                found.append((instance, pin))
            elif PASS_THROUGH.match(master) and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output:
                    pending.append(output)
    return found


def check_scan(design, lef, failures):
    driver, loads, pin_net = build_netlist(design, lef)
    scan_flops = {name for name, component in design["components"].items()
                  if component["master"].startswith("SDFH")}
    plain_flops = {name for name, component in design["components"].items()
                   if re.match(r"^(DFFHQN|DFFHQ|DFFASRHQN)x", component["master"])}
    chains = []
    faults = []
    on_chain = {}
    for chain in range(CORE_CHAINS + 1):
        port = f"scan_in[{chain}]"
        net = pin_net.get(("PIN", port))
        members = []
        ended = False
        for _ in range(len(scan_flops) + 2):
            if net is None:
                faults.append(f"chain {chain} breaks after {len(members)} flops")
                break
            reached = follow(net, "SI", design, loads, pin_net)
            flops = [instance for instance, _ in reached if instance != "PIN"]
            ports = [pin for instance, pin in reached if instance == "PIN"]
            if ports == [f"scan_out[{chain}]"] and not flops:
                ended = True
                break
            if len(flops) != 1 or ports:
                faults.append(f"chain {chain} forks or ends wrongly after {len(members)} flops: {reached[:3]}")
                break
            flop = flops[0]
            if flop in on_chain:
                faults.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
                break
            on_chain[flop] = chain
            members.append(flop)
            net = pin_net.get((flop, "QN"))
        if not ended and not faults:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        chains.append(members)

    off_chain = scan_flops - set(on_chain)
    wrong_clock = []
    for chain, members in enumerate(chains):
        wanted = "hclk" if chain == CORE_CHAINS else "clk"
        for flop in members:
            root = clock_root(flop, design, lef, driver, pin_net)
            if root != wanted:
                wrong_clock.append(f"{flop} on chain {chain} is clocked by {root}")
    for flop in sorted(scan_flops):
        if pin_net.get((flop, "SE")) is None:
            faults.append(f"{flop} has no scan enable")
            break

    failures.check("scan chains", len(chains) == CORE_CHAINS + 1 and not faults and not off_chain,
                   f"{len(chains)} chains of {', '.join(str(len(members)) for members in chains)} flops, "
                   f"{len(off_chain)} scan flops off them, {len(plain_flops)} flops without scan"
                   + (f"; {'; '.join(faults[:4])}" if faults else ""))
    failures.check("chain clocks", not wrong_clock and bool(chains),
                   f"chains 0 to {CORE_CHAINS - 1} hold clk flops only, chain {CORE_CHAINS} hclk flops only"
                   if not wrong_clock else "; ".join(wrong_clock[:4]))
    # Flops off the chains must be reset synchronizers (asynchronous reset) or first synchronizer
    # stages, whose D comes from a port or from a flop of the other clock.
    not_synchronizers = []
    for flop in sorted(plain_flops):
        master = design["components"][flop]["master"]
        if master.startswith("DFFASR"):
            continue
        source = data_source(flop, design, driver, pin_net)
        own_clock = clock_root(flop, design, lef, driver, pin_net)
        if source == "PIN" or (source and clock_root(source, design, lef, driver, pin_net) not in (None, own_clock)):
            continue
        not_synchronizers.append(flop)
    failures.check("flops off the chains", not not_synchronizers,
                   f"{len(plain_flops)} flops without scan, all reset synchronizers or first synchronizer stages"
                   if not not_synchronizers else "not synchronizers: " + ", ".join(not_synchronizers[:5]))

    core_lengths = [len(members) for members in chains[:CORE_CHAINS]]
    if core_lengths and min(core_lengths) > 0:
        spread = max(core_lengths) / min(core_lengths)
        failures.check("chain balance", spread <= 1.05,
                       f"clk chains hold {min(core_lengths)} to {max(core_lengths)} flops")


def check_layers(design, failures):
    signal, clock = tcl_setting("power.tcl", r"^set_routing_layers -signal (\S+) -clock (\S+)")
    bad = []
    for name, layers in (("signal", signal), ("clock", clock)):
        low, high = (int(layer[1:]) for layer in layers.split("-"))
        if low < 1 or high > TOP_SIGNAL_LAYER:
            bad.append(f"{name} layers {layers}")
    for net, layers in design["wire_layers"].items():
        for layer in layers:
            if re.fullmatch(r"M\d", layer) and int(layer[1:]) > TOP_SIGNAL_LAYER:
                bad.append(f"net {net} has wires on {layer}")
    failures.check("routing layers", not bad,
                   f"signals {signal}, clocks {clock}, no signal wire above M{TOP_SIGNAL_LAYER}"
                   if not bad else "; ".join(bad[:4]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()

    lef_dir = os.path.join(args.platform, "lef")
    lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "R", "SL")]
    lef_files += [os.path.join(lef_dir, "fakeram_256x128.lef"), os.path.join(lef_dir, "fakeram7_64x256.lef")]

    failures = Failures()
    try:
        lef = read_lefs(lef_files)
        design = read_def(args.def_file)
        check_outline(design, failures)
        check_utilization(design, lef, failures)
        check_keepouts(design, lef, failures)
        check_regions(design, lef, failures)
        check_pins(design, failures)
        check_macros(design, lef, failures)
        check_scan(design, lef, failures)
        check_layers(design, failures)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        failures.check("run", False, f"{type(error).__name__}: {error}")

    if failures.failed:
        print(f"FAILED: {', '.join(failures.failed)}")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
