#!/usr/bin/env python3
"""Turn flops behind the kit's clock gate cell into flops with a clock enable."""

# The cell latches ENA or SE while CLK is low and passes CLK while the latch holds 1,
# so a flop behind it loads at exactly the rising edges of CLK before which the enable
# was high. With SE held at 0 that is a flop on CLK with ENA as its enable, which the
# proof engines can take without a model of several clocks.

import argparse
import json
import sys

GATE_CELL = "ICGx1_ASAP7_75t_L"
FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
              "$aldffe", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$ff"}


def fail(message):
    sys.exit(f"ungate_clocks: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True, help="port name of the clock")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.input) as source:
        design = json.load(source)
    module = design["modules"].get(args.top)
    if module is None:
        fail(f"no module {args.top}")
    port = module["ports"].get(args.clock)
    if port is None or len(port["bits"]) != 1:
        fail(f"no one-bit port {args.clock} in {args.top}")
    clock_bit = port["bits"][0]
    cells = module["cells"]

    # Gate cells: gated clock bit to enable bit
    enables = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        if connections["CLK"] != [clock_bit]:
            fail(f"{name} is not on {args.clock}")
        if connections["SE"] != ["0"]:
            fail(f"{name} has its test enable not tied to 0")
        enables[connections["GCLK"][0]] = connections["ENA"][0]
        del cells[name]

    # Flops behind the gates
    converted = 0
    for name, cell in cells.items():
        if cell["type"] not in FLOP_TYPES:
            continue
        if cell["type"] == "$ff":
            fail(f"{name} has no clock")
        clock = cell["connections"].get("CLK", [None])
        if clock == [clock_bit]:
            continue
        if cell["type"] != "$dff" or len(clock) != 1 or clock[0] not in enables:
            fail(f"{name} ({cell['type']}) is clocked by neither {args.clock} nor a gate")
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{name} is clocked on the falling edge")
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["connections"]["CLK"] = [clock_bit]
        cell["connections"]["EN"] = [enables[clock[0]]]
        cell["port_directions"]["EN"] = "input"
        converted += 1

    # No gated clock may be left in use
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if any(bit in enables for bit in bits):
                fail(f"{name}.{pin} still reads a gated clock")

    with open(args.output, "w") as target:
        json.dump(design, target, indent=1)
    print(f"ungate_clocks: {len(enables)} gates removed, {converted} flops given an enable")


if __name__ == "__main__":
    main()
