#!/usr/bin/env python3
"""Holds a revision's pin order file to the pins of its final DEF and to the revision's edges, and
where a release keeps an earlier one's pins, to that release's pin order file and final DEF."""

import argparse
import re
import sys

# Ports of each edge. The I/O ECO revision moves AXI4 to the east edge, below the color link.
EDGE_PORTS = {
    "base": {
        "west": [r"rf_.*", r"clk", r"rst_n", r"por_n"],
        "north": [r"ahb_.*", r"hclk", r"hresetn", r"done_.*", r"cred_.*", r"ring_.*",
                  r"scan_(in|out)\[15\]"],
        "east": [r"col_.*"],
        "south": [r"axi_.*", r"scan_(in|out)\[([0-9]|1[0-4])\]", r"scan_en"],
    },
}
EDGE_PORTS["eco"] = {
    "west": EDGE_PORTS["base"]["west"],
    "north": EDGE_PORTS["base"]["north"],
    "east": [r"col_.*", r"axi_.*"],
    "south": [r"scan_(in|out)\[([0-9]|1[0-4])\]", r"scan_en"],
}

EDGES = ["west", "north", "east", "south"]
SHOWN = 20

# DEF orientations as maps of a shape's corner around the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Failures:
    def __init__(self):
        self.failed = []

    def check(self, name, faults):
        if faults:
            print(f"FAIL {name}: {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
            for fault in faults[:SHOWN]:
                print(f"  {fault}")
            if len(faults) > SHOWN:
                print(f"  and {len(faults) - SHOWN} more")
            self.failed.append(name)
        else:
            print(f"PASS {name}")


def read_pin_file(path):
    """Rows of the pin order file by pin name, with the names listed more than once."""
    rows = {}
    repeated = []
    unparsed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                edge, order, name, direction, layer, x, y = words
                row = {"edge": edge, "order": int(order), "direction": direction, "layer": layer,
                       "x": float(x), "y": float(y)}
            except ValueError:
                unparsed.append(f"line {number}: {line.rstrip()}")
                continue
            if edge not in EDGES:
                unparsed.append(f"line {number}: edge {edge}")
                continue
            if name in rows:
                repeated.append(name)
            rows[name] = row
    return rows, repeated, unparsed


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise ValueError(f"the DEF has no {name} section")
    return match.group(1)


def read_def_text(path):
    """Text of a DEF and its line of database units."""
    with open(path) as handle:
        text = handle.read()
    return text, re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)


def read_def_pins(path):
    """Signal pins of a DEF with direction, layers and bounding box in database units."""
    text, units = read_def_text(path)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError("the DEF has no units or no rectangular die area")
    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"unread PINS statement: {' '.join(words[:8])}")
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            continue
        name = words[1].replace("\\", "")
        direction = None
        layers = set()
        pending = []
        boxes = []
        index = 2
        while index < len(words):
            word = words[index]
            if word == "DIRECTION":
                direction = words[index + 1]
                index += 2
            elif word == "LAYER":
                layer = words[index + 1]
                numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                if words[index + 2] != "(" or len(numbers) != 4:
                    raise ValueError(f"pin {name}: unread shape on {layer}")
                layers.add(layer)
                pending.append(numbers)
                index += 10
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                if orient not in ORIENTATIONS:
                    raise ValueError(f"pin {name}: orientation {orient}")
                for x1, y1, x2, y2 in pending:
                    corners = [ORIENTATIONS[orient](x1, y1), ORIENTATIONS[orient](x2, y2)]
                    xs = [x + corner[0] for corner in corners]
                    ys = [y + corner[1] for corner in corners]
                    boxes.append((min(xs), min(ys), max(xs), max(ys)))
                pending = []
                index += 6
            else:
                index += 1
        if pending or not boxes:
            raise ValueError(f"pin {name} has a shape that is not placed")
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes),
               max(b[2] for b in boxes), max(b[3] for b in boxes))
        if name in pins:
            raise ValueError(f"pin {name} stands twice in the DEF")
        pins[name] = {"direction": direction, "layers": layers, "box": box}
    return int(units.group(1)), tuple(int(value) for value in die.groups()), pins


