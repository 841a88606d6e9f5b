#!/usr/bin/env python3
"""Scan chains of a flat gate netlist: trace them, write the shift bench's include, or spoil one."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 16

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<number>[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[0-9]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

KIT_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")


class ParseError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start")

    def __init__(self, kind, text, start):
        self.kind = kind
        self.text = text
        self.start = start


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind != "space":
            tokens.append(Token(kind, match.group(kind), match.start()))
        position = match.end()
    return tokens


# Pin directions of the cells and macros
def cell_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", module.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for name in re.findall(r"[A-Za-z_]\w*", body):
                    if name not in ("wire", "reg", "logic", "signed"):
                        pins[name] = declaration.group(1)
            directions[KIT_SUFFIX.sub("", module.group(1))] = pins
    if not directions:
        raise ParseError("no cell models were read")
    return directions


class Netlist:
    """The top module of a flat netlist: its ports, and every instance with its pin nets."""

    def __init__(self, path, top):
        self.path = path
        self.text = Path(path).read_text()
        self.ports = {}
        self.instances = {}
        self.pin_spans = {}
        self.tokens = tokenize(self.text, path)
        self.index = 0
        found = False
        while self.index < len(self.tokens):
            self.expect("module")
            name = self.take().text
            if name == top:
                self.read_module()
                found = True
            else:
                self.skip_module()
        if not found:
            raise ParseError(f"{path}: no module {top}")

    def take(self):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        return token

    def peek(self):
        if self.index >= len(self.tokens):
            raise ParseError(f"{self.path}: unexpected end of file")
        return self.tokens[self.index]

    def where(self, token):
        return f"{self.path}:{self.text.count(chr(10), 0, token.start) + 1}"

    def expect(self, text):
        token = self.take()
        if token.text != text:
            raise ParseError(f"{self.where(token)}: expected {text!r}, found {token.text!r}")
        return token

    def skip_module(self):
        while self.take().text != "endmodule":
            pass

    def read_range(self):
        self.expect("[")
        high = int(self.take().text)
        self.expect(":")
        low = int(self.take().text)
        self.expect("]")
        return high, low

    def read_module(self):
        self.expect("(")
        while self.take().text != ")":
            pass
        self.expect(";")
        while True:
            token = self.take()
            word = token.text
            if word == "endmodule":
                return
            if word in ("input", "output", "inout"):
                bits = self.read_declared_names()
                for name, range_ in bits:
                    self.ports[name] = (word, range_)
            elif word == "wire":
                self.read_declared_names()
            elif word == "assign":
                raise ParseError(f"{self.where(token)}: assign statements are not read")
            elif token.kind in ("name", "escaped"):
                self.read_instance(word)
            else:
                raise ParseError(f"{self.where(token)}: unexpected {word!r}")

    def read_declared_names(self):
        range_ = None
        if self.peek().text == "[":
            range_ = self.read_range()
        names = []
        while True:
            token = self.take()
            if token.kind not in ("name", "escaped"):
                raise ParseError(f"{self.where(token)}: expected a name, found {token.text!r}")
            names.append((token.text, range_))
            separator = self.take().text
            if separator == ";":
                return names
            if separator != ",":
                raise ParseError(f"{self.where(token)}: unexpected {separator!r} in a declaration")

    def read_reference(self):
        """A net as 'name' or 'name[bit]', a constant, or a concatenation (kept whole)."""
        token = self.take()
        if token.text == "{":
            parts = []
            while True:
                parts.append(self.read_reference())
                separator = self.take().text
                if separator == "}":
                    return ("concat", parts)
                if separator != ",":
                    raise ParseError(f"{self.where(token)}: unexpected {separator!r} in a concatenation")
        if token.kind == "number":
            return ("const", token.text)
        if token.kind not in ("name", "escaped"):
            raise ParseError(f"{self.where(token)}: expected a net, found {token.text!r}")
        if self.peek().text == "[":
            self.take()
            bit = self.take().text
            if self.peek().text == ":":
                self.take()
                bit = bit + ":" + self.take().text
            self.expect("]")
            return ("net", f"{token.text}[{bit}]")
        return ("net", token.text)

    def read_instance(self, cell):
        name_token = self.take()
        if name_token.kind not in ("name", "escaped"):
            raise ParseError(f"{self.where(name_token)}: expected an instance name after {cell}")
        name = name_token.text
        if name in self.instances:
            raise ParseError(f"{self.where(name_token)}: instance {name} appears twice")
        self.expect("(")
        pins = {}
        spans = {}
        if self.peek().text != ")":
            while True:
                self.expect(".")
                pin = self.take().text
                self.expect("(")
                start = self.peek().start
                if self.peek().text == ")":
                    pins[pin] = None
                else:
                    pins[pin] = self.read_reference()
                end_token = self.expect(")")
                spans[pin] = (start, end_token.start)
                separator = self.take().text
                if separator == ")":
                    break
                if separator != ",":
                    raise ParseError(f"{self.where(name_token)}: unexpected {separator!r} in {name}")
        else:
            self.take()
        self.expect(";")
        self.instances[name] = (cell, pins)
        self.pin_spans[name] = spans


def kind_of(cell):
    base = KIT_SUFFIX.sub("", cell)
    if re.match(r"SDFH", base):
        return "scan"
    if re.match(r"SDFL", base):
        return "scan_falling"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "flop"
    if re.match(r"ICG", base):
        return "gate"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    return "logic"


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.loads = {}
        self.drivers = {}
        problems = []
        for name, (cell, pins) in netlist.instances.items():
            base = KIT_SUFFIX.sub("", cell)
            if base not in directions:
                problems.append(f"instance {name}: no model of cell {cell}")
                continue
            known = directions[base]
            for pin, reference in pins.items():
                if pin not in known:
                    problems.append(f"instance {name}: cell {cell} has no pin {pin}")
                    continue
                if reference is None or reference[0] != "net":
                    continue
                if known[pin] == "output":
                    self.drivers.setdefault(reference[1], []).append((name, pin))
                else:
                    self.loads.setdefault(reference[1], []).append((name, pin))
        for port, (direction, range_) in netlist.ports.items():
            for bit in self.port_bits(port, range_):
                if direction == "input":
                    self.drivers.setdefault(bit, []).append((None, bit))
                else:
                    self.loads.setdefault(bit, []).append((None, bit))
        if problems:
            raise ParseError("; ".join(problems[:10]) + (f" and {len(problems) - 10} more" if len(problems) > 10 else ""))

    @staticmethod
    def port_bits(port, range_):
        if range_ is None:
            return [port]
        high, low = range_
        step = 1 if high >= low else -1
        return [f"{port}[{bit}]" for bit in range(low, high + step, step)]

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def net(self, instance, pin):
        reference = self.netlist.instances[instance][1].get(pin)
        if reference is None or reference[0] != "net":
            return None
        return reference[1]

    def source(self, net, through_gates):
        """Walk back from a net through buffers, inverters and, if asked, clock gates to a port.
        Returns (port, inversions) or (None, reason)."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            found = self.drivers.get(net, [])
            if len(found) != 1:
                return None, f"net {net} has {len(found)} drivers"
            instance, pin = found[0]
            if instance is None:
                return pin, inversions
            kind = kind_of(self.cell(instance))
            if kind == "inverter":
                inversions += 1
                net = self.net(instance, "A")
            elif kind == "buffer":
                net = self.net(instance, "A")
            elif kind == "gate" and through_gates:
                net = self.net(instance, "CLK")
            else:
                return None, f"net {net} comes from {instance} ({self.cell(instance)})"
            if net is None:
                return None, f"{instance} has an open input"
        return None, f"net {net} is in a loop"


