#!/usr/bin/env python3
# Scan chain trace

import argparse
import re
import sys
from collections import defaultdict


class CheckError(Exception):
    pass


# Liberty pins and scan roles

LIBERTY_TOKEN = re.compile(
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;')


def read_liberty(path, cells):
    print(f"scan_chains: reading {path}", flush=True)
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")

    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            name = match.group("args").strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = {"pins": {}, "sequential": False, "clock_gate": False, "test": False}
                cells[name] = cell
            elif cell is not None and kind in ("pin", "bus") and stack[-2] in ("cell", "test_cell"):
                pin = cell["pins"].setdefault(name, {})
            elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                cell["sequential"] = kind
            elif cell is not None and kind == "test_cell":
                cell["test"] = True
        elif match.group("close"):
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind in ("pin", "bus"):
                pin = None
            elif kind == "cell" and len(stack) == 1:
                cell = None
        elif cell is not None:
            attr = match.group("attr")
            value = match.group("value").strip().strip('"')
            if pin is not None and len(stack) >= 3 and stack[-1] in ("pin", "bus"):
                if attr in ("direction", "function", "clock", "signal_type"):
                    pin.setdefault(attr, value)
            elif attr == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["clock_gate"] = True
    if stack:
        raise CheckError(f"{path}: file ends inside a group")


def describe_cells(cells):
    for cell in cells.values():
        inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
        outputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "output"]
        cell["inputs"] = inputs
        cell["outputs"] = outputs
        cell["scan_in"] = next((n for n, p in cell["pins"].items() if p.get("signal_type") == "test_scan_in"), None)
        cell["clock_pin"] = next((n for n in inputs if cell["pins"][n].get("clock") == "true"), None)
        cell["repeater"] = None
        if len(inputs) == 1 and len(outputs) == 1 and not cell["sequential"]:
            function = cell["pins"][outputs[0]].get("function", "").replace(" ", "")
            if function in (inputs[0], f"({inputs[0]})"):
                cell["repeater"] = (inputs[0], outputs[0], 0)
            elif function in (f"!{inputs[0]}", f"(!{inputs[0]})", f"{inputs[0]}'"):
                cell["repeater"] = (inputs[0], outputs[0], 1)


# Flat netlist

VERILOG_TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][\w$]*"
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[()\[\]{},;.:=#]"
    r"|\S")


def tokenize(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        for match in VERILOG_TOKEN.finditer(line):
            tokens.append((match.group(0), number))
    return tokens


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    size, _, digits = token.replace(" ", "").partition("'")
    base = digits[0].lower() if digits[0] not in "sS" else digits[1].lower()
    digits = digits[1:] if digits[0] not in "sS" else digits[2:]
    digits = digits.replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xXzZ" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xXzZ" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b.lower()}" for b in bits]


