#!/usr/bin/env python3
"""Holds the final layout's figures, written by check_layout.tcl, to the block's targets."""

import argparse
import os
import re
import shlex
import sys

import check_floorplan as floorplan

# Limits
# Clock trees, from the specification, section "Clocking and scan": insertion is judged at the slow
# corner, spread at every corner.
CLOCK_LIMITS = {
    "clk": {"insertion_ps": 350.0, "spread_ps": 80.0},
    "hclk": {"insertion_ps": 250.0, "spread_ps": 40.0},
}
INSERTION_CORNER = "slow"
CORNERS = ("slow", "fast")
SLVT_SHARE_LIMIT = 35.0
ASPECT_TOLERANCE = 0.02
HOLD_BUFFER_LIMIT = 5500
MACRO_COUNT = 12

# The 1.1 GHz grade of release 3.0 keeps the clk spread at 8% of its 909 ps period. Its
# insertion limits and the hclk tree's are those above.
GRADE_RELEASES = ("3.0",)
GRADE_SPREAD_PS = {"clk": 72.0}

# Spare cells and decap, from release 2.0 on, as the specification sets them in section "Spare
# cells and decoupling". A group's kinds are the suffixes of its instance names, each with its
# function and drive (the master's name without the flavour suffix).
SPARE_RELEASES = ("2.0", "2.1", "3.0")
USED_SPARE_RELEASES = ("2.1",)
SPARE_GROUP = {"inv0": "INVx2", "inv1": "INVx2", "nand2": "NAND2x1", "nor2": "NOR2x1", "and2": "AND2x2",
               "or2": "OR2x2", "ao22": "AO22x1", "xor2": "XOR2x1", "buf": "BUFx4", "flop": "SDFHx1",
               "tie": "TIELOx1"}
SPARE_FLAVOUR = "LVT"
SPARE_GROUPS_MIN = 75
SPARE_SHARE_PCT = (1.0, 2.0)
TIE_FANOUT_MAX = 20
TIE_DATA_INPUTS = 18
TIE_DISTANCE_MAX = 10.0
SPREAD_MAX_UM = 30.0
CHANNEL_SPREAD_MAX_UM = 55.0
DECAP_FF = {"DECAPx10": 5.42, "DECAPx6": 3.28, "DECAPx4": 2.22, "DECAPx2": 1.15, "DECAPx1": 0.57}
# The 1.1 GHz grade's decap amount is derived from its own power and given with --decap-target-pf
DECAP_TARGET_PF = 186.0
DECAP_STRETCH_SHARE_MAX = 0.75
DECAP_NEAR_FILL_MIN = 0.6
DECAP_SPREAD_SHARE_MAX = 0.75

# The spread share is printed to two decimals, and a figure that rounds to the limit passes.
DECAP_SPREAD_TOLERANCE = 0.005

# Hold buffer classes, as check_layout.tcl writes them
HOLD_CLASSES = ("scan", "shared", "untraced", "input_rf", "input_ring", "input_cred", "input_col",
                "input_axi", "input_ahb", "input_other", "outputs", "sram_inputs", "sram_outputs",
                "same_leaf", "across_leaves")
INPUT_CLASSES = tuple(name for name in HOLD_CLASSES if name.startswith("input_"))

MODE_SDC = {
    "base": ("constraints/alvine_exp.func.sdc", "constraints/alvine_exp.shift.sdc"),
    "eco": ("constraints/alvine_exp_eco.func.sdc", "constraints/alvine_exp.shift.sdc"),
}
GRADE_MODE_SDC = {
    "base": ("constraints/alvine_exp_fast.func.sdc", "constraints/alvine_exp.shift.sdc"),
    "eco": ("constraints/alvine_exp_fast_eco.func.sdc", "constraints/alvine_exp.shift.sdc"),
}

# The ECO revision moves the AXI4 pins to the east edge, below the color link. Every other rule
# is the base's.
ECO_PIN_CHANGES = {
    r"^col_": ("east", "color link, with the AXI4 pins below it"),
    r"^axi_": ("east", "AXI4 on the east edge below the color link"),
}
ECO_PIN_RULES = [(pattern, *ECO_PIN_CHANGES.get(pattern, (edge, label)))
                 for pattern, edge, label in floorplan.PIN_RULES]
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ReportError(ValueError):
    pass


# Report
NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
LINE_FORMS = {
    "cells": {
        "units": rf"units (\d+)",
        "die": rf"die ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})",
        "core": rf"core ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER})",
        "class": rf"class (\w+) (\d+) ({NUMBER})",
        "flavour": r"flavour (LVT|RVT|SLVT|unknown) (\d+)",
        "hold": rf"hold ({'|'.join(HOLD_CLASSES)}) (\d+)",
    },
    "ports": {
        "count": r"count (\d+)",
        "port": rf"port (\S+) (INPUT|OUTPUT|INOUT) (?:(unplaced)|(-?\d+) (-?\d+) (\S+))",
    },
    "clocks": {
        "parasitics": r"parasitics (extracted|spef \S+)",
        "clock": rf"clock (\w+) registers (\d+) missing (\d+)"
                 rf"(?: min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}) late_max ({NUMBER}))?",
        "leaves": rf"leaves ({'|'.join(INPUT_CLASSES)}) registers (\d+) missing (\d+)"
                  rf"(?: min ({NUMBER}) mean ({NUMBER}) max ({NUMBER}))?",
        "macros": r"macros (\d+)",
        "macro": rf"macro (\S+) (\w+) (?:(none)|({NUMBER})) writers (\d+) missing (\d+)(?: mean ({NUMBER}))?",
    },
    "spares": {
        "units": r"units (\d+)",
        "site": r"site (\d+) (\d+)",
        "spare": r"spare (spare_(\d+)_(\S+)) (\S+) (-?\d+) (-?\d+) (\d+) (\d+)"
                 r"((?: < \S+ (?:none -|(?:tie|port|register|macro|logic) \S+) \d+"
                 r"| > \S+ (?:open -|scan \S+|port \S+|loads \d+))*)",
        "tie": rf"tie (\S+) fanout (\d+) distance ({NUMBER})",
        "row": r"row (-?\d+) (-?\d+) (-?\d+)",
        "channel_row": r"channel_row (-?\d+) (-?\d+) (-?\d+)",
    },
    "spare_pins": {
        "input": r"input (spare_\d+_\S+) (\S+) net (\S+) driver (?:(tie|cell|port) (\S+)|(none) -)",
        "output": r"output (spare_\d+_\S+) (\S+) net (\S+) chain (\d+) (\S+) others (\d+)",
    },
    "decap": {
        "units": r"units (\d+)",
        "site": r"site (\d+) (\d+)",
        "master": rf"master (\S+) (\d+) ({NUMBER})",
        "first": r"first tree (\d+) port (\d+) ram (\d+)",
        "stretches": r"stretches (near|other|short) (\d+) sites (\d+) decap (\d+)",
        "largest": r"largest (?:(none)|(\d+) (\d+) (-?\d+) (-?\d+) (-?\d+))",
        "channels": r"channels (\d+)",
    },
}
SPARE_PIN = re.compile(r" < (\S+) (\S+) (\S+) (\d+)| > (\S+) (\S+) (\S+)")