def wrapper_instances(rtl_files, module):
    names = set()
    pattern = re.compile(r"\b" + module + r"\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*[(\[]")
    for path in rtl_files:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        names.update(pattern.findall(text))
    return names


def hierarchy(instance):
    return re.split(r"[./]", instance)


def register_name(instance):
    last = hierarchy(instance)[-1]
    return re.split(r"[\[$]", last)[0]


def trace(design, rtl_files, expected_clocks, balanced=()):
    """Every chain from scan_in[i] to scan_out[i], with the structural problems found on the way."""
    problems = []
    chains = []
    on_chain = {}
    clock_cache = {}

    def clock_of(instance):
        net = design.net(instance, "CLK")
        if net is None:
            return None, "open clock pin"
        if net not in clock_cache:
            clock_cache[net] = design.source(net, through_gates=True)
        return clock_cache[net]

    for chain in range(CHAIN_COUNT):
        net = f"scan_in[{chain}]"
        flops = []
        path_inverters = 0
        clocks = set()
        end = None
        while end is None:
            # Through buffers and inverters to the next scan input or the chain output
            reached = []
            frontier = [(net, 0)]
            visited = {net}
            while frontier:
                current, inversions = frontier.pop()
                for instance, pin in design.loads.get(current, []):
                    if instance is None:
                        if pin.startswith("scan_out["):
                            reached.append(("port", pin, inversions))
                        continue
                    kind = kind_of(design.cell(instance))
                    if kind in ("scan", "scan_falling") and pin == "SI":
                        reached.append(("flop", instance, inversions))
                    elif kind in ("buffer", "inverter") and pin == "A":
                        output = design.net(instance, "Y")
                        if output is not None and output not in visited:
                            visited.add(output)
                            frontier.append((output, inversions + (kind == "inverter")))
            if len(reached) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                listed = ", ".join(item[1] for item in reached[:4])
                problems.append(f"chain {chain}: {where} reaches {len(reached)} scan inputs or outputs"
                                + (f" ({listed})" if listed else ""))
                end = "broken"
                break
            kind, target, inversions = reached[0]
            path_inverters += inversions
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {target}")
                end = target
                break
            if target in on_chain:
                problems.append(f"chain {chain}: {target} is reached again (chain {on_chain[target]})")
                end = "loop"
                break
            if kind_of(design.cell(target)) == "scan_falling":
                problems.append(f"chain {chain}: {target} is a falling-edge scan flop")
            on_chain[target] = chain
            flops.append(target)
            source, detail = clock_of(target)
            if source is None:
                problems.append(f"chain {chain}: clock of {target}: {detail}")
            else:
                if detail % 2:
                    problems.append(f"chain {chain}: {target} is clocked through an odd number of inverters")
                clocks.add(source)
            net = design.net(target, "QN")
            if net is None:
                problems.append(f"chain {chain}: {target} has an open QN")
                end = "open"
        if len(clocks) > 1:
            problems.append(f"chain {chain}: flops on more than one clock ({', '.join(sorted(clocks))})")
        clock = ",".join(sorted(clocks)) or "none"
        expected = expected_clocks.get(chain)
        if expected is not None and clock != expected:
            problems.append(f"chain {chain}: on {clock}, expected {expected}")
        chains.append({"chain": chain, "clock": clock, "flops": len(flops), "inverters": path_inverters,
                       "first": flops[0] if flops else "-", "last": flops[-1] if flops else "-",
                       "order": flops, "complete": end == f"scan_out[{chain}]"})

    # Chains that share a clock are cut to equal lengths, so the longest sets the shift time
    lengths = [chains[chain]["flops"] for chain in balanced]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chains {balanced[0]} to {balanced[-1]} range from {min(lengths)} to {max(lengths)} flops")

    # Scan enable of every scan flop and clock gate
    enable_cache = {}
    for instance, (cell, _) in design.netlist.instances.items():
        kind = kind_of(cell)
        if kind not in ("scan", "scan_falling", "gate"):
            continue
        net = design.net(instance, "SE")
        if net is None:
            problems.append(f"{instance}: SE is not connected to a net")
            continue
        if net not in enable_cache:
            enable_cache[net] = design.source(net, through_gates=False)
        source, detail = enable_cache[net]
        if source != "scan_en" or detail % 2:
            problems.append(f"{instance}: SE does not follow scan_en ({source or detail})")

    # Flops off the chains: only reset synchronizers and synchronizer first stages
    reset_wrappers = wrapper_instances(rtl_files, "exp_reset_sync")
    sync_wrappers = wrapper_instances(rtl_files, "exp_sync")
    if not reset_wrappers or not sync_wrappers:
        problems.append("no exp_reset_sync or exp_sync instance found in the RTL")
    off_chain = 0
    for instance, (cell, _) in design.netlist.instances.items():
        kind = kind_of(cell)
        if kind not in ("scan", "scan_falling", "flop"):
            continue
        levels = hierarchy(instance)
        in_reset_sync = any(level in reset_wrappers for level in levels[:-1])
        first_stage = any(level in sync_wrappers for level in levels[:-1]) and register_name(instance) == "meta"
        if kind == "flop":
            off_chain += 1
            if not (in_reset_sync or first_stage):
                problems.append(f"{instance} ({cell}) is not a scan flop")
        elif instance not in on_chain:
            problems.append(f"{instance} is on no chain")
        elif in_reset_sync or first_stage:
            problems.append(f"{instance} is a synchronizer stage that must stay off the chains")
    return chains, problems, off_chain