class Netlist:
    def __init__(self, path, top):
        self.path = path
        self.top = top
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.parent = {}
        self.modules = []
        self.parse(tokenize(path))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        in_top = False
        skipping = False
        while self.position < len(tokens):
            word, line = tokens[self.position]
            if word == "module":
                name = plain(tokens[self.position + 1][0])
                self.modules.append(name)
                in_top = name == self.top
                skipping = not in_top
                self.skip_to(";")
            elif word == "endmodule":
                in_top = skipping = False
                self.position += 1
            elif skipping:
                self.position += 1
            elif not in_top:
                raise CheckError(f"{self.path}:{line}: text outside a module: {word}")
            elif word in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            else:
                self.instance()
        if self.top not in self.modules:
            raise CheckError(f"{self.path}: no module {self.top}")
        if len(self.modules) > 1:
            others = ", ".join(m for m in self.modules if m != self.top)
            raise CheckError(f"{self.path}: netlist is not flat, it also defines {others}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: file ends inside a statement")
        word, line = self.tokens[self.position]
        if expected is not None and word != expected:
            raise CheckError(f"{self.path}:{line}: expected '{expected}' but found '{word}'")
        self.position += 1
        return word

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def line(self):
        return self.tokens[min(self.position, len(self.tokens) - 1)][1]

    def skip_to(self, word):
        while self.take() != word:
            pass

    def declaration(self):
        kind = self.take()
        msb = lsb = None
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
        while True:
            name = plain(self.take())
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if kind == "supply0":
                self.union(name, "1'b0")
            if kind == "supply1":
                self.union(name, "1'b1")
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}:{self.line()}: unparsed declaration near '{separator}'")

    def expression(self):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}:{self.line()}: unparsed concatenation near '{separator}'")
        if word == ")":
            return []
        if "'" in word:
            self.take()
            return constant_bits(word)
        if not re.match(r"\\|[A-Za-z_]", word):
            raise CheckError(f"{self.path}:{self.line()}: unparsed connection '{word}'")
        name = plain(self.take())
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def assignment(self):
        self.take("assign")
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise CheckError(f"{self.path}:{self.line()}: assignment of unequal widths")
        for first, second in zip(left, right):
            self.union(first, second)

    def instance(self):
        line = self.line()
        cell = plain(self.take())
        if self.peek() == "#":
            self.take("#")
            depth = 0
            while True:
                word = self.take()
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    break
        name = self.take()
        if not re.match(r"[A-Za-z_]", cell) or not re.match(r"[A-Za-z_\\]", name) or self.peek() != "(":
            raise CheckError(f"{self.path}:{line}: unparsed statement starting '{cell} {name}'")
        name = plain(name)
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = plain(self.take())
            self.take("(")
            bits = self.expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise CheckError(f"{self.path}:{line}: instance {name} appears twice")
        self.instances[name] = (cell, pins)


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None:
                if pins:
                    missing.add(cell)
                continue
            for pin, bit in pins.items():
                net = netlist.find(bit)
                direction = library["pins"].get(pin, library["pins"].get(pin.split("[")[0], {})).get("direction")
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    self.drivers[net].append((name, pin))
        if missing:
            raise CheckError("cells missing from the Liberty files: " + ", ".join(sorted(missing)))
        for port, direction in netlist.ports.items():
            bits = [port]
            if port in netlist.vectors:
                msb, lsb = netlist.vectors[port]
                step = -1 if msb >= lsb else 1
                bits = [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
            for bit in bits:
                net = netlist.find(bit)
                if direction == "output":
                    self.loads[net].append((None, bit))
                else:
                    self.drivers[net].append((None, bit))

    def net_of(self, instance, pin):
        return self.netlist.find(self.netlist.instances[instance][1][pin])

    def library(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    # Find the scan inputs and scan outputs that a net reaches through buffers and inverters
    def ends_from(self, net, inverted):
        ends = []
        pending = [(net, inverted)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads[net]:
                if instance is None:
                    if pin.startswith("scan_out["):
                        ends.append((None, pin, inverted))
                    continue
                library = self.library(instance)
                if library["scan_in"] == pin:
                    ends.append((instance, pin, inverted))
                elif library["repeater"] and library["repeater"][0] == pin:
                    _, output, inversion = library["repeater"]
                    if output in self.netlist.instances[instance][1]:
                        pending.append((self.net_of(instance, output), inverted ^ inversion))
        return ends

    def clock_root(self, net, cache):
        if net in cache:
            return cache[net]
        cache[net] = "loop"
        drivers = self.drivers[net]
        if len(drivers) != 1:
            root = "undriven" if not drivers else "several drivers"
        else:
            instance, pin = drivers[0]
            if instance is None:
                root = pin
            else:
                library = self.library(instance)
                pins = self.netlist.instances[instance][1]
                if library["repeater"]:
                    root = self.clock_root(self.netlist.find(pins[library["repeater"][0]]), cache)
                elif library["clock_gate"] and library["clock_pin"] in pins:
                    root = self.clock_root(self.netlist.find(pins[library["clock_pin"]]), cache)
                else:
                    root = f"logic ({self.netlist.instances[instance][0]})"
        cache[net] = root
        return root

    # Tell whether a flop's scan enable, scan input and clock all come from tie cells
    def tied(self, instance):
        library = self.library(instance)
        pins = self.netlist.instances[instance][1]
        enable = next((n for n, p in library["pins"].items() if p.get("signal_type") == "test_scan_enable"), None)
        for pin in (enable, library["scan_in"], library["clock_pin"]):
            if pin not in pins:
                return False
            drivers = self.drivers[self.netlist.find(pins[pin])]
            if len(drivers) != 1 or drivers[0][0] is None:
                return False
            tie = self.library(drivers[0][0])
            if tie["inputs"] or not all(tie["pins"][output].get("function") in ("0", "1") for output in tie["outputs"]):
                return False
        return True


def trace_chain(design, index, limit):
    start = f"scan_in[{index}]"
    finish = f"scan_out[{index}]"
    if start not in {pin for net in design.drivers for instance, pin in design.drivers[net] if instance is None}:
        raise CheckError(f"chain {index}: no port {start}")
    flops = []
    inversions = []
    ends = design.ends_from(design.netlist.find(start), 0)
    while True:
        where = flops[-1] if flops else start
        if not ends:
            raise CheckError(f"chain {index}: broken after {where} ({len(flops)} flops), reaches no scan input and no {finish}")
        if len(ends) > 1:
            names = ", ".join(f"{i}/{p}" if i else p for i, p, _ in ends[:6])
            raise CheckError(f"chain {index}: {where} fans out to {len(ends)} scan ends ({names})")
        instance, pin, inverted = ends[0]
        if instance is None:
            if pin != finish:
                raise CheckError(f"chain {index}: reaches {pin} in place of {finish}")
            return flops, inverted
        if instance in flops:
            raise CheckError(f"chain {index}: loops back to {instance}")
        if len(flops) >= limit:
            raise CheckError(f"chain {index}: longer than {limit} flops")
        flops.append(instance)
        inversions.append(inverted)
        library = design.library(instance)
        pins = design.netlist.instances[instance][1]
        ends = []
        for output in library["outputs"]:
            if output not in pins:
                continue
            function = library["pins"][output].get("function", "")
            flipped = inverted ^ (function.endswith("_N") or function.startswith("!"))
            ends += design.ends_from(design.netlist.find(pins[output]), flipped)


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains from scan_in to scan_out")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", default="doppler_tracker")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--include", help="SystemVerilog include with the chain lengths")
    parser.add_argument("--limit", type=int, default=100000)
    parser.add_argument("--leave-out-tied", action="store_true",
                        help="leave out scan flops whose SCE, SCD and CLK are driven by tie cells (spare flops)")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        describe_cells(cells)
        print(f"scan_chains: reading {args.netlist}", flush=True)
        netlist = Netlist(args.netlist, args.top)
        print(f"scan_chains: {len(netlist.instances)} instances, {len(netlist.ports)} ports", flush=True)
        design = Design(netlist, cells)

        # Trace every chain
        faults = []
        chains = []
        clocks = {}
        for index in range(args.chains):
            try:
                flops, inverted = trace_chain(design, index, args.limit)
            except CheckError as error:
                faults.append(str(error))
                chains.append(None)
                continue
            roots = sorted({design.clock_root(design.net_of(f, design.library(f)["clock_pin"]), clocks) for f in flops})
            chains.append((flops, inverted, roots))
            if len(roots) != 1:
                faults.append(f"chain {index}: flops on several clocks ({', '.join(roots)})")
            if not flops:
                faults.append(f"chain {index}: holds no flop")

        # Count flops outside the chains
        chained = {f for chain in chains if chain for f in chain[0]}
        logic = [(n, cells[c]) for n, (c, _) in netlist.instances.items() if c in cells]
        scan_flops = [n for n, cell in logic if cell["scan_in"]]
        plain_flops = [n for n, cell in logic if cell["sequential"] == "ff" and not cell["scan_in"]]
        spares = set()
        if args.leave_out_tied:
            spares = {n for n in scan_flops if n not in chained and design.tied(n)}
            print(f"scan_chains: {len(spares)} scan flops with SCE, SCD and CLK on tie cells left out", flush=True)
        unchained = [n for n in scan_flops if n not in chained and n not in spares]

        print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  {'clock':<12}  first and last flop")
        for index, chain in enumerate(chains):
            if chain is None:
                print(f"{index:>5}  {'broken':>6}")
                continue
            flops, inverted, roots = chain
            ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
            print(f"{index:>5}  {len(flops):>6}  {inverted:>8}  {','.join(roots):<12}  {ends}")
        print(f"scan_chains: {len(scan_flops)} scan flops, {len(chained)} in chains, "
              f"{len(unchained)} outside, {len(plain_flops)} flops without scan")
        if unchained:
            faults.append(f"{len(unchained)} scan flops in no chain, such as {', '.join(unchained[:5])}")
        if plain_flops:
            faults.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:5])}")
    except CheckError as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        print("SCAN TRACE FAIL")
        return 1

    # Write the lengths for the testbench
    if args.include and not faults:
        lengths = ", ".join(str(len(c[0])) for c in chains)
        inverted = ", ".join(f"1'b{c[1]}" for c in chains)
        with open(args.include, "w") as include:
            include.write(f"// Scan chains of {args.netlist}\n")
            include.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
            include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
            include.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        print(f"scan_chains: wrote {args.include}")

    for fault in faults:
        print(f"scan_chains: fault: {fault}")
    print("SCAN TRACE FAIL" if faults else "SCAN TRACE PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_chains: error: {error}", file=sys.stderr)
        print("SCAN TRACE FAIL")
        sys.exit(1)
