#!/usr/bin/env python3
"""Supply capacitance and leakage of the ASAP7 decap cells, simulated from the PDK's extracted netlists."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

CELLS = ["DECAPx1", "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
ROW_HEIGHT = 0.27
FREQUENCIES = [1e8, 1e9]
RAMP_CHECKED = "DECAPx10"
RAMP_STEP = 0.02
RAMP_TIME = 0.4e-9
RAMP_TOLERANCE = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("--corner", choices=["tt", "ss", "ff"], default="tt")
parser.add_argument("--work", default=os.path.join(tempfile.gettempdir(), "decap_capacitance"))
args = parser.parse_args()
corner = args.corner.upper()

pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
platform = "/opt/orfs/flow/platforms/asap7"
osdi = f"{pdk}/asap7/models/osdi/bsimcmg.osdi"
models = f"{pdk}/asap7/models/ngspice/7nm_{corner}.pm"
os.makedirs(args.work, exist_ok=True)
failures = []


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Supply and temperature from the corner's Liberty
libraries = {}
for flavour in FLAVOURS.values():
    libraries[flavour] = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*"))
header = read_text(libraries["RVT"][0]) if libraries["RVT"] else ""
voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", header)
if not voltage or not temperature:
    sys.exit(f"no nom_voltage or nom_temperature in the {corner} RVT Liberty")
voltage = float(voltage.group(1))
temperature = float(temperature.group(1))
print(f"corner {corner}: {voltage} V, {temperature} C, models {models}")

for path in [osdi, models]:
    if not os.path.isfile(path):
        sys.exit(f"missing {path}")
model_names = set(re.findall(r"^\.model\s+(\S+)", read_text(models), re.M | re.I))

# The OSDI model must be loaded before ngspice parses the deck.
with open(os.path.join(args.work, ".spiceinit"), "w") as handle:
    handle.write(f"osdi {osdi}\n")


def subcircuits(netlist):
    """Return every .subckt block of a netlist by name, continuation lines joined, $ fields dropped."""
    lines = []
    for line in netlist.splitlines():
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)
    blocks = {}
    name = None
    for line in lines:
        line = re.sub(r"\s\$.*", "", line).rstrip()
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1]
            blocks[name] = []
        if name:
            blocks[name].append(line)
        if words and words[0].lower() == ".ends":
            name = None
    return blocks


def cell_deck(name, blocks, resistance_scale=1):
    """Cell and parasitic subcircuits, with transistors renamed for the OSDI model and W dropped."""
    deck = []
    nodesets = {}
    for block, lines in blocks.items():
        if block != name and not block.startswith(f"PM_{name}%"):
            continue
        for line in lines:
            if line[:1].lower() == "m":
                words = [word for word in line.split() if not word.lower().startswith("w=")]
                if words[5] not in model_names:
                    failures.append(f"{name}: model {words[5]} not in {models}")
                line = "N" + " ".join(words)[1:]

                # Each decap holds its NMOS gates high and its PMOS gates low. The operating point
                # is started there because it stalls in gmin and source stepping otherwise.
                on = words[5].lower().startswith("nmos")
                nodesets[words[2]] = voltage if on else 0
                for node in (words[1], words[3]):
                    if node.upper() not in ("VDD", "VSS"):
                        nodesets[node] = 0 if on else voltage
            if line[:1].lower() == "r":
                words = line.split()
                line = " ".join(words[:3] + [f"{float(words[3]) * resistance_scale:g}"])
            deck.append(line)
    deck += [f".nodeset v(x1.{node})={value}" for node, value in nodesets.items()]
    return deck


def run(name, deck, expected):
    """Run one deck and collect its RESULT lines, checking that each expected value came back."""
    path = os.path.join(args.work, f"{name}_{corner}.sp")
    with open(path, "w") as handle:
        handle.write("\n".join(deck + [".endc", ".end"]) + "\n")

    try:
        result = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=args.work,
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        failures.append(f"{name}: {error}")
        return None
    with open(path[:-3] + ".log", "w") as handle:
        handle.write(result.stdout + result.stderr)

    results = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) > 2 and words[0] == "RESULT":
            try:
                results.setdefault(words[1], []).extend(float(word) for word in words[2:])
            except ValueError:
                failures.append(f"{name}: unparsed line '{line}'")
    for key, count in expected.items():
        if len(results.get(key, [])) != count:
            failures.append(f"{name}: no {key} result (ngspice exit {result.returncode}, see {path[:-3]}.log)")
            return None
    return results


def simulate(name, blocks, ramp):
    header = [f"* {name} supply capacitance and leakage, {corner}",
              f".include {models}",
              f".temp {temperature}"]
    source = f"Vsupply supply 0 DC {voltage} AC 1"

    # Ramp up and back down through the supply, so the leakage cancels in the difference of the two currents
    if ramp:
        low, high = voltage - RAMP_STEP, voltage + RAMP_STEP
        hold = 1e-9
        stop = 2 * hold + 2 * RAMP_TIME
        source += f" PWL(0 {low} {hold} {low} {hold + RAMP_TIME} {high} {stop - RAMP_TIME} {high} {stop} {low})"

    deck = header + cell_deck(name, blocks) + [f"X1 0 supply {name}", source, ".control"]
    for frequency in FREQUENCIES:
        deck += [f"ac lin 1 {frequency} {frequency}",
                 "let capacitance = imag(-i(vsupply)) / (2 * pi * frequency)",
                 "echo RESULT capacitance $&capacitance"]
    if ramp:
        deck += [f"tran 1p {stop} 0 1p",
                 f"meas tran rising find i(vsupply) at={hold + RAMP_TIME / 2}",
                 f"meas tran falling find i(vsupply) at={stop - RAMP_TIME / 2}",
                 "echo RESULT ramp $&rising $&falling"]
    results = run(name, deck, {"capacitance": len(FREQUENCIES), "ramp": 2 if ramp else 0})

    # Leakage is a few pA, below the rounding error of the supply current when the milliohm
    # parasitic resistors are in circuit. Their values are raised 10^4 times for the DC point,
    # which leaves the node voltages unchanged to within microvolts.
    deck = header + cell_deck(name, blocks, 1e4) + [
        f"X1 0 supply {name}",
        f"Vsupply supply 0 DC {voltage}",
        ".control",
        "op",
        "let leakage = -i(vsupply)",
        "echo RESULT leakage $&leakage"]
    leakage = run(f"{name}_leakage", deck, {"leakage": 1})
    if results and leakage:
        return results | leakage
    return None


# Simulate each cell
rows = []
for suffix, flavour in FLAVOURS.items():
    netlist_path = f"{pdk}/asap7/netlist/asap7sc7p5t_28_{suffix}.sp"
    lef_path = f"{platform}/lef/asap7sc7p5t_28_{suffix}_1x_220121a.lef"
    blocks = subcircuits(read_text(netlist_path))
    lef = read_text(lef_path)
    for cell in CELLS:
        name = f"{cell}_ASAP7_75t_{suffix}"
        size = re.search(rf"^MACRO {name}\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+)", lef, re.M)
        if name not in blocks or not size:
            failures.append(f"{name}: missing from {netlist_path} or {lef_path}")
            continue
        width = float(size.group(1))
        results = simulate(name, blocks, cell == RAMP_CHECKED)
        if not results:
            continue
        capacitance = results["capacitance"]
        leakage = results["leakage"][0] * voltage
        if min(capacitance) <= 0 or leakage <= 0:
            failures.append(f"{name}: non-positive capacitance {capacitance} or leakage {leakage}")
        rows.append((cell, flavour, width, capacitance, leakage))

        if "ramp" in results:
            rising, falling = results["ramp"]
            ramp_capacitance = (falling - rising) / 2 / (2 * RAMP_STEP / RAMP_TIME)
            deviation = ramp_capacitance / capacitance[0] - 1
            print(f"{name} ramp check: {ramp_capacitance * 1e15:.4f} fF against "
                  f"{capacitance[0] * 1e15:.4f} fF at {FREQUENCIES[0] / 1e6:.0f} MHz ({deviation:+.1%})")
            if abs(deviation) > RAMP_TOLERANCE:
                failures.append(f"{name}: ramp and AC capacitance differ by {deviation:+.1%}")

# Results table
print()
print(f"{'cell':10} {'Vt':5} {'width um':>9} {'C fF 100MHz':>12} {'C fF 1GHz':>10} {'fF/um2':>7} {'leakage nW':>11}")
for cell, flavour, width, capacitance, leakage in rows:
    print(f"{cell:10} {flavour:5} {width:9.3f} {capacitance[0] * 1e15:12.4f} {capacitance[1] * 1e15:10.4f} "
          f"{capacitance[0] * 1e15 / (width * ROW_HEIGHT):7.3f} {leakage * 1e9:11.5f}")

# Liberty leakage for comparison
print()
for flavour, paths in libraries.items():
    found = []
    for path in paths:
        text = read_text(path)
        unit = re.search(r"leakage_power_unit\s*:\s*\"?(\w+)", text)
        for match in re.finditer(r"cell\s*\(\s*\"?(DECAPx\w+)\"?\s*\)", text):
            leakage = re.search(r"cell_leakage_power\s*:\s*([-\d.e]+)", text[match.end():])
            value = leakage.group(1) if leakage else "none"
            found.append(f"{match.group(1)} {value} {unit.group(1) if unit else ''}")
    print(f"{flavour} {corner} Liberty ({len(paths)} files): " + ("; ".join(found) if found else "no DECAP cells"))

if failures:
    print("\nFAILED:\n  " + "\n  ".join(failures))
    sys.exit(1)