def read_reports(paths, extra=()):
    """Sections by name, cells and ports once, clocks once for each corner, and the extra
    sections asked for."""
    sections = {}
    designs = set()
    for path in paths:
        with open(path) as handle:
            lines = handle.read().splitlines()
        current = None
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if current is None and words[0] == "design" and len(words) == 2:
                designs.add(words[1])
                continue
            if current is None:
                if words[0] != "begin" or len(words) != (3 if words[1:2] == ["clocks"] else 2) \
                        or words[1] not in LINE_FORMS:
                    raise ReportError(f"{where}: unparsed line outside a section: {line}")
                key = tuple(words[1:]) if words[1] == "clocks" else words[1]
                if key in sections:
                    raise ReportError(f"{where}: section {key} given twice")
                current = {"name": words[1], "key": key, "lines": []}
                continue
            if words == ["end", current["name"]]:
                sections[current["key"]] = current["lines"]
                current = None
                continue
            form = LINE_FORMS[current["name"]].get(words[0])
            match = re.fullmatch(form, line.strip()) if form else None
            if not match:
                raise ReportError(f"{where}: unparsed line in section {current['name']}: {line}")
            current["lines"].append((words[0], match.groups(), where))
        if current is not None:
            raise ReportError(f"{path}: section {current['name']} has no end")
    if len(designs) > 1:
        raise ReportError(f"reports of different layouts: {', '.join(sorted(designs))}")
    wanted = ["cells", "ports"] + [("clocks", corner) for corner in CORNERS] + list(extra)
    missing = [key for key in wanted if key not in sections]
    if missing:
        raise ReportError("missing sections: " + ", ".join(
            " ".join(key) if isinstance(key, tuple) else key for key in missing))
    return sections


def single(lines, kind):
    found = [groups for name, groups, _ in lines if name == kind]
    if len(found) != 1:
        raise ReportError(f"wanted one {kind} line, found {len(found)}")
    return found[0]


def cell_figures(lines):
    figures = {"class": {}, "flavour": {}, "hold": {}}
    for kind, groups, where in lines:
        if kind in ("units", "die", "core"):
            continue
        name = groups[0]
        if name in figures[kind]:
            raise ReportError(f"{where}: {kind} {name} given twice")
        if kind == "class":
            figures[kind][name] = (int(groups[1]), float(groups[2]))
        else:
            figures[kind][name] = int(groups[1])
    for kind, names in (("class", ("standard", "tap", "fill", "decap", "macro", "hold")),
                        ("flavour", ("LVT", "RVT", "SLVT", "unknown")),
                        ("hold", HOLD_CLASSES)):
        absent = [name for name in names if name not in figures[kind]]
        if absent:
            raise ReportError(f"no {kind} line for {', '.join(absent)}")
    return figures


# Checks
# The utilization target has no tolerance below it, because a lower figure means a larger die for
# every copy of the block. Above it the floorplan's tolerance applies.
def check_utilization(lines, figures, failures):
    x0, y0, x1, y1 = (float(value) for value in single(lines, "core"))
    units = int(single(lines, "units")[0])
    core = (x1 - x0) * (y1 - y0) / units / units
    classes = figures["class"]
    unknown = sorted(set(classes) - {"standard", "tap", "fill", "decap", "macro", "hold"})
    if unknown:
        failures.check("cell classes", False, f"cells of no known class: {', '.join(unknown)}")
    cells, taps, macros, hold = (classes[name][1] for name in ("standard", "tap", "macro", "hold"))
    target = floorplan.UTILIZATION_TARGET
    ceiling = target + floorplan.UTILIZATION_TOLERANCE
    final = 100 * (cells + taps + macros) / core
    without_hold = 100 * (cells - hold + taps + macros) / core
    failures.check("utilization", target <= final <= ceiling,
                   f"{final:.2f}% (cells {cells:.0f}, taps {taps:.0f}, macros {macros:.0f} um2 over a core of "
                   f"{core:.0f} um2), {without_hold:.2f}% without the {classes['hold'][0]} hold buffers "
                   f"({hold:.0f} um2); at least {target:.1f}% and at most {ceiling:.1f}%")


def check_flavours(figures, failures):
    flavours = figures["flavour"]
    standard = figures["class"]["standard"][0]
    total = sum(flavours.values())
    if total != standard or flavours["unknown"] or total == 0:
        failures.check("SLVT share", False,
                       f"{flavours['unknown']} cells of no known flavour, {total} counted against "
                       f"{standard} standard cells")
        return
    shares = {name: 100 * count / total for name, count in flavours.items()}
    failures.check("SLVT share", shares["SLVT"] <= SLVT_SHARE_LIMIT,
                   f"SLVT {shares['SLVT']:.1f}% ({flavours['SLVT']} of {total} standard cells, taps, fill "
                   f"and decap aside), at most {SLVT_SHARE_LIMIT:.0f}%; LVT {shares['LVT']:.1f}%, "
                   f"RVT {shares['RVT']:.1f}%")


def dictionary_key(name):
    """Order of Tcl's lsort -dictionary, by which the floorplan spreads a bus: case aside and
    embedded numbers compared as integers, so axi_wdata[2] comes before axi_wdata[10]."""
    parts = re.split(r"(\d+)", name)
    return [int(part) if index % 2 else part.lower() for index, part in enumerate(parts)], name


# ECO pin order
# The AXI4 pins stand on the east edge below the lowest color link pin, in dictionary order of
# their names from south to north, as the floorplan spreads every bus.
def check_eco_pins(pins, failures):
    axi = [(pin["placed"][1], name) for name, pin in pins.items() if name.startswith("axi_") and pin["placed"]]
    color = [pin["placed"][1] for name, pin in pins.items() if name.startswith("col_") and pin["placed"]]
    if not axi or not color:
        failures.check("AXI pin order", False, f"{len(axi)} placed AXI4 pins and {len(color)} color link pins")
        return
    lowest_color = min(color)
    above = sorted(name for y, name in axi if y >= lowest_color)
    by_height = [name for y, name in sorted(axi)]
    wanted = sorted(by_height, key=dictionary_key)
    shared = len(axi) - len({y for y, name in axi})
    faults = []
    if above:
        faults.append(f"{len(above)} at or above the lowest color link pin, such as {above[0]}")
    if shared:
        faults.append(f"{shared} share a height with another")
    if by_height != wanted:
        index = next(index for index, (have, want) in enumerate(zip(by_height, wanted)) if have != want)
        faults.append(f"pin {index + 1} from the south is {by_height[index]}, wanted {wanted[index]}")
    failures.check("AXI pin order", not faults,
                   f"{len(axi)} AXI4 pins below the color link, south to north in dictionary order"
                   if not faults else "; ".join(faults))


