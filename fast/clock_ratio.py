#!/usr/bin/env python3
"""The grade's bench at another hclk to clk ratio: the bench copy, its run lists and the verdict."""

import argparse
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal

# The locked bench ties hclk to clk with this line. The copy replaces it, and nothing else,
# with one that reads +hclk_ratio and keeps 2.5 without it.
RATIO_LINE = "hclk_period = 2.5 * clk_period;"
RATIO_REPLACEMENT = (
    'begin real ratio; if (!$value$plusargs("hclk_ratio=%f", ratio)) ratio = 2.5; '
    "hclk_period = ratio * clk_period; end"
)

HEADER = re.compile(r"^test (\S+) seed (\d+) clk ([0-9.]+) ns hclk ([0-9.]+) ns$")
RESULT = re.compile(r"^\s+(PASS|FAIL)\b(.*)$")

# The bench prints both periods to 1 ps
PRINT_TOLERANCE_NS = 0.0006

# The bench's clock processes wait half a period less 1 ps, 1 ps and two quarter periods, each
# rounded to its 1 ps precision, while its reset and AHB windows add whole periods of the
# unrounded value. A nominal hclk below the simulated one closes those windows early (2.75 x
# 0.909 ns = 2.49975 ns simulates as 2.500 ns), so such a ratio is refused.
TIME_PRECISION_NS = Decimal("0.001")


class CheckError(Exception):
    pass


def write_bench(source, output):
    with open(source) as channel:
        lines = channel.readlines()
    found = [index for index, line in enumerate(lines) if line.strip() == RATIO_LINE]
    if len(found) != 1:
        raise CheckError(f"{source}: '{RATIO_LINE}' found {len(found)} times, expected exactly once")
    index = found[0]
    indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + RATIO_REPLACEMENT + "\n"
    with open(output, "w") as channel:
        channel.writelines(lines)
    print(f"{output}: line {index + 1} of {source} reads +hclk_ratio")


