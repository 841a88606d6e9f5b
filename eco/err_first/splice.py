#!/usr/bin/env python3
"""Put the routing of the release 2.1 fix's nets from the routing session's DEF into the fix's DEF.

Every other line of the fix's DEF is kept as it is. A fix net must have the same pins in both files
and wires on the allowed layers only; anything else stops the splice.
"""

import argparse
import re
import sys

ROUTED_LAYER = re.compile(r"(?:\+ ROUTED|NEW)\s+(\S+)")
VIA_NAME = re.compile(r"\)\s+(\S+)\s*(?:;)?\s*$")


def net_blocks(lines):
    """Start and end line of each net in the NETS section, by name."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+)", lines[index])
        if not match:
            raise SystemExit(f"line {index + 1}: no net starts here: {lines[index].strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        blocks[match.group(1)] = (first, index + 1)
        index += 1
    return start, end, blocks


def pins(block):
    text = "".join(block)
    head = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def layers(block):
    """Metal and via layers of a net's routing, from each ROUTED or NEW statement."""
    found = set()
    text = "".join(block)
    if "+ ROUTED" not in text:
        return found
    routed = text[text.index("+ ROUTED"):]
    for statement in re.split(r"\bNEW\b", routed.replace("+ ROUTED", "NEW", 1)):
        statement = statement.strip().rstrip(";").strip()
        if not statement:
            continue
        layer = statement.split()[0]
        patch = "RECT" in statement
        if patch or statement.count("(") >= 2:
            found.add(layer)
        via = None if patch else VIA_NAME.search(statement)
        if via:
            found.add(via.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fix-def", required=True, help="DEF of the fix stage, fix nets unrouted")
    parser.add_argument("--routed-def", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="names of the fix's nets, one a line")
    parser.add_argument("--layers", required=True, help="allowed metal and via names, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip() and not line.startswith("#")]
    allowed = set(args.layers.split(","))
    fix_lines = open(args.fix_def).readlines()
    routed_lines = open(args.routed_def).readlines()
    _, _, fix_blocks = net_blocks(fix_lines)
    _, _, routed_blocks = net_blocks(routed_lines)

    faults = []
    replacement = {}
    for name in names:
        if name not in fix_blocks or name not in routed_blocks:
            faults.append(f"{name} is missing from {'the fix DEF' if name not in fix_blocks else 'the routed DEF'}")
            continue
        old = fix_lines[slice(*fix_blocks[name])]
        new = routed_lines[slice(*routed_blocks[name])]
        if pins(old) != pins(new):
            faults.append(f"{name} has other pins after routing")
        if "+ ROUTED" in "".join(old):
            faults.append(f"{name} is routed in the fix DEF already")
        used = layers(new)
        if not used:
            faults.append(f"{name} has no routing")
        if used - allowed:
            faults.append(f"{name} uses {' '.join(sorted(used - allowed))}")
        replacement[fix_blocks[name][0]] = (fix_blocks[name][1], new)
    if faults:
        for fault in faults:
            print(f"splice: {fault}", file=sys.stderr)
        return 1

    out = []
    index = 0
    while index < len(fix_lines):
        if index in replacement:
            end, new = replacement[index]
            out.extend(new)
            index = end
        else:
            out.append(fix_lines[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {len(names)} nets routed into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