def check_outline(cell_lines, port_lines, revision, failures):
    units = int(single(cell_lines, "units")[0])
    die = tuple(int(float(value)) for value in single(cell_lines, "die"))
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    ratio = width / height
    wanted = floorplan.ASPECT_RATIO
    failures.check("outline", abs(ratio / wanted - 1) <= ASPECT_TOLERANCE and width > height,
                   f"die {width:.2f} x {height:.2f} um, ratio {ratio:.3f} against {wanted:.1f} within "
                   f"{100 * ASPECT_TOLERANCE:.0f}%, long edges {'north and south' if width > height else 'east and west'}")

    count = int(single(port_lines, "count")[0])
    pins = {}
    for kind, groups, where in port_lines:
        if kind != "port":
            continue
        name, direction, unplaced, x, y, layer = groups
        pins[name] = {"direction": direction, "layer": layer,
                      "placed": None if unplaced else (int(x), int(y))}
    if len(pins) != count:
        failures.check("pin sides", False, f"{len(pins)} ports listed of {count}")
        return
    rules = ECO_PIN_RULES if revision == "eco" else floorplan.PIN_RULES
    floorplan.check_pins({"units": units, "die": die, "pins": pins}, failures, rules)
    if revision == "eco":
        check_eco_pins(pins, failures)


def clock_figures(lines):
    clocks = {}
    macros = {}
    leaves = {}
    for kind, groups, where in lines:
        if kind == "clock":
            name, registers, missing, *figures = groups
            if name in clocks:
                raise ReportError(f"{where}: clock {name} given twice")
            clocks[name] = {"registers": int(registers), "missing": int(missing),
                            "figures": None if figures[0] is None else [float(value) for value in figures]}
        elif kind == "macro":
            pin, clock, none, arrival, writers, missing, mean = groups
            if pin in macros:
                raise ReportError(f"{where}: macro pin {pin} given twice")
            macros[pin] = {"clock": clock, "arrival": None if none else float(arrival),
                           "writers": int(writers), "missing": int(missing),
                           "mean": None if mean is None else float(mean)}
        elif kind == "leaves":
            name, registers, missing, *figures = groups
            if name in leaves:
                raise ReportError(f"{where}: leaves of {name} given twice")
            if (int(registers) > 0) != (figures[0] is not None):
                raise ReportError(f"{where}: figures do not match the register count")
            leaves[name] = {"registers": int(registers), "missing": int(missing),
                            "figures": None if figures[0] is None else [float(value) for value in figures]}
    absent = [name for name in INPUT_CLASSES if name not in leaves]
    if absent:
        raise ReportError(f"no leaves line for {', '.join(absent)}")
    expected = int(single(lines, "macros")[0])
    return clocks, macros, leaves, expected


# SRAM clocks
# The specification, section "Clocking and scan", clocks every SRAM ahead of its channel
# registers, so that the write hold of its typical-only view needs few buffers. Each SRAM clock
# pin must arrive before the mean clock arrival of its writers, the registers behind its input
# pins, at every corner.
def check_macro_clocks(corner, clocks, macros, expected, failures):
    name = f"SRAM clocks {corner}"
    faults = []
    offsets = []
    if expected != MACRO_COUNT or len(macros) != expected:
        faults.append(f"{len(macros)} of {expected} macro clock pins listed, {MACRO_COUNT} macros expected")
    for pin, macro in sorted(macros.items()):
        label = pin.split("/")[-2]
        if macro["clock"] not in clocks:
            faults.append(f"{label} is on {macro['clock']}, which has no register arrivals")
        elif macro["arrival"] is None:
            faults.append(f"{label} has no clock arrival")
        elif macro["writers"] == 0 or macro["missing"] or macro["mean"] is None:
            faults.append(f"{label} has {macro['writers']} writers with an arrival, {macro['missing']} without")
        else:
            offsets.append((macro["mean"] - macro["arrival"], label))
    offsets.sort()
    late = [f"{label} {early:.1f}" for early, label in offsets if early <= 0]
    if late:
        faults.append(f"not ahead of their writers (ps): {', '.join(late)}")
    listing = ", ".join(f"{label} {early:.1f}" for early, label in offsets)
    summary = (f"{len(offsets)} SRAM clock pins {offsets[0][0]:.1f} to {offsets[-1][0]:.1f} ps ahead of their "
               f"writers' mean arrival, each to be above 0: {listing}" if offsets else "no SRAM clock pin timed")
    failures.check(name, not faults, summary if not faults else "; ".join(faults) + f"; {summary}")


# Capture registers behind the hold buffers on input ports, against their clock's mean arrival.
# Reported only, to show the cause; a class with buffers but no register arrival fails.
def report_capture_leaves(corner, leaves, hold, failures):
    faults = []
    parts = []
    for name in INPUT_CLASSES:
        entry = leaves[name]
        if entry["missing"] or (hold[name] > 0) != (entry["registers"] > 0):
            faults.append(f"{name} has {hold[name]} hold buffers, {entry['registers']} capture registers with "
                          f"an arrival and {entry['missing']} without")
        if entry["figures"]:
            low, mean, high = entry["figures"]
            parts.append(f"{name[len('input_'):]} {entry['registers']} registers {low:+.1f} / {mean:+.1f} / "
                         f"{high:+.1f}")
    failures.check(f"hold capture leaves {corner}", not faults,
                   "; ".join(faults) if faults else
                   "capture registers of input port hold buffers, min / mean / max ps from their clock's mean "
                   "arrival (reported only): " + (", ".join(parts) if parts else "none"))


def check_clocks(sections, hold, clock_limits, failures):
    for corner in CORNERS:
        lines = sections[("clocks", corner)]
        parasitics = single(lines, "parasitics")[0]
        clocks, macros, leaves, expected = clock_figures(lines)
        for clock, limits in clock_limits.items():
            name = f"clock {clock} {corner}"
            tree = clocks.get(clock)
            if tree is None or tree["figures"] is None or tree["missing"] or tree["registers"] == 0:
                failures.check(name, False, "no register arrivals" if tree is None else
                               f"{tree['registers']} registers with an arrival, {tree['missing']} without")
                continue
            low, mean, high, late = tree["figures"]
            spread = high - low
            passed = spread <= limits["spread_ps"]
            detail = (f"{tree['registers']} registers, insertion min {low:.1f} mean {mean:.1f} max {high:.1f} ps "
                      f"(late {late:.1f}), spread {spread:.1f} ps of at most {limits['spread_ps']:.0f}")
            if corner == INSERTION_CORNER:
                passed = passed and high <= limits["insertion_ps"]
                detail += f", insertion at most {limits['insertion_ps']:.0f}"
            failures.check(name, passed, f"{detail}; {parasitics}")

        unknown = sorted(set(clocks) - set(clock_limits))
        if unknown:
            failures.check(f"clocks {corner}", False, f"clocks without limits: {', '.join(unknown)}")
        check_macro_clocks(corner, {name: tree for name, tree in clocks.items() if tree["figures"]},
                           macros, expected, failures)
        report_capture_leaves(corner, leaves, hold, failures)


