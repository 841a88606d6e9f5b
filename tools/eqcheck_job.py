#!/usr/bin/env python3
"""Prepare an eqcheck job that proves a netlist of the flow against the RTL reference."""

import argparse
import pathlib
import re
import shutil

# Kinds of reference findings under which an x of the RTL must be free to take any value
DONT_CARE_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def remove_output_ports(text, top, ports):
    """Turn the named outputs of the top module into internal wires."""
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"no module {top} in the netlist")
    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        raise SystemExit(f"the netlist's {top} lacks some of the ports {sorted(ports)}")
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2) :]

    end = text.index("endmodule", match.start())
    body = text[match.start() : end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda found: "wire" + found.group(1) + port + ";", body)
        if count != 1:
            raise SystemExit(f"no single output declaration of {port} in {top}")
    return text[: match.start()] + body + text[end:]


def pair_registers(ladder, pairs_file, netlist):
    """Point the ladder rows of the listed RTL registers at the netlist instances that now hold them."""
    pairs = {}
    for line in pathlib.Path(pairs_file).read_text().splitlines():
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"{pairs_file}: want a register and an instance: {line}")
        register, instance = fields
        if register in pairs:
            raise SystemExit(f"{pairs_file}: {register} is listed twice")
        if not re.search(r"[\s\\]" + re.escape(instance) + r"\s*\(", netlist):
            raise SystemExit(f"{pairs_file}: the netlist has no instance {instance}")
        pairs[register] = instance
    if len(set(pairs.values())) != len(pairs):
        raise SystemExit(f"{pairs_file}: an instance is listed twice")

    rows = ladder.read_text().splitlines(keepends=True)
    found = set()
    for index, row in enumerate(rows):
        fields = row.rstrip("\n").split("\t")
        if len(fields) != 6 or row.startswith("#"):
            continue
        if fields[2] in pairs.values() and fields[0] not in pairs:
            raise SystemExit(f"{pairs_file}: {fields[2]} already holds {fields[0]} in the ladder")
        if fields[0] not in pairs:
            continue
        if fields[0] in found or fields[1] != "kept":
            raise SystemExit(f"{pairs_file}: {fields[0]} is no single kept register of the ladder")
        fields[2] = pairs[fields[0]]
        rows[index] = "\t".join(fields) + "\n"
        found.add(fields[0])
    missing = sorted(set(pairs) - found)
    if missing:
        raise SystemExit(f"{pairs_file}: the ladder lacks {', '.join(missing)}")
    ladder.write_text("".join(rows))
    print("register pairs: " + ", ".join(f"{register} on {instance}" for register, instance in pairs.items()))


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="real folder the check runs in; inputs go to its in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run, used as hints")
    parser.add_argument("--register-pairs", help="file of RTL registers and the netlist instances that hold them")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--top", default="alvine_exp")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.register_pairs and not args.stages:
        parser.error("--register-pairs needs --stages")

    work = pathlib.Path(args.work)
    inputs = work / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    netlist = pathlib.Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_output_ports(netlist, args.top, set(args.remove_port)))

    hints = []
    if args.stages:
        shutil.rmtree(inputs / "stages", ignore_errors=True)
        shutil.copytree(args.stages, inputs / "stages")
        hints.append("in/stages")

    # Registers that an ECO moved onto other flops, such as spares, keep no name that the
    # synthesis ladder knows, and the check then finds no relation for them.
    if args.register_pairs:
        pair_registers(inputs / "stages" / "ladder.txt", args.register_pairs, netlist)

    kinds = {line.split()[0] for line in pathlib.Path(args.findings).read_text().splitlines() if line.strip()}
    loose = sorted(kinds & DONT_CARE_FINDINGS)
    if loose:
        print(f"reference findings {', '.join(loose)}: an x of the RTL may take any value")

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        # Several clocks: glitches and crossings are left to the crossing check
        "control_rule: off",
        f"constants: {{{constants}}}",
        f"hints: {quoted(hints)}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
