#!/usr/bin/env python3
"""Compare an ECO's final DEF with its start's: cell changes, clock tree and pins."""

import argparse
import re
import sys

# Cell changes
# Fillers are placed anew by the final stage, so they are never counted. Every other instance
# counts when it is added or moved, and a decap or spare cell that the ECO takes out counts as
# displaced, since its place went to another cell. The base's instances without fillers, taps and
# decap are the count that the limit is a share of. Kinds are told by the kit's master names and
# the spare groups' instance names.
FILLER_MASTER = re.compile(r"^FILLER")
BASE_UNCOUNTED_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
DECAP_MASTER = re.compile(r"^DECAP")
SPARE_NAME = re.compile(r"^spare_[0-9]+_")

# Pins of a clock cell's output, by which a clock cell is told from a sink on a clock net
CLOCK_OUTPUT_PINS = {"Y", "GCLK"}


class DefError(Exception):
    pass


def statements(lines):
    """Statements of a DEF section, each as one string without its closing semicolon."""
    text = []
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if line.startswith("- ") and text:
            raise DefError("statement without ';' before: " + line[:60])
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)[:-1].strip()
            text = []
    if text:
        raise DefError("statement without ';': " + " ".join(text)[:60])


def transform(rect, origin, orient):
    """A pin shape, given relative to its pin, in die coordinates."""
    (x1, y1), (x2, y2) = rect
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise DefError("unknown orientation " + orient)
    corners = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(c[0] + origin[0] for c in corners)
    ys = sorted(c[1] + origin[1] for c in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path):
    design = {"die": None, "components": {}, "pins": {}, "nets": {}}
    sections = {"COMPONENTS": [], "PINS": [], "NETS": []}
    current = None
    try:
        with open(path) as channel:
            for line in channel:
                stripped = line.strip()
                if current is None:
                    match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        design["die"] = tuple(int(value) for value in match.groups())
                    word = stripped.split(" ", 1)[0]
                    if word in sections:
                        current = word
                    continue
                if stripped == "END " + current:
                    current = None
                    continue
                if current == "NETS" and not stripped.startswith("- ") and "+ USE" not in stripped \
                        and not stripped.startswith("("):
                    # Wiring: only the end of the statement matters
                    if stripped.endswith(";"):
                        sections[current].append(";")
                    continue
                sections[current].append(stripped)
    except OSError as error:
        raise DefError(str(error))
    if design["die"] is None:
        raise DefError("no DIEAREA")

    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise DefError("component not read: " + statement[:80])
        name, master, status, x, y, orient = match.groups()
        design["components"][name] = (master, int(x), int(y), orient, status)

    for statement in statements(sections["PINS"]):
        name = statement.split()[1]
        if "+ SPECIAL" in statement:
            design["pins"][name] = ("special", statement)
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layer or not place:
            raise DefError("pin not read: " + statement[:80])
        rect = ((int(layer.group(2)), int(layer.group(3))), (int(layer.group(4)), int(layer.group(5))))
        origin = (int(place.group(2)), int(place.group(3)))
        box = transform(rect, origin, place.group(4))
        design["pins"][name] = (layer.group(1), box)

    for statement in statements(sections["NETS"]):
        statement = statement.replace(" ;", "")
        match = re.match(r"^- (\S+)", statement)
        if not match:
            raise DefError("net not read: " + statement[:80])
        connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", statement)))
        use = re.search(r"\+ USE (\S+)", statement)
        design["nets"][match.group(1)] = (connections, use.group(1) if use else "SIGNAL")
    return design


def dictionary_key(name):
    """Order of Tcl's lsort -dictionary: digit runs as numbers, case second."""
    parts = re.split(r"(\d+)", name)
    key = []
    for index, part in enumerate(parts):
        key.append((0, int(part), "") if index % 2 else (1, 0, part.lower()))
    return key, name