# Hold buffers by class
# The total is held to the budget. The classes say where the buffers sit and why, and every buffer
# must have been traced to one of them.
HOLD_LABELS = {
    "scan": "scan shift (SI pins only)",
    "shared": "shared by two classes",
    "untraced": "untraced",
    "outputs": "to output ports",
    "sram_inputs": "into SRAM inputs",
    "sram_outputs": "from SRAM outputs",
    "same_leaf": "register to register on one leaf",
    "across_leaves": "register to register across leaves or gated branches",
}


def check_hold_buffers(figures, failures):
    total = figures["class"]["hold"][0]
    hold = figures["hold"]
    counted = sum(hold.values())
    inputs = ", ".join(f"{name[len('input_'):]} {hold[name]}" for name in INPUT_CLASSES)
    breakdown = (f"input ports {sum(hold[name] for name in INPUT_CLASSES)} ({inputs}), "
                 + ", ".join(f"{HOLD_LABELS[name]} {hold[name]}" for name in HOLD_CLASSES
                             if name in HOLD_LABELS))
    if total == 0 or counted != total or hold["untraced"]:
        failures.check("hold buffers", False,
                       f"{total} named as hold repair names them, {counted} in classes, {hold['untraced']} "
                       f"not traced to a register or port at both ends; {breakdown}")
        return
    failures.check("hold buffers", total <= HOLD_BUFFER_LIMIT,
                   f"{total} of at most {HOLD_BUFFER_LIMIT}: {breakdown}")


# Clock-path slew
# The check measures nothing, so it fails once the constraints limit slew on a clock path.
def tcl_commands(text):
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        for command in line.split(";"):
            if command.strip():
                yield number, command.strip()


def shown_path(path):
    inside = os.path.relpath(path, REPOSITORY)
    return path if inside.startswith("..") else inside


def clock_path_limits(paths, failures):
    pending = list(paths)
    read = []
    limits = []
    unresolved = []
    while pending:
        path = pending.pop(0)
        full = path if os.path.isabs(path) else os.path.join(REPOSITORY, path)
        if full in read:
            continue
        try:
            with open(full) as handle:
                text = handle.read()
        except OSError as error:
            unresolved.append(f"{path}: {error.strerror}")
            continue
        read.append(full)
        for number, command in tcl_commands(text):
            try:
                words = shlex.split(command, posix=True)
            except ValueError:
                words = command.split()
            if words[0] == "source":
                if len(words) != 2 or "$" in words[1] or "[" in words[1]:
                    unresolved.append(f"{path}:{number}: source that cannot be followed: {command}")
                else:
                    pending.append(words[1])
            elif "set_max_transition" in words:
                on_clocks = re.search(r"get_clocks|all_clocks", command) and "-data_path" not in words
                if "-clock_path" in words or on_clocks:
                    limits.append(f"{shown_path(full)}:{number}")
    shown = ", ".join(shown_path(path) for path in read)
    if unresolved:
        failures.check("clock-path slew", False, "constraints not read: " + "; ".join(unresolved))
    elif limits:
        failures.check("clock-path slew", False,
                       f"a clock-path slew limit is set ({', '.join(limits)}) but this check does not measure "
                       "clock-path slew; the slew at every clock tree pin must be measured at each corner and mode")
    else:
        failures.check("clock-path slew", True,
                       f"not measured, because no constraint limits slew on a clock path ({len(read)} files read: "
                       f"{shown})")


# Spare cells
def master_parts(master):
    """Function and drive of a kit master, and its flavour."""
    match = re.fullmatch(r"(\w+?)_ASAP7_75t_(L|R|SL)", master)
    if not match:
        return master, "unknown"
    return match.group(1), {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(2)]


def spare_figures(lines):
    spares = {}
    ties = {}
    rows = []
    channel_rows = []
    for kind, groups, where in lines:
        if kind == "spare":
            name, group, spare_kind, master, x, y, width, height, pins = groups
            if name in spares:
                raise ReportError(f"{where}: spare {name} given twice")
            inputs = {}
            outputs = {}
            for match in SPARE_PIN.finditer(pins):
                pin, source, driver, passed, output, end, load = match.groups()
                if output is not None:
                    pin = output
                if pin in inputs or pin in outputs:
                    raise ReportError(f"{where}: pin {pin} of {name} given twice")
                if output is None:
                    inputs[pin] = (source, driver, int(passed))
                else:
                    outputs[pin] = (end, load)
            spares[name] = {"group": int(group), "kind": spare_kind, "master": master,
                            "box": tuple(int(value) for value in (x, y, width, height)),
                            "inputs": inputs, "outputs": outputs}
        elif kind == "tie":
            name, fanout, distance = groups
            if name in ties:
                raise ReportError(f"{where}: tie {name} given twice")
            ties[name] = (int(fanout), float(distance))
        elif kind == "row":
            rows.append(tuple(int(value) for value in groups))
        elif kind == "channel_row":
            channel_rows.append(tuple(int(value) for value in groups))
    tie_cells = {name for name, spare in spares.items() if spare["master"].startswith("TIE")}
    if tie_cells != set(ties):
        raise ReportError("tie lines do not match the spare tie cells: "
                          + ", ".join(sorted(tie_cells ^ set(ties))[:5]))
    if not rows:
        raise ReportError("no row in the spares section")
    return {"units": int(single(lines, "units")[0]), "site": tuple(int(value) for value in single(lines, "site")),
            "spares": spares, "ties": ties, "rows": rows, "channel_rows": channel_rows}


def listed(faults, shown=5):
    return "; ".join(faults[:shown]) + (f"; and {len(faults) - shown} more" if len(faults) > shown else "")


def spare_groups(spares):
    groups = {}
    for name, spare in spares.items():
        groups.setdefault(spare["group"], {})[spare["kind"]] = name
    return groups


# A group is complete when it has every kind of the table, right or wrong in master
def check_spare_count(spares, standard, failures):
    groups = spare_groups(spares)
    complete = [group for group, kinds in groups.items() if set(SPARE_GROUP) <= set(kinds)]
    share = 100 * len(spares) / standard if standard else 0.0
    low, high = SPARE_SHARE_PCT
    failures.check("spare groups", len(complete) >= SPARE_GROUPS_MIN and low <= share <= high,
                   f"{len(complete)} complete groups of {len(groups)}, at least {SPARE_GROUPS_MIN}; {len(spares)} "
                   f"spare cells, {share:.2f}% of {standard} standard cells, at least {low:.0f}% and at most "
                   f"{high:.0f}%")