# Chain list
def write_chain_list(path, chains, netlist_path):
    with open(path, "w") as out:
        out.write(f"# Scan chains traced from {netlist_path} by tb/scan_chains.py\n")
        out.write("# chain clock flops path_inverters first_flop last_flop\n")
        for item in chains:
            out.write(f"{item['chain']} {item['clock']} {item['flops']} {item['inverters']} "
                      f"{item['first']} {item['last']}\n")


def read_chain_list(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not all(field.isdigit() for field in (fields[0], fields[2], fields[3])):
            raise ParseError(f"{path}:{number}: cannot read {line!r}")
        chain = int(fields[0])
        if chain >= CHAIN_COUNT or chain in chains:
            raise ParseError(f"{path}:{number}: chain {chain} is out of range or listed twice")
        if fields[1] not in ("clk", "hclk"):
            raise ParseError(f"{path}:{number}: clock {fields[1]!r} is neither clk nor hclk")
        chains[chain] = {"clock": fields[1], "flops": int(fields[2]), "inverters": int(fields[3])}
    if len(chains) != CHAIN_COUNT:
        raise ParseError(f"{path}: {len(chains)} chains listed, {CHAIN_COUNT} expected")
    return [chains[chain] for chain in range(CHAIN_COUNT)]


def write_include(path, chains, source):
    def values(items):
        return ", ".join(str(item) for item in items)
    with open(path, "w") as out:
        out.write(f"// Generated by tb/scan_chains.py from {source}\n")
        out.write(f"localparam int CHAINS = {CHAIN_COUNT};\n")
        out.write(f"localparam int CHAIN_FLOPS [CHAINS] = '{{{values(c['flops'] for c in chains)}}};\n")
        out.write("localparam bit CHAIN_INVERTS [CHAINS] = "
                  f"'{{{values((c['flops'] + c['inverters']) % 2 for c in chains)}}};\n")
        out.write("localparam bit CHAIN_ON_HCLK [CHAINS] = "
                  f"'{{{values(int(c['clock'] == 'hclk') for c in chains)}}};\n")


def parse_chain_range(text):
    match = re.fullmatch(r"(\d+)(?:-(\d+))?", text)
    if match is None:
        raise ParseError(f"cannot read chain range {text!r}")
    return list(range(int(match.group(1)), int(match.group(2) or match.group(1)) + 1))


def parse_clock_rules(rules):
    expected = {}
    for rule in rules:
        chains, _, clock = rule.partition("=")
        if not clock:
            raise ParseError(f"cannot read clock rule {rule!r}")
        for chain in parse_chain_range(chains):
            expected[chain] = clock
    return expected


def load(arguments):
    directions = cell_directions(arguments.models)
    netlist = Netlist(arguments.netlist, arguments.top)
    return netlist, Design(netlist, directions)


def command_trace(arguments):
    netlist, design = load(arguments)
    balanced = parse_chain_range(arguments.balanced) if arguments.balanced else []
    chains, problems, off_chain = trace(design, arguments.rtl, parse_clock_rules(arguments.clock), balanced)
    write_chain_list(arguments.out, chains, arguments.netlist)
    for item in chains:
        state = "complete" if item["complete"] else "BROKEN"
        print(f"Chain {item['chain']:2d}: {item['flops']:5d} flops on {item['clock']}, "
              f"{item['inverters']} path inverters, {state}")
    print(f"Scan flops on chains: {sum(item['flops'] for item in chains)}; flops off the chains: {off_chain}")
    for problem in problems[:50]:
        print(f"TRACE FAIL {problem}")
    if len(problems) > 50:
        print(f"TRACE FAIL and {len(problems) - 50} more problems")
    if problems:
        return 1
    print("TRACE PASS")
    return 0


def command_include(arguments):
    chains = read_chain_list(arguments.chains)
    write_include(arguments.out, chains, arguments.chains)
    return 0


def command_swap(arguments):
    netlist, design = load(arguments)
    chains, problems, _ = trace(design, arguments.rtl, {})
    if problems:
        print("\n".join(problems[:10]))
        raise ParseError("the netlist to spoil must trace cleanly")
    flops = chains[arguments.chain]["order"]
    if max(arguments.first, arguments.second) >= len(flops):
        raise ParseError(f"chain {arguments.chain} has only {len(flops)} flops")
    first = flops[arguments.first]
    second = flops[arguments.second]
    first_span = netlist.pin_spans[first]["SI"]
    second_span = netlist.pin_spans[second]["SI"]
    text = netlist.text
    first_text = text[first_span[0]:first_span[1]]
    second_text = text[second_span[0]:second_span[1]]
    # The later span is replaced first, so the earlier one keeps its offsets
    for (start, end), new in sorted([(first_span, second_text), (second_span, first_text)], reverse=True):
        text = text[:start] + new + text[end:]
    Path(arguments.out).write_text(text)
    print(f"Swapped the SI nets of {first} ({first_text.strip()}) and {second} ({second_text.strip()}), "
          f"flops {arguments.first} and {arguments.second} of chain {arguments.chain}, into {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    for name in ("trace", "swap-si"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--top", default="alvine_exp")
        command.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
        command.add_argument("--rtl", nargs="+", required=True, help="RTL files, for the synchronizer instances")
        command.add_argument("--out", required=True)
    commands.choices["trace"].add_argument("--clock", action="append", default=[],
                                           help="expected clock of chains, as FIRST[-LAST]=CLOCK")
    commands.choices["trace"].add_argument("--balanced", help="chains FIRST-LAST must differ by one flop at most")
    commands.choices["swap-si"].add_argument("--chain", type=int, required=True)
    commands.choices["swap-si"].add_argument("--first", type=int, required=True, help="flop index in the chain")
    commands.choices["swap-si"].add_argument("--second", type=int, required=True, help="flop index in the chain")

    include = commands.add_parser("include")
    include.add_argument("--chains", required=True)
    include.add_argument("--out", required=True)

    arguments = parser.parse_args()
    handlers = {"trace": command_trace, "include": command_include, "swap-si": command_swap}
    try:
        return handlers[arguments.command](arguments)
    except (ParseError, OSError) as error:
        print(f"SCAN CHAINS ERROR {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
