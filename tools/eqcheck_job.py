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


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="real folder the check runs in; inputs go to its in/")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stages folder of the synthesis run, used as hints")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--top", default="alvine_exp")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE held in both designs")
    parser.add_argument("--remove-port", action="append", default=[], help="output left out of the comparison")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--wall", type=int, required=True, help="budget in seconds")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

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