def check_spare_mix(spares, failures):
    faults = []
    groups = spare_groups(spares)
    for group, kinds in sorted(groups.items()):
        missing = [kind for kind in SPARE_GROUP if kind not in kinds]
        extra = sorted(set(kinds) - set(SPARE_GROUP))
        wrong = [f"{kind} {master_parts(spares[name]['master'])[0]}" for kind, name in sorted(kinds.items())
                 if kind in SPARE_GROUP and master_parts(spares[name]["master"])[0] != SPARE_GROUP[kind]]
        if missing:
            faults.append(f"group {group} lacks {' '.join(missing)}")
        if extra:
            faults.append(f"group {group} has {' '.join(extra)} beyond the table")
        if wrong:
            faults.append(f"group {group} holds {', '.join(wrong)}")
    table = ", ".join(f"{kind} {function}" for kind, function in SPARE_GROUP.items())
    failures.check("spare mix", bool(groups) and not faults,
                   listed(faults) if faults else f"each of {len(groups)} groups holds exactly {table}")


def check_spare_flavour(spares, failures):
    flavours = {}
    for name, spare in sorted(spares.items()):
        flavours.setdefault(master_parts(spare["master"])[1], []).append(name)
    others = [f"{len(names)} {flavour} such as {names[0]}" for flavour, names in sorted(flavours.items())
              if flavour != SPARE_FLAVOUR]
    failures.check("spare flavour", bool(spares) and not others,
                   f"{'; '.join(others)}; every spare must be {SPARE_FLAVOUR}" if others else
                   f"{len(spares)} spare cells, all {SPARE_FLAVOUR}")


# Spare connections
# Data inputs sit on the group's own tie cell with no cell between. The flop's clock, scan enable
# and scan input are traced through buffers, inverters and clock gates to the clk port, the
# scan_en port and a register or scan_in port. Its output goes to the next SI pin or a scan_out
# port through buffers only.
FLOP_PINS = {"CLK", "D", "SE", "SI"}


def data_input(spare, pin):
    return spare["kind"] != "flop" or pin not in FLOP_PINS - {"D"}


def free_spare_faults(name, spare):
    """Faults of a spare against the state that release 2.0 leaves it in, and its data input count."""
    faults = []
    data_inputs = 0
    own = f"spare_{spare['group']}_tie"
    flop = spare["kind"] == "flop"
    absent = sorted(FLOP_PINS - set(spare["inputs"])) if flop else []
    if spare["kind"] != "tie" and (absent or not spare["inputs"] or not spare["outputs"]):
        faults.append(f"{name} has {len(spare['inputs'])} inputs and {len(spare['outputs'])} outputs"
                      + (f", no {' '.join(absent)}" if absent else ""))
    for pin, (source, driver, passed) in sorted(spare["inputs"].items()):
        if flop and pin == "CLK":
            right = (source, driver) == ("port", "clk")
        elif flop and pin == "SE":
            right = (source, driver) == ("port", "scan_en")
        elif flop and pin == "SI":
            right = source == "register" or (source == "port" and driver.startswith("scan_in"))
        else:
            right = (source, driver, passed) == ("tie", own, 0)
            data_inputs += 1
        if not right:
            faults.append(f"{name} {pin} is on {source} {driver} through {passed} cells")
    for pin, (end, load) in sorted(spare["outputs"].items()):
        if spare["kind"] == "tie":
            continue
        if flop:
            right = end == "scan" or (end == "port" and load.startswith("scan_out"))
        else:
            right = end == "open"
        if not right:
            faults.append(f"{name} {pin} drives {end} {load}")
    return faults, data_inputs


def check_spare_ties(spares, ties, failures):
    faults = []
    driven = {name: 0 for name in ties}
    data_inputs = 0
    for name, spare in sorted(spares.items()):
        found, count = free_spare_faults(name, spare)
        faults += found
        data_inputs += count
        for source, driver, passed in spare["inputs"].values():
            if source == "tie" and passed == 0 and driver in driven:
                driven[driver] += 1
    for name, (fanout, distance) in sorted(ties.items()):
        if fanout > TIE_FANOUT_MAX or distance > TIE_DISTANCE_MAX:
            faults.append(f"{name} drives {fanout} pins up to {distance:.2f} um away")
        if fanout != driven[name]:
            faults.append(f"{name} drives {fanout} pins, {driven[name]} of them spare inputs")
    widest = max((fanout for fanout, distance in ties.values()), default=0)
    farthest = max((distance for fanout, distance in ties.values()), default=0.0)
    limits = f"at most {TIE_FANOUT_MAX} pins within {TIE_DISTANCE_MAX:.1f} um a tie"
    failures.check("spare ties", bool(ties) and not faults,
                   f"{listed(faults)}; {limits}" if faults else
                   f"{data_inputs} data inputs on their own group's tie, flop clocks on clk, scan enables on "
                   f"scan_en, flops on the scan chains, gate outputs open; {len(ties)} ties drive up to {widest} "
                   f"pins, the farthest {farthest:.2f} um away, {limits}")


# Used spares
# Release 2.1 takes spares out of their ties and wires them into the logic, without moving a cell.
# Its fix stage lists the spares that it used (instance, kind and the fix's own gate name), and
# every spare that the list leaves out must still be as release 2.0 left it.
def spare_pin_figures(lines, spares):
    pins = {}
    for kind, groups, where in lines:
        if kind == "input":
            name, pin, net, driver_kind, driver, none = groups
            entry = (net, none or driver_kind, "-" if none else driver)
        else:
            name, pin, net, chain, first, others = groups
            entry = (net, int(chain), first, int(others))
        side = pins.setdefault(name, {"inputs": {}, "outputs": {}})[f"{kind}s"]
        if pin in side:
            raise ReportError(f"{where}: pin {pin} of {name} given twice")
        side[pin] = entry
    for name, spare in spares.items():
        have = pins.get(name, {"inputs": {}, "outputs": {}})
        for side in ("inputs", "outputs"):
            if set(have[side]) != set(spare[side]):
                raise ReportError(f"the {side} of {name} differ between the spares and spare_pins sections")
    extra = sorted(set(pins) - set(spares))
    if extra:
        raise ReportError(f"spare_pins section lists cells that the spares section does not: {', '.join(extra[:5])}")
    return pins


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read_used_spares(path):
    """Kind and gate name of each spare in the list, and the faults of the list itself."""
    used = {}
    faults = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 3:
            faults.append(f"line {number} is not an instance, a kind and a gate: {line.strip()}")
        elif words[0] in used:
            faults.append(f"line {number} lists {words[0]} again")
        else:
            used[words[0]] = (words[1], words[2])
    return used, faults


