#!/usr/bin/env python3
"""Hold a metal-only fix's final DEF to its start: the masks that must stay, and where the rest changed.

Cells and the supply wiring must be the same, every wire, patch and via on a held layer the same,
and any other change of routing must be on a net that the fix lists. A via from M1 to M2 that is
added or taken out must have its M1 enclosure inside the M1 shape of a pin on its net, so that the
M1 mask stays.
"""

import argparse
import re
import sys

DBU_RE = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")


class CheckError(Exception):
    pass


def read_lefs(paths, dbu):
    """Cell sizes and M1 pin rectangles, and each via's rectangles by layer, in DEF units."""
    macros = {}
    vias = {}
    for path in paths:
        macro = via = pin = None
        layer = None
        with open(path) as channel:
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif words[0] == "VIA" and macro is None:
                    via = words[1]
                    vias[via] = {}
                elif words[0] == "SIZE" and macro:
                    macros[macro]["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    macros[macro]["pins"][pin] = []
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    box = tuple(round(float(value) * dbu) for value in words[1:5])
                    if via is not None:
                        vias[via].setdefault(layer, []).append(box)
                    elif macro and pin and layer == "M1":
                        macros[macro]["pins"][pin].append(box)
                elif words[0] == "END" and len(words) > 1:
                    if via is not None and words[1] == via:
                        via = None
                    elif pin is not None and words[1] == pin:
                        pin = None
                    elif macro is not None and words[1] == macro:
                        macro = None
    return macros, vias


def sections(path):
    """Lines of each section of a DEF, and its distance units."""
    found = {}
    dbu = None
    current = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if current is None:
                match = DBU_RE.match(stripped)
                if match:
                    dbu = int(match.group(1))
                word = stripped.split(" ", 1)[0]
                if word in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
                    current = word
                    found[current] = []
                continue
            if stripped == "END " + current:
                current = None
                continue
            found[current].append(stripped)
    for name in ("COMPONENTS", "SPECIALNETS", "NETS", "PINS"):
        if name not in found:
            raise CheckError(f"{path}: no {name} section")
    if dbu is None:
        raise CheckError(f"{path}: no UNITS")
    return found, dbu


def statements(lines):
    text = []
    for line in lines:
        if line.startswith("- ") and text:
            raise CheckError("statement without ';' before: " + line[:60])
        text.append(line)
        if line.endswith(";"):
            yield " ".join(text)[:-1].strip()
            text = []
    if text:
        raise CheckError("statement without ';': " + " ".join(text)[:60])


def routing(statement):
    """Pins of a net and its routing as a set of shapes: (layer, kind, coordinates)."""
    head, _, routed = statement.partition("+ ROUTED")
    pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
    shapes = set()
    if not routed:
        return pins, shapes
    routed = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b", routed)[0]
    for part in re.split(r"\bNEW\b", routed):
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        points = []
        index = 1
        rect = None
        via = None
        options = []
        while index < len(words):
            if words[index] == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                points.append(values)
            elif words[index] == "RECT":
                rect = tuple(int(value) for value in words[index + 2:index + 6])
                index += 6
            elif words[index] == "TAPER":
                options.append("TAPER")
            elif words[index] in ("MASK", "TAPERRULE", "STYLE"):
                options.append(words[index] + " " + words[index + 1])
                index += 1
            else:
                via = words[index]
            index += 1
        coordinates = []
        last = None
        for values in points:
            x = int(last[0]) if values[0] == "*" else int(values[0])
            y = int(last[1]) if values[1] == "*" else int(values[1])
            coordinates.append((x, y) + tuple(int(value) for value in values[2:]))
            last = (x, y)
        if rect is not None:
            shapes.add((layer, "rect", coordinates[0], rect, tuple(options)))
        elif len(coordinates) >= 2:
            shapes.add((layer, "wire", tuple(coordinates), tuple(options)))
        if via is not None:
            shapes.add((via, "via", coordinates[-1][:2]))
        if rect is None and via is None and len(coordinates) < 2:
            raise CheckError("routing statement not read: " + part.strip()[:80])
    return pins, shapes


def nets(lines):
    found = {}
    for statement in statements(lines):
        match = re.match(r"^- (\S+)", statement)
        if not match:
            raise CheckError("net not read: " + statement[:80])
        found[match.group(1)] = routing(statement)
    return found


def components(lines):
    found = {}
    for statement in statements(lines):
        match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not match:
            raise CheckError("component not read: " + statement[:80])
        name, master, x, y, orient = match.groups()
        found[name] = (master, int(x), int(y), orient)
    return found


def placed(box, cell, size):
    """A rectangle of a cell, in die coordinates."""
    master, x0, y0, orient = cell
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = ((x1, y1), (x2, y2))
    elif orient == "FS":
        corners = ((x1, height - y1), (x2, height - y2))
    elif orient == "S":
        corners = ((width - x1, height - y1), (width - x2, height - y2))
    elif orient == "FN":
        corners = ((width - x1, y1), (width - x2, y2))
    else:
        raise CheckError(f"orientation {orient} not read")
    xs = sorted(corner[0] + x0 for corner in corners)
    ys = sorted(corner[1] + y0 for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def uncovered(box, covers):
    """Parts of a rectangle that no rectangle of the list covers."""
    left = [box]
    for cover in covers:
        remaining = []
        for x1, y1, x2, y2 in left:
            cx1, cy1, cx2, cy2 = cover
            if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
                remaining.append((x1, y1, x2, y2))
                continue
            if y1 < cy1:
                remaining.append((x1, y1, x2, cy1))
            if cy2 < y2:
                remaining.append((x1, cy2, x2, y2))
            top, bottom = max(y1, cy1), min(y2, cy2)
            if x1 < cx1:
                remaining.append((x1, top, cx1, bottom))
            if cx2 < x2:
                remaining.append((cx2, top, x2, bottom))
        left = remaining
    return left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF the fix started from")
    parser.add_argument("--final", required=True, help="DEF of the fix")
    parser.add_argument("--nets", required=True, help="nets that the fix changed, one a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--layers", required=True, help="metal and via names that the fix may change, comma separated")
    args = parser.parse_args()

    results = []
    try:
        start, dbu = sections(args.start)
        final, final_dbu = sections(args.final)
        if dbu != final_dbu:
            raise CheckError("the two DEFs have other units")
        macros, vias = read_lefs(args.lef, dbu)
        fix_nets = {line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")}
        start_nets = nets(start["NETS"])
        final_nets = nets(final["NETS"])
        cells = components(final["COMPONENTS"])
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"FAIL read: {error}")
        print("MASK CHECK FAIL: read")
        return 1
    allowed = set(args.layers.split(","))

    same = components(start["COMPONENTS"]) == cells
    results.append(("cells", same, f"{len(cells)} instances in the same places" if same else "instances differ"))
    same = start["SPECIALNETS"] == final["SPECIALNETS"]
    results.append(("supply wiring", same, "the same" if same else "differs"))
    same = start["PINS"] == final["PINS"]
    results.append(("pins", same, "the same" if same else "differ"))

    outside = []
    held_faults = []
    via12_faults = []
    changed = set()
    layers_changed = set()
    via12_counted = 0
    for name in sorted(set(start_nets) | set(final_nets)):
        old_pins, old_shapes = start_nets.get(name, ((), set()))
        new_pins, new_shapes = final_nets.get(name, ((), set()))
        difference = old_shapes ^ new_shapes
        if not difference and old_pins == new_pins:
            continue
        changed.add(name)
        if name not in fix_nets:
            outside.append(name)
            continue
        for shape in sorted(difference, key=str):
            layers_changed.add(shape[0])
            if shape[0] not in allowed:
                state = "new" if shape in new_shapes else "gone"
                held_faults.append(f"{name} {shape[0]} {shape[1]} {state} at {shape[2]}")
            if shape[0] == "VIA12":
                via12_counted += 1
                x, y = shape[2]
                pins = new_pins if shape in new_shapes else old_pins
                enclosures = [(x + x1, y + y1, x + x2, y + y2) for x1, y1, x2, y2 in vias["VIA12"].get("M1", [])]
                if not enclosures:
                    raise SystemExit("FAIL read: VIA12 has no M1 rectangle in the LEF")
                covers = []
                for instance, pin in pins:
                    if instance == "PIN" or instance not in cells:
                        continue
                    macro = macros.get(cells[instance][0])
                    if macro is None or macro["size"] is None:
                        via12_faults.append(f"{name}: no LEF for {instance}")
                        continue
                    covers += [placed(box, cells[instance], macro["size"]) for box in macro["pins"].get(pin, [])]
                if any(uncovered(box, covers) for box in enclosures):
                    via12_faults.append(f"{name} VIA12 at {x / dbu:.3f} {y / dbu:.3f} reaches beyond its pin's M1")

    results.append(("changed nets", not outside,
                    f"{len(changed)} nets changed, all on the fix's list of {len(fix_nets)}" if not outside
                    else f"{len(outside)} outside the fix's list: {' '.join(sorted(set(outside))[:5])}"))
    results.append(("held layers", not held_faults,
                    f"changes only on {' '.join(sorted(layers_changed))}; every other layer and via the same"
                    if not held_faults else f"{len(held_faults)} changes: {'; '.join(held_faults[:5])}"))
    results.append(("M1 enclosures", not via12_faults,
                    f"{via12_counted} VIA12 added or taken out, each within the M1 of a pin on its net"
                    if not via12_faults else f"{len(via12_faults)} faults: {'; '.join(via12_faults[:5])}"))

    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
    failed = [name for name, passed, _ in results if not passed]
    print("MASK CHECK " + ("FAIL: " + ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