def clk_period(design):
    periods = [clock["period_ns"] for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(periods) != 1:
        raise CheckError("the design names no single clk period")
    return float(periods[0])


def simulated_period(nominal):
    def rounded(value):
        return Decimal(repr(value)).quantize(TIME_PRECISION_NS, rounding=ROUND_HALF_UP)
    return float(rounded(nominal / 2.0 - 0.001) + TIME_PRECISION_NS + 2 * rounded(nominal / 4.0))


def test_name(plusargs):
    match = re.search(r"\+test=(\S+)", plusargs)
    return match.group(1) if match else None


def run_list(design, tests, seed, ratio):
    configured = design.get("bench", {}).get("plusargs", [])
    period = clk_period(design)
    nominal = ratio * period
    simulated = simulated_period(nominal)
    if nominal < simulated - 1e-9:
        raise CheckError(f"hclk/clk {ratio:g} gives the bench a nominal hclk of {nominal:.5f} ns, shorter than "
                         f"the {simulated:.3f} ns that it simulates, so its windows in hclk periods close early")
    runs = []
    for test in tests:
        chosen = [plusargs for plusargs in configured if test_name(plusargs) == test]
        if len(chosen) != 1:
            raise CheckError(f"run {test} listed {len(chosen)} times in the design's bench runs, expected once")
        words = [word for word in chosen[0].split() if not re.match(r"\+(seed|period_ns|hclk_ratio)=", word)]
        words += [f"+seed={seed}", f"+period_ns={period:g}", f"+hclk_ratio={ratio:g}"]
        runs.append(" ".join(words))
    return runs


def write_runs(arguments):
    with open(arguments.design) as channel:
        design = json.load(channel)
    runs = run_list(design, arguments.tests, arguments.seed, arguments.ratio)
    with open(arguments.out, "w") as channel:
        json.dump({"bench": {"plusargs": runs}}, channel, indent=2)
        channel.write("\n")


def first_failure(log_path):
    with open(log_path) as channel:
        for line in channel:
            if line.startswith("BENCH FAIL") or "ProcAssertFail" in line:
                return line.strip()
    return None


def judge_run(plusargs, summary_lines, log_path, seed, period, hclk):
    """Result, printed periods and reason of one run."""
    result = None
    prefix = f"FOUR-STATE BENCH {plusargs}"
    for line in summary_lines:
        if line.startswith(prefix):
            match = RESULT.match(line[len(prefix):])
            if match:
                result = match.group(1)
                reason = match.group(2).strip()
    if result is None:
        return "FAIL", "-", "-", "no result line"
    try:
        with open(log_path) as channel:
            headers = [HEADER.match(line.rstrip("\n")) for line in channel]
    except OSError:
        return "FAIL", "-", "-", f"no log {log_path}"
    headers = [match for match in headers if match]
    if len(headers) != 1:
        return "FAIL", "-", "-", f"{len(headers)} header lines in {log_path}"
    test, printed_seed, printed_clk, printed_hclk = headers[0].groups()
    if test != test_name(plusargs) or int(printed_seed) != seed:
        return "FAIL", printed_clk, printed_hclk, f"log is of run {test} seed {printed_seed}"
    if abs(float(printed_clk) - period) > PRINT_TOLERANCE_NS or abs(float(printed_hclk) - hclk) > PRINT_TOLERANCE_NS:
        return "FAIL", printed_clk, printed_hclk, f"bench ran clk {printed_clk} ns and hclk {printed_hclk} ns"
    if result != "PASS":
        return "FAIL", printed_clk, printed_hclk, first_failure(log_path) or reason
    return "PASS", printed_clk, printed_hclk, ""


def verdict(arguments):
    with open(arguments.design) as channel:
        design = json.load(channel)
    period = clk_period(design)
    hclk = arguments.ratio * period
    print(f"hclk {hclk:.5f} ns (simulated as {simulated_period(hclk):.3f} ns) against clk {period:g} ns "
          f"(ratio {arguments.ratio:g}), {len(arguments.seeds)} seeds, {len(arguments.tests)} runs each")
    print(f"{'run':<20} {'seed':>4} {'hclk phase (ns)':>15} {'clk (ns)':>8} {'hclk (ns)':>9}  result")
    failures = 0
    total = 0
    for seed in arguments.seeds:
        summary = f"{arguments.work}/seed{seed}.log"
        try:
            with open(summary) as channel:
                summary_lines = channel.read().splitlines()
        except OSError:
            summary_lines = []
        # the bench's own phase rule, in clk periods
        phase = period * (0.11 + 0.01 * (seed % 29))
        for plusargs in run_list(design, arguments.tests, seed, arguments.ratio):
            test = test_name(plusargs)
            log_path = f"{arguments.work}/seed{seed}/{test}.log"
            result, printed_clk, printed_hclk, reason = judge_run(
                plusargs, summary_lines, log_path, seed, period, hclk)
            total += 1
            if result != "PASS":
                failures += 1
            line = f"{test:<20} {seed:>4} {phase:>15.4f} {printed_clk:>8} {printed_hclk:>9}  {result}"
            print(line + (f": {reason}" if reason else ""))
    if failures:
        print(f"V30 CLOCK RATIO FAIL: {failures} of {total} runs failed at hclk/clk {arguments.ratio:g} "
              f"(see {arguments.work})")
        return 1
    print(f"V30 CLOCK RATIO PASS: {total} runs at hclk/clk {arguments.ratio:g}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    bench = commands.add_parser("bench", help="write the bench copy that reads +hclk_ratio")
    bench.add_argument("source")
    bench.add_argument("output")

    runs = commands.add_parser("runs", help="write one seed's run list in the design's form")
    runs.add_argument("--design", required=True)
    runs.add_argument("--tests", nargs="+", required=True)
    runs.add_argument("--seed", type=int, required=True)
    runs.add_argument("--ratio", type=float, required=True)
    runs.add_argument("--out", required=True)

    judge = commands.add_parser("verdict", help="judge every run of every seed")
    judge.add_argument("--design", required=True)
    judge.add_argument("--tests", nargs="+", required=True)
    judge.add_argument("--seeds", type=int, nargs="+", required=True)
    judge.add_argument("--ratio", type=float, required=True)
    judge.add_argument("--work", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "bench":
            write_bench(arguments.source, arguments.output)
            return 0
        if arguments.command == "runs":
            write_runs(arguments)
            return 0
        return verdict(arguments)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"V30 CLOCK RATIO FAIL: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