def check_spare_list(path, spares, failures):
    """Names of the listed spares that the layout holds, or None when the list cannot be read."""
    if path is None:
        failures.check("spare list", False, "no list of used spares given (--used-spares)")
        return None
    try:
        used, faults = read_used_spares(path)
    except OSError as error:
        failures.check("spare list", False, f"{path} not read: {error.strerror}")
        return None
    if not used and not faults:
        faults.append("the list names no spare")
    for name, (kind, gate) in sorted(used.items()):
        if name not in spares:
            faults.append(f"{name} ({gate}) is not a spare cell of the layout")
        elif kind == "tie" or spares[name]["kind"] == "tie":
            faults.append(f"{name} ({gate}) is a tie cell, not a spare to use")
        elif kind != spares[name]["kind"]:
            faults.append(f"{name} ({gate}) is listed as {kind}, but the cell is the group's "
                          f"{spares[name]['kind']} ({master_parts(spares[name]['master'])[0]})")
    kinds = [spares[name]["kind"] for name in used if name in spares]
    flops = kinds.count("flop")
    summary = (f"{counted(len(used), 'used spare')} listed in {shown_path(os.path.abspath(path))}, "
               f"{counted(len(used) - flops, 'gate')} and {counted(flops, 'flop')} ("
               + ", ".join(f"{kind} {kinds.count(kind)}" for kind in SPARE_GROUP if kind in kinds) + ")")
    failures.check("spare list", not faults,
                   f"{listed(faults)}; {summary}" if faults else f"{summary}, each a spare cell of its listed kind")
    return {name for name in used if name in spares and spares[name]["kind"] != "tie"}


def input_faults(name, pin, spare, pins):
    """Faults of a data input that a fix has wired: it must have a net with a driver of its own and
    trace back to the logic or a port, not to a tie."""
    net, driver_kind, driver = pins[name]["inputs"][pin]
    source, origin, passed = spare["inputs"][pin]
    if net == "-":
        return [f"{name} {pin} is unconnected"]
    if driver_kind == "tie":
        return [f"{name} {pin} is on tie {driver}"]
    if driver_kind == "none":
        return [f"{name} {pin} is on net {net}, which has no driver"]
    if source in ("tie", "none"):
        return [f"{name} {pin} traces back to {source} {origin} through {passed} cells"]
    return []


def check_used_spares(used, spares, pins, failures):
    faults = []
    gates = flops = new_loads = 0
    for name in sorted(used):
        spare = spares[name]
        connected = pins[name]
        if spare["kind"] == "flop":
            flops += 1
            for pin, (source, driver, passed) in sorted(spare["inputs"].items()):
                if pin == "CLK" and (source, driver) != ("port", "clk"):
                    faults.append(f"{name} CLK is on {source} {driver} through {passed} cells, not on clk")
                elif pin == "SE" and (source, driver) != ("port", "scan_en"):
                    faults.append(f"{name} SE is on {source} {driver} through {passed} cells, not on scan_en")
                elif pin == "SI" and not (source == "register" or (source == "port" and driver.startswith("scan_in"))):
                    faults.append(f"{name} SI is on {source} {driver} through {passed} cells, off the scan chain")
                elif data_input(spare, pin):
                    faults += input_faults(name, pin, spare, pins)
            for pin, (net, chain, first, others) in sorted(connected["outputs"].items()):
                if not chain:
                    faults.append(f"{name} {pin} has left the scan chain")
                if not others:
                    faults.append(f"{name} {pin} drives no load beside the scan chain")
                new_loads += others
        else:
            gates += 1
            for pin in sorted(spare["inputs"]):
                faults += input_faults(name, pin, spare, pins)
            for pin, (net, chain, first, others) in sorted(connected["outputs"].items()):
                if chain + others == 0:
                    faults.append(f"{name} {pin} drives nothing" + (" (unconnected)" if net == "-" else ""))
        if not spare["inputs"] or not connected["outputs"]:
            faults.append(f"{name} has {len(spare['inputs'])} inputs and {len(connected['outputs'])} outputs")
    failures.check("used spares", bool(used) and not faults,
                   listed(faults) if faults else
                   f"{counted(gates, 'used gate')} and {counted(flops, 'used flop')}: every data input driven by the logic or a port, none "
                   f"on a tie or open, every output loaded; flop clocks on clk, scan enables on scan_en, scan inputs "
                   f"and outputs still on the chains, with {new_loads} new loads")


def check_free_spares(used, spares, failures):
    faults = []
    free = data_inputs = 0
    for name, spare in sorted(spares.items()):
        if name in used or spare["kind"] == "tie":
            continue
        free += 1
        found, count = free_spare_faults(name, spare)
        faults += found
        data_inputs += count
    failures.check("free spares", free > 0 and not faults,
                   listed(faults) if faults else
                   f"{free} spares not listed as used, as release 2.0 left them: {data_inputs} data inputs on their "
                   f"own group's tie, flop clocks on clk, scan enables on scan_en, flops on the scan chains, gate "
                   f"outputs open")


def check_spare_inputs(spares, pins, failures):
    faults = []
    count = 0
    for name in sorted(spares):
        for pin, (net, driver_kind, driver) in sorted(pins[name]["inputs"].items()):
            count += 1
            if net == "-":
                faults.append(f"{name} {pin} is unconnected")
            elif driver_kind == "none":
                faults.append(f"{name} {pin} is on net {net}, which has no driver")
    failures.check("spare inputs", count > 0 and not faults,
                   listed(faults) if faults else
                   f"every one of the {count} inputs of the {len(spares)} spare cells is on a net with a driver")


# A tie drives exactly the data inputs of its own group's free spares: the 18 of a group less those
# that the fix cut. Whether every free input is still on it is the free spares' check.
def check_tie_fanout(used, spares, ties, pins, failures):
    faults = []
    on_tie = {name: [] for name in ties}
    group_inputs = {}
    for name, spare in spares.items():
        for pin, (net, driver_kind, driver) in pins[name]["inputs"].items():
            if driver_kind == "tie" and driver in on_tie:
                on_tie[driver].append((name, pin))
            if data_input(spare, pin):
                group_inputs[spare["group"]] = group_inputs.get(spare["group"], 0) + 1
    cut_total = 0
    for tie, (fanout, distance) in sorted(ties.items()):
        group = spares[tie]["group"]
        own = [(name, pin) for name, pin in on_tie[tie]
               if spares[name]["group"] == group and data_input(spares[name], pin)]
        cut_total += group_inputs.get(group, 0) - len(own)
        wrong = [f"{name} {pin}" for name, pin in sorted(on_tie[tie])
                 if (name, pin) not in own or name in used]
        if wrong:
            faults.append(f"{tie} drives {', '.join(wrong)}, not a data input of its group's free spares")
        if fanout != len(on_tie[tie]):
            faults.append(f"{tie} drives {fanout} pins, {len(on_tie[tie])} of them spare inputs")
        if group_inputs.get(group, 0) != TIE_DATA_INPUTS:
            faults.append(f"group {group} has {group_inputs.get(group, 0)} data inputs, not {TIE_DATA_INPUTS}")
        if fanout > TIE_FANOUT_MAX or distance > TIE_DISTANCE_MAX:
            faults.append(f"{tie} drives {fanout} pins up to {distance:.2f} um away")
    widest = max((fanout for fanout, distance in ties.values()), default=0)
    farthest = max((distance for fanout, distance in ties.values()), default=0.0)
    limits = f"at most {TIE_FANOUT_MAX} pins within {TIE_DISTANCE_MAX:.1f} um a tie"
    failures.check("tie fanout", bool(ties) and not faults,
                   f"{listed(faults)}; {limits}" if faults else
                   f"{len(ties)} ties drive {sum(fanout for fanout, distance in ties.values())} pins, exactly the data "
                   f"inputs of their own group's free spares, {TIE_DATA_INPUTS} a group less the {cut_total} cut "
                   f"from them; the widest drives {widest}, the farthest pin {farthest:.2f} um away, {limits}")