def clock_structure(design):
    """Clock cells (driving a clock net) and each clocked instance's clock pins and nets."""
    cells = set()
    leaves = {}
    for net, (connections, use) in design["nets"].items():
        if use != "CLOCK":
            continue
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if pin in CLOCK_OUTPUT_PINS:
                cells.add(instance)
            else:
                leaves.setdefault(instance, set()).add((pin, net))
    return cells, leaves


def check(base, eco, limit_pct, pins="axi-east", most=None):
    results = []

    def verdict(name, faults, summary):
        if faults:
            shown = "; ".join(faults[:10]) + (f"; and {len(faults) - 10} more" if len(faults) > 10 else "")
            results.append(("FAIL", name, shown))
        else:
            results.append(("PASS", name, summary))

    # Outline
    verdict("outline", [] if base["die"] == eco["die"] else [f"die {base['die']} became {eco['die']}"],
            "die unchanged")

    # Cell changes
    placed_base = {name: cell for name, cell in base["components"].items() if not FILLER_MASTER.match(cell[0])}
    placed_eco = {name: cell for name, cell in eco["components"].items() if not FILLER_MASTER.match(cell[0])}
    base_counted = [name for name, cell in base["components"].items() if not BASE_UNCOUNTED_MASTER.match(cell[0])]
    added = sorted(set(placed_eco) - set(placed_base))
    gone = set(placed_base) - set(placed_eco)
    displaced = sorted(name for name in gone if DECAP_MASTER.match(placed_base[name][0]) or SPARE_NAME.match(name))
    removed = sorted(gone - set(displaced))
    common = set(placed_base) & set(placed_eco)
    resized = sorted(name for name in common if placed_base[name][0] != placed_eco[name][0])
    moved = sorted(name for name in common if placed_base[name][1:4] != placed_eco[name][1:4])
    limit = len(base_counted) * limit_pct / 100.0
    changed = len(added) + len(moved) + len(displaced)

    def decap(names, design):
        return sum(1 for name in names if DECAP_MASTER.match(design["components"][name][0]))

    summary = (f"{len(base_counted)} base instances without fillers, taps and decap; added {len(added)}, "
               f"removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, displaced {len(displaced)}; "
               f"added, moved and displaced {changed}, at most {limit:.1f} ({limit_pct:g}%); of them decap "
               f"added {decap(added, eco)}, moved {decap(moved, eco)}, displaced {decap(displaced, base)}")
    verdict("cell changes", [] if changed <= limit else [summary], summary)

    # Targets of a functional ECO: at most so many of each kind
    if most:
        found = {"added": added, "removed": removed, "resized": resized, "moved": moved + displaced}
        faults = [f"{len(found[kind])} {kind}, at most {count}: {' '.join(found[kind][:10])}"
                  for kind, count in most.items() if count is not None and len(found[kind]) > count]
        verdict("cell counts", faults, ", ".join(f"{kind} {len(found[kind])} of at most {count}"
                                                  for kind, count in most.items() if count is not None))

    # Clock tree
    base_cells, base_leaves = clock_structure(base)
    eco_cells, eco_leaves = clock_structure(eco)
    faults = []
    if not base_cells:
        faults.append("the base DEF has no clock net with a driving cell")
    for name in sorted(base_cells):
        if name not in eco["components"]:
            faults.append(f"clock cell {name} removed")
        elif eco["components"][name][:4] != base["components"][name][:4]:
            faults.append(f"clock cell {name} {base['components'][name][:4]} became {eco['components'][name][:4]}")
    for name in sorted(eco_cells - base_cells):
        faults.append(f"clock cell {name} added")
    for name in sorted(base_leaves):
        if eco_leaves.get(name) != base_leaves[name]:
            faults.append(f"{name} clocked by {sorted(base_leaves[name])}, now {sorted(eco_leaves.get(name, []))}")
    for name in sorted(set(eco_leaves) - set(base_leaves)):
        faults.append(f"{name} added on clock {sorted(eco_leaves[name])}")
    for net, (connections, use) in base["nets"].items():
        if use == "CLOCK" and eco["nets"].get(net) != (connections, use):
            faults.append(f"clock net {net} changed")
    verdict("clock tree", faults,
            f"{len(base_cells)} clock cells unchanged, {len(base_leaves)} clocked instances on their own clock nets")

    # Every pin as the start has it
    if pins == "unchanged":
        faults = [f"{name} changed" for name in sorted(set(base["pins"]) | set(eco["pins"]))
                  if base["pins"].get(name) != eco["pins"].get(name)]
        verdict("pins", faults, f"{len(base['pins'])} pins unchanged")
        return results, {"added": added, "removed": removed, "resized": resized, "moved": moved,
                         "displaced": displaced}

    # AXI4 pins: east edge, below the color link, in bit order, on the color pins' layer
    east = eco["die"][2]
    color = {name: pin for name, pin in eco["pins"].items() if name.startswith("col_")}
    axi = {name: pin for name, pin in eco["pins"].items() if name.startswith("axi_")}
    faults = []
    if not color or not axi:
        faults.append("no color link or AXI4 pins")
    else:
        color_layers = {pin[0] for pin in color.values()}
        color_bottom = min(pin[1][1] for pin in color.values())
        if any(pin[1][2] != east for pin in color.values()) or len(color_layers) != 1:
            faults.append("color link pins not all on one layer at the east edge")
        for name, (layer, box) in sorted(axi.items()):
            if box[2] != east:
                faults.append(f"{name} not on the east edge")
            if box[3] >= color_bottom:
                faults.append(f"{name} not below the color link")
            if layer not in color_layers:
                faults.append(f"{name} on {layer}, color pins on {'/'.join(sorted(color_layers))}")
        by_bit = sorted(axi, key=dictionary_key)
        by_place = sorted(axi, key=lambda name: ((axi[name][1][1] + axi[name][1][3]) / 2, name))
        if by_bit != by_place:
            first = next(index for index, (a, b) in enumerate(zip(by_bit, by_place)) if a != b)
            faults.append(f"not in bit order from the south: {by_place[first]} stands where {by_bit[first]} belongs")
    verdict("AXI4 pins", faults, f"{len(axi)} pins on the east edge below the color link, in bit order")

    # Other pins
    faults = []
    for name in sorted(set(base["pins"]) | set(eco["pins"])):
        if name.startswith("axi_"):
            if (name in base["pins"]) != (name in eco["pins"]):
                faults.append(f"AXI4 pin {name} added or removed")
            continue
        if base["pins"].get(name) != eco["pins"].get(name):
            faults.append(f"{name} changed")
    verdict("other pins", faults, f"{len([n for n in base['pins'] if not n.startswith('axi_')])} other pins unchanged")
    return results, {"added": added, "removed": removed, "resized": resized, "moved": moved,
                     "displaced": displaced}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base revision")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO revision")
    parser.add_argument("--limit-pct", type=float, default=3.0,
                        help="added, moved and displaced instances, percent of the base's")
    parser.add_argument("--pins", choices=["axi-east", "unchanged"], default="axi-east",
                        help="the I/O ECO's AXI4 pins on the east edge, or every pin as the base has it")
    for kind in ("added", "removed", "resized", "moved"):
        parser.add_argument(f"--most-{kind}", type=int, help=f"instances {kind} at most"
                            + (", displaced decap and spare cells included" if kind == "moved" else ""))
    parser.add_argument("--list", help="file for the names of the changed instances")
    args = parser.parse_args()
    try:
        base = read_def(args.base)
        eco = read_def(args.eco)
    except DefError as error:
        print(f"FAIL read: {error}")
        return 1
    most = {kind: getattr(args, f"most_{kind}") for kind in ("added", "removed", "resized", "moved")}
    results, changes = check(base, eco, args.limit_pct, args.pins,
                             most if any(count is not None for count in most.values()) else None)
    for status, name, text in results:
        print(f"{status} {name}: {text}")
    if args.list:
        with open(args.list, "w") as channel:
            for kind, names in changes.items():
                for name in names:
                    channel.write(f"{kind} {name}\n")
    failed = [name for status, name, _ in results if status == "FAIL"]
    print("ECO CHECK " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