def read_def_ports(path):
    """Units, die area and every PINS statement of a DEF, supplies included, as words by port."""
    text, units = read_def_text(path)
    die = re.search(r"^DIEAREA (.*) ;", text, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no units or no die area")
    ports = {}
    for statement in def_section(text, "PINS").split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ValueError(f"{path}: unread PINS statement: {' '.join(words[:8])}")
        if words[1] in ports:
            raise ValueError(f"{path}: pin {words[1]} stands twice")
        ports[words[1]] = words[2:]
    return units.group(1), die.group(1), ports


def first_difference(have, want):
    """The clause of two PINS statements in which they first part, from its + to the next."""
    index = next((index for index, (left, right) in enumerate(zip(have, want)) if left != right),
                 min(len(have), len(want)))
    start = max((position for position in range(index) if have[position] == "+"), default=0)

    def clause(words):
        end = next((position for position in range(index + 1, len(words)) if words[position] == "+"), len(words))
        return " ".join(words[start:end]) or "nothing"
    return clause(have), clause(want)


def compare_pin_files(path, reference):
    with open(path, "rb") as handle:
        have = handle.read()
    with open(reference, "rb") as handle:
        want = handle.read()
    if have == want:
        return []
    have_lines = have.decode(errors="replace").splitlines()
    want_lines = want.decode(errors="replace").splitlines()
    faults = [f"line {number}: {left.strip()!r} here, {right.strip()!r} in the reference"
              for number, (left, right) in enumerate(zip(have_lines, want_lines), 1) if left != right]
    if len(have_lines) != len(want_lines):
        faults.append(f"{len(have_lines)} lines here, {len(want_lines)} in the reference")
    return faults or ["the files differ in their line ends"]


def compare_ports(def_file, reference):
    """Faults of a DEF's ports, pin shapes and die area against the reference DEF's."""
    units, die, ports = read_def_ports(def_file)
    reference_units, reference_die, reference_ports = read_def_ports(reference)
    faults = []
    if units != reference_units:
        faults.append(f"{units} database units a micron here, {reference_units} in the reference")
    if die != reference_die:
        faults.append(f"die area {die} here, {reference_die} in the reference")
    faults += [f"{name} is not a port of the reference" for name in sorted(set(ports) - set(reference_ports))]
    faults += [f"{name} of the reference is missing" for name in sorted(set(reference_ports) - set(ports))]
    for name in sorted(set(ports) & set(reference_ports)):
        if ports[name] != reference_ports[name]:
            have, want = first_difference(ports[name], reference_ports[name])
            faults.append(f"{name}: {have} here, {want} in the reference")
    return faults


def place_on_edges(pins, die):
    """Edge, order along it and centre of each DEF pin, ordered as the pin file is."""
    faults = []
    ranked = {edge: [] for edge in EDGES}
    for name, pin in pins.items():
        x1, y1, x2, y2 = pin["box"]
        pin["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
        if x1 <= die[0]:
            edge, along = "west", y1 + y2
        elif x2 >= die[2]:
            edge, along = "east", y1 + y2
        elif y2 >= die[3]:
            edge, along = "north", x1 + x2
        elif y1 <= die[1]:
            edge, along = "south", x1 + x2
        else:
            faults.append(f"{name} does not touch the die edge")
            edge, along = None, None
        pin["edge"] = edge
        if edge:
            ranked[edge].append((along, name))
    for edge in EDGES:
        for order, (along, name) in enumerate(sorted(ranked[edge]), 1):
            pins[name]["order"] = order
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", choices=sorted(EDGE_PORTS), required=True)
    parser.add_argument("pin_file")
    parser.add_argument("def_file")
    parser.add_argument("--reference-pins", metavar="FILE",
                        help="pin order file of the earlier release's revision of the same kind, which this one must "
                             "equal byte for byte")
    parser.add_argument("--reference-def", metavar="FILE",
                        help="final DEF of that revision, whose ports and pin shapes this layout must keep")
    arguments = parser.parse_args()
    if (arguments.reference_pins is None) != (arguments.reference_def is None):
        parser.error("--reference-pins and --reference-def go together")

    failures = Failures()
    try:
        units, die, pins = read_def_pins(arguments.def_file)
        rows, repeated, unparsed = read_pin_file(arguments.pin_file)
    except (OSError, ValueError) as error:
        print(f"FAIL pins {arguments.revision}: {error}")
        return 1

    failures.check("pin file read", unparsed)
    failures.check("pins on the die edge", place_on_edges(pins, die))

    # Every port once
    missing = [f"{name} is missing from the pin file" for name in sorted(set(pins) - set(rows))]
    extra = [f"{name} is no pin of the layout" for name in sorted(set(rows) - set(pins))]
    twice = [f"{name} is listed more than once" for name in sorted(set(repeated))]
    failures.check("every port listed once", missing + extra + twice)

    # Each listed pin as placed
    differences = {"edge": [], "order": [], "direction": [], "layer": [], "position": []}
    for name in sorted(set(rows) & set(pins)):
        row = rows[name]
        pin = pins[name]
        if row["edge"] != pin["edge"]:
            differences["edge"].append(f"{name}: {row['edge']} in the file, {pin['edge']} in the layout")
        elif row["order"] != pin.get("order"):
            differences["order"].append(f"{name}: {row['order']} in the file, {pin.get('order')} in the layout")
        if row["direction"] != pin["direction"]:
            differences["direction"].append(f"{name}: {row['direction']} in the file, {pin['direction']} in the layout")
        if {row["layer"]} != pin["layers"]:
            differences["layer"].append(f"{name}: {row['layer']} in the file, {' '.join(sorted(pin['layers']))} in the layout")
        x, y = pin["centre"]
        if abs(row["x"] * units - x) > 0.5 or abs(row["y"] * units - y) > 0.5:
            differences["position"].append(
                f"{name}: ({row['x']:.3f}, {row['y']:.3f}) in the file, ({x / units:.3f}, {y / units:.3f}) in the layout")
    for kind, faults in differences.items():
        failures.check(f"same {kind} as placed", faults)

    # Edges of the revision
    sides = EDGE_PORTS[arguments.revision]
    wrong = []
    for name in sorted(pins):
        owners = [edge for edge in EDGES if any(re.fullmatch(pattern, name) for pattern in sides[edge])]
        if not owners:
            wrong.append(f"{name} belongs to no edge")
        elif pins[name]["edge"] != owners[0]:
            wrong.append(f"{name} is on the {pins[name]['edge']} edge, not the {owners[0]}")
    unmatched = [f"no pin matches {pattern} ({edge})" for edge in EDGES for pattern in sides[edge]
                 if not any(re.fullmatch(pattern, name) for name in pins)]
    failures.check(f"{arguments.revision} edges", wrong + unmatched)

    if arguments.revision == "eco":
        east = [name for name in pins if pins[name]["edge"] == "east"]
        axi_top = max((pins[name]["box"][3] for name in east if name.startswith("axi_")), default=None)
        color_bottom = min((pins[name]["box"][1] for name in east if name.startswith("col_")), default=None)
        below = []
        if axi_top is None or color_bottom is None:
            below.append("the east edge lacks the AXI4 or the color link pins")
        elif axi_top >= color_bottom:
            below.append(f"AXI4 pins reach {axi_top / units:.3f} um, color link pins start at {color_bottom / units:.3f} um")
        failures.check("AXI4 below the color link", below)

    # Pins of the earlier release
    if arguments.reference_pins:
        try:
            faults = compare_pin_files(arguments.pin_file, arguments.reference_pins)
            failures.check("pin file as the reference", faults)
            faults = compare_ports(arguments.def_file, arguments.reference_def)
            failures.check("ports and pin shapes as the reference", faults)
        except (OSError, ValueError) as error:
            failures.check("reference read", [str(error)])

    if failures.failed:
        print(f"FAIL pins {arguments.revision}: {', '.join(failures.failed)}")
        return 1
    kept = (f", the same as {arguments.reference_pins} and {arguments.reference_def}"
            if arguments.reference_pins else "")
    print(f"PASS pins {arguments.revision}: {len(pins)} pins{kept}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