def farthest_site(points, rows, site_width, half_height):
    """Largest Manhattan distance from a row site to the nearest point, and where it is. Each row
    is measured exactly between its first and last site centres, which bounds every site on it.
    Along a row the distance is the lower envelope of one V per point; points under another's V
    drop out, and the maxima lie between neighbours of the envelope or at the row's ends."""
    points = sorted(points)
    by_height = {}
    for x0, x1, y in rows:
        by_height.setdefault(y + half_height, []).append((x0 + site_width / 2, x1 - site_width / 2))
    best = (-1.0, 0.0, 0.0)
    for centre, stretches in by_height.items():
        depths = [abs(y - centre) for x, y in points]
        keep = [True] * len(points)
        reach = float("inf")
        for index, (x, y) in enumerate(points):
            if index:
                reach += x - points[index - 1][0]
            keep[index] = depths[index] < reach
            reach = min(reach, depths[index])
        reach = float("inf")
        for index in reversed(range(len(points))):
            if index < len(points) - 1:
                reach += points[index + 1][0] - points[index][0]
            keep[index] = keep[index] and depths[index] <= reach
            reach = min(reach, depths[index])
        envelope = [(x, depth) for (x, y), depth, kept in zip(points, depths, keep) if kept]
        peaks = [((right - left + depth_left + depth_right) / 2, (left + right + depth_right - depth_left) / 2)
                 for (left, depth_left), (right, depth_right) in zip(envelope, envelope[1:])]
        for start, end in stretches:
            for x in (start, end):
                distance = min(depth + abs(x - point) for point, depth in envelope)
                best = max(best, (distance, x, centre))
            for distance, x in peaks:
                if start < x < end:
                    best = max(best, (distance, x, centre))
    return best


def check_spare_spread(figures, failures):
    units = figures["units"]
    site_width, site_height = figures["site"]
    faults = []
    parts = []
    for kind in SPARE_GROUP:
        points = [(x + width / 2, y + height / 2) for x, y, width, height in
                  (spare["box"] for spare in figures["spares"].values() if spare["kind"] == kind)]
        if not points:
            faults.append(kind)
            continue
        measured = []
        for rows, limit in ((figures["rows"], SPREAD_MAX_UM), (figures["channel_rows"], CHANNEL_SPREAD_MAX_UM)):
            if not rows:
                continue
            distance, x, y = farthest_site(points, rows, site_width, site_height / 2)
            distance /= units
            measured.append(f"{distance:.1f} at ({x / units:.2f}, {y / units:.2f})")
            if distance > limit:
                faults.append(kind)
        parts.append(f"{kind} {' and '.join(measured)}")
    failures.check("spare spread", not faults,
                   (f"over the limit or missing: {', '.join(sorted(set(faults)))}; " if faults else "")
                   + f"farthest row site from a spare of each kind, Manhattan from the cell centre, at most "
                   f"{SPREAD_MAX_UM:.1f} um outside the ring channels"
                   + (f" and {CHANNEL_SPREAD_MAX_UM:.1f} um in them" if figures["channel_rows"] else "")
                   + ": " + ", ".join(parts))


# The fix moves no cell, so the spread of every spare is judged as in release 2.0. The spread of
# the spares still free is what a later fix can count on, and it is only reported.
def report_free_spread(figures, used, failures):
    units = figures["units"]
    site_width, site_height = figures["site"]
    parts = []
    for kind in SPARE_GROUP:
        if kind == "tie":
            continue
        points = [(x + width / 2, y + height / 2) for x, y, width, height in
                  (spare["box"] for name, spare in figures["spares"].items()
                   if spare["kind"] == kind and name not in used)]
        if not points:
            parts.append(f"{kind} none free")
            continue
        measured = []
        for rows in (figures["rows"], figures["channel_rows"]):
            if rows:
                distance, x, y = farthest_site(points, rows, site_width, site_height / 2)
                measured.append(f"{distance / units:.1f} at ({x / units:.2f}, {y / units:.2f})")
        parts.append(f"{kind} {' and '.join(measured)}")
    failures.check("free spare spread", True,
                   f"reported only, not judged: farthest row site from a free spare of each kind, Manhattan from the "
                   f"cell centre, outside the ring channels" + (" and in them" if figures["channel_rows"] else "")
                   + f", with the {len(used)} used spares left out: " + ", ".join(parts))


# Decap
def decap_figures(lines):
    figures = {"units": int(single(lines, "units")[0]),
               "site": tuple(int(value) for value in single(lines, "site")),
               "first": tuple(int(value) for value in single(lines, "first")),
               "largest": single(lines, "largest"),
               "channels": int(single(lines, "channels")[0]),
               "masters": {}, "stretches": {}}
    for kind, groups, where in lines:
        if kind == "master":
            if groups[0] in figures["masters"]:
                raise ReportError(f"{where}: decap master {groups[0]} given twice")
            figures["masters"][groups[0]] = (int(groups[1]), float(groups[2]))
        elif kind == "stretches":
            if groups[0] in figures["stretches"]:
                raise ReportError(f"{where}: {groups[0]} stretches given twice")
            figures["stretches"][groups[0]] = tuple(int(value) for value in groups[1:])
    absent = [name for name in ("near", "other", "short") if name not in figures["stretches"]]
    if absent:
        raise ReportError(f"no stretches line for {', '.join(absent)}")
    return figures


def check_decap_amount(figures, target, failures):
    femtofarads = 0.0
    faults = []
    parts = []
    by_size = sorted(figures["masters"].items(), key=lambda item: -DECAP_FF.get(master_parts(item[0])[0], 0))
    for name, (count, area) in by_size:
        function = master_parts(name)[0]
        if function not in DECAP_FF:
            faults.append(f"{count} {name} of no known capacitance")
            continue
        femtofarads += count * DECAP_FF[function]
        parts.append(f"{count} {name}")
    cells = sum(count for count, area in figures["masters"].values())
    area = sum(area for count, area in figures["masters"].values())
    picofarads = femtofarads / 1000
    shown = f"{target:.1f}" if round(target, 1) == target else f"{target}"
    detail = (f"{picofarads:.2f} pF of at least {shown} in {cells} cells of {area:.0f} um2 "
              f"({', '.join(parts) if parts else 'none'})")
    failures.check("decap amount", not faults and picofarads >= target,
                   f"{'; '.join(faults)}; {detail}" if faults else detail)


# Decap placement
# Every decap site must lie in a free stretch. No stretch of 4 sites or more is filled beyond its
# share, so that buffers of a later fix still find room, the stretches near the first places are
# filled to their minimum on the whole, and the rest stay at the spread share.
def check_decap_placement(figures, revision, failures):
    units = figures["units"]
    site_width, site_height = figures["site"]
    stretches = figures["stretches"]
    faults = []
    area = sum(area for count, area in figures["masters"].values())
    cell_sites = round(area * units * units / (site_width * site_height))
    stretch_sites = sum(decap for count, sites, decap in stretches.values())
    if cell_sites != stretch_sites:
        faults.append(f"decap cells take {cell_sites} sites, the free stretches hold {stretch_sites}")
    tree, ports, rams = figures["first"]
    if not (tree and ports and rams):
        faults.append(f"first places found: {tree} clock drivers, {ports} port registers, {rams} burst RAMs")

    shares = {}
    for name in ("near", "other"):
        count, sites, decap = stretches[name]
        if sites == 0:
            faults.append(f"no {name} stretch")
        shares[name] = decap / sites if sites else 0.0
    if shares["near"] < DECAP_NEAR_FILL_MIN:
        faults.append(f"near the first places {shares['near']:.2f}, at least {DECAP_NEAR_FILL_MIN:.2f}")
    if shares["other"] > DECAP_SPREAD_SHARE_MAX + DECAP_SPREAD_TOLERANCE:
        faults.append(f"elsewhere {shares['other']:.2f}, at most {DECAP_SPREAD_SHARE_MAX:.2f}")

    none, decap, sites, x0, x1, y = figures["largest"]
    if none:
        faults.append("no stretch of 4 sites or more")
        largest = "none"
    else:
        decap, sites = int(decap), int(sites)
        if decap > DECAP_STRETCH_SHARE_MAX * sites + 1e-9 and revision == "base":
            faults.append(f"a stretch {decap / sites:.2f} filled, at most {DECAP_STRETCH_SHARE_MAX:.2f}")
        largest = (f"{decap / sites:.2f} ({decap} of {sites} sites from x {int(x0) / units:.2f} to "
                   f"{int(x1) / units:.2f} um at y {int(y) / units:.2f} um)")
    detail = (f"stretches near the first places {shares['near']:.2f} filled ({stretches['near'][2]} of "
              f"{stretches['near'][1]} sites in {stretches['near'][0]} stretches, at least "
              f"{DECAP_NEAR_FILL_MIN:.2f}), elsewhere {shares['other']:.2f} ({stretches['other'][2]} of "
              f"{stretches['other'][1]} sites in {stretches['other'][0]} stretches, at most "
              f"{DECAP_SPREAD_SHARE_MAX:.2f} within {DECAP_SPREAD_TOLERANCE}), fullest stretch {largest} of at most "
              f"{DECAP_STRETCH_SHARE_MAX:.2f}{'' if revision == 'base' else ' in the base (the ECO fills room that the base kept)'}; first places {tree} clock drivers, {ports} port registers and "
              f"{rams} burst RAMs; {figures['channels']} decap cells in the ring channels (reported only)")
    failures.check("decap placement", not faults, f"{listed(faults)}; {detail}" if faults else detail)


def check_used_release(path, spare, pin_lines, failures):
    spares = spare["spares"]
    pins = spare_pin_figures(pin_lines, spares)
    used = check_spare_list(path, spares, failures)
    unread = "not judged, because the list of used spares was not read"
    if used is None:
        failures.check("used spares", False, unread)
        failures.check("free spares", False, unread)
    else:
        check_used_spares(used, spares, pins, failures)
        check_free_spares(used, spares, failures)
    check_spare_inputs(spares, pins, failures)
    if used is None:
        failures.check("tie fanout", False, unread)
    else:
        check_tie_fanout(used, spares, spare["ties"], pins, failures)
    check_spare_spread(spare, failures)
    if used is None:
        failures.check("free spare spread", False, unread)
    else:
        report_free_spread(spare, used, failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="reports of check_layout.tcl, one for each corner")
    parser.add_argument("--revision", choices=sorted(MODE_SDC), default="base",
                        help="layout revision, which sets the pin sides and the default constraints")
    parser.add_argument("--sdc", nargs="+",
                        help="mode constraints, read with every file that they source (default: the revision's)")
    parser.add_argument("--release", choices=("1.0", "1.1", "2.0", "2.1", "3.0"), default="1.1",
                        help="release of the layout; from 2.0 on the spare cells and decap are checked as well, "
                             "and 3.0 is the 1.1 GHz grade")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="list of the spares that the release 2.1 fix used (instance, kind, gate)")
    parser.add_argument("--decap-target-pf", type=float, metavar="PF",
                        help=f"least decap capacitance, for the releases with decap (default {DECAP_TARGET_PF})")
    args = parser.parse_args()
    spares = args.release in SPARE_RELEASES
    used_spares = args.release in USED_SPARE_RELEASES
    grade = args.release in GRADE_RELEASES
    if args.used_spares is not None and not used_spares:
        parser.error(f"--used-spares is for release {', '.join(USED_SPARE_RELEASES)}, not {args.release}")
    if args.decap_target_pf is not None and not spares:
        parser.error(f"--decap-target-pf is for release {', '.join(SPARE_RELEASES)}, not {args.release}")
    decap_target = DECAP_TARGET_PF if args.decap_target_pf is None else args.decap_target_pf
    clock_limits = {clock: dict(limits) for clock, limits in CLOCK_LIMITS.items()}
    if grade:
        for clock, spread in GRADE_SPREAD_PS.items():
            clock_limits[clock]["spread_ps"] = spread
    mode_sdc = GRADE_MODE_SDC if grade else MODE_SDC

    failures = floorplan.Failures()
    print(f"Revision {args.revision}")
    try:
        sections = read_reports(args.reports, (("spares", "decap") if spares else ())
                                + (("spare_pins",) if used_spares else ()))
        figures = cell_figures(sections["cells"])
        check_utilization(sections["cells"], figures, failures)
        check_flavours(figures, failures)
        check_outline(sections["cells"], sections["ports"], args.revision, failures)
        check_clocks(sections, figures["hold"], clock_limits, failures)
        check_hold_buffers(figures, failures)
        if spares:
            spare = spare_figures(sections["spares"])
            check_spare_count(spare["spares"], figures["class"]["standard"][0], failures)
            check_spare_mix(spare["spares"], failures)
            check_spare_flavour(spare["spares"], failures)
            if used_spares:
                check_used_release(args.used_spares, spare, sections["spare_pins"], failures)
            else:
                check_spare_ties(spare["spares"], spare["ties"], failures)
                check_spare_spread(spare, failures)
            decap = decap_figures(sections["decap"])
            check_decap_amount(decap, decap_target, failures)
            check_decap_placement(decap, args.revision, failures)
    except (OSError, ReportError, KeyError, IndexError, ValueError) as error:
        failures.check("report", False, f"{type(error).__name__}: {error}")
    clock_path_limits(args.sdc or list(mode_sdc[args.revision]), failures)

    if failures.failed:
        print(f"FAILED: {', '.join(failures.failed)}")
        return 1
    print("PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
