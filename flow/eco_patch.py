#!/usr/bin/env python3
# Functional ECO patch

import argparse
import hashlib
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# Liberty pins and cell kinds

def read_liberty(path, cells):
    print(f"eco_patch: reading {path}", flush=True)
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    stack = []
    cell = None
    pin = None
    for match in token.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if group:
            name = argument.strip().strip('"')
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "sequential": False})
            elif group in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = name
                cell["pins"].setdefault(pin, "input")
            elif group in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif close:
            if stack:
                ended = stack.pop()
                if ended == "cell":
                    cell = None
                elif ended in ("pin", "bus"):
                    pin = None
        elif attribute == "direction" and cell is not None and pin is not None:
            cell["pins"][pin] = value.strip().strip('"')
        elif attribute == "function" and cell is not None and pin is not None:
            expression = value.strip().strip('"').replace("!", "~").replace("+", "|")
            cell.setdefault("functions", {})[pin] = compile(expression, pin, "eval")
        elif attribute == "clock_gating_integrated_cell" and cell is not None:
            cell["sequential"] = True


# Flat gate-level netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def bits_of(tokens, widths):
    """Bit list of one connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        part = []
        for item in tokens[1:-1]:
            if item == "," and depth == 0:
                bits.extend(bits_of(part, widths))
                part = []
                continue
            if item == "{":
                depth += 1
            elif item == "}":
                depth -= 1
            part.append(item)
        bits.extend(bits_of(part, widths))
        return bits
    first = tokens[0]
    if re.match(r"\d+'", first):
        size, value = first.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [f"const:{(number >> index) & 1}" for index in reversed(range(int(size)))]
    name = first[1:] if first.startswith("\\") else first
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def read_netlist(path, cells):
    print(f"eco_patch: reading {path}", flush=True)
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = NETLIST_TOKEN.findall(text)
    widths = {}
    ports = {}
    instances = {}
    position = 0
    count = len(tokens)

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < count:
        word = tokens[position]
        if word in ("module",):
            statement()
        elif word in ("input", "output", "inout", "wire"):
            items = statement()
            direction = items[0]
            rest = items[1:]
            span = None
            if rest and rest[0] == "[":
                span = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for item in rest:
                if item == ",":
                    continue
                name = item[1:] if item.startswith("\\") else item
                if span:
                    widths[name] = span
                if direction != "wire":
                    ports[name] = direction
        elif word == "assign":
            raise PatchError(f"{path}: assign statements are not handled")
        elif word == "endmodule":
            position += 1
        else:
            master = word
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            position += 2
            items = statement()
            if master not in cells:
                raise PatchError(f"{path}: cell {master} of {name} has no Liberty view")
            pins = {}
            index = 1
            while index < len(items) - 1:
                if items[index] == ".":
                    pin = items[index + 1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        if items[end] == "(":
                            depth += 1
                        elif items[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = bits_of(items[start:end], widths)
                    index = end + 1
                else:
                    index += 1
            instances[name] = (master, pins)

    # expand buses of instance pins to bit names
    connections = {}
    for name, (master, pins) in instances.items():
        bits = {}
        for pin, nets in pins.items():
            if len(nets) == 1:
                bits[pin] = nets[0]
            else:
                for offset, net in enumerate(reversed(nets)):
                    bits[f"{pin}[{offset}]"] = net
        connections[name] = (master, bits)
    return connections, ports


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances, self.ports = read_netlist(path, cells)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        print(f"eco_patch: {path}: {len(self.instances)} instances", flush=True)

    def direction(self, master, pin):
        base = pin.split("[")[0]
        return self.cells[master]["pins"].get(base, "input")

    def sequential(self, name):
        return self.cells[self.instances[name][0]]["sequential"]

    def registers(self):
        return sorted(name for name in self.instances if self.sequential(name))

    def leaf(self, net):
        """Name a net that the cone walk does not enter, else None."""
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            base = net.split("[")[0]
            if base in self.ports or net in self.ports:
                return f"port:{net}"
            raise PatchError(f"net {net} has no driver")
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if self.sequential(name) or not self.cells[master].get("logic", True):
            return f"pin:{name}:{pin}"
        return None

    def signature(self, net, memo):
        """Bit-parallel random simulation of the logic that drives a net.

        Leaves take values seeded by their names, so a register of the same
        name gets the same stimulus in both netlists.
        """
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = [(input_pin, input_net) for input_pin, input_net in pins.items()
                      if self.direction(master, input_pin) != "output"]
            waiting = [input_net for _, input_net in inputs if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.cells[master].get("functions", {}).get(pin)
            if function is None:
                raise PatchError(f"{master}/{pin} of {name} has no function")
            values = {input_pin: memo[input_net] for input_pin, input_net in inputs}
            memo[current] = eval(function, {}, values) & MASK
            stack.pop()
        return memo[net]

    def leaves(self, net):
        """Registers, ports and constants that the logic driving a net reads."""
        found = set()
        leaf = self.leaf(net)
        if leaf is not None:
            return {leaf}
        for cell in self.cone(net):
            master, pins = self.instances[cell]
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "output":
                    leaf = self.leaf(input_net)
                    if leaf is not None:
                        found.add(leaf)
        return found

    def cone(self, net):
        """Combinational cells that drive a net, up to registers, ports and constants."""
        cells = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in seen:
                continue
            seen.add(name)
            cells.append(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if self.direction(master, pin) != "output":
                    stack.append(input_net)
        return cells


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


def leaf_value(leaf):
    if leaf.startswith("const:"):
        return MASK if leaf.endswith("1") else 0
    text = leaf
    invert = False
    if leaf.startswith("pin:"):
        name, pin = leaf[4:].rsplit(":", 1)
        if pin == "Q_N":
            invert = True
            pin = "Q"
        text = f"pin:{name}:{pin}"
    value = int.from_bytes(hashlib.shake_256(text.encode()).digest(PATTERNS // 8), "big")
    return (~value & MASK) if invert else value


def data_pins(netlist, name):
    master, pins = netlist.instances[name]
    return sorted(pin for pin in pins if netlist.direction(master, pin) != "output"
                  and pin not in ("CLK", "GATE", "SCE", "SCD", "RESET_B", "SET_B"))


def main():
    parser = argparse.ArgumentParser(description="Cone patch from two synthesized netlists")
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--tcl", required=True, help="patch for the layout session")
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    cells = {}
    for path in options.liberty:
        read_liberty(path, cells)
    for name, cell in cells.items():
        if not any(direction == "output" for direction in cell["pins"].values()):
            cell["logic"] = False
        if "sram" in name:
            cell["logic"] = False
    old = Netlist(options.old, cells)
    new = Netlist(options.new, cells)

    # Compare the registers' next-state logic
    old_memo = {}
    new_memo = {}
    changed = []
    added = []
    removed = [name for name in old.registers() if name not in new.instances]
    for name in new.registers():
        if name not in old.instances:
            added.append(name)
    for name in new.registers():
        if name in added:
            continue
        # a register that reads a new register has new logic by construction
        leaves = set()
        for pin in data_pins(new, name):
            leaves |= new.leaves(new.instances[name][1][pin])
        if any(leaf.startswith("pin:") and leaf[4:].rsplit(":", 1)[0] in added for leaf in leaves):
            changed.append(name)
            continue
        for pin in data_pins(new, name):
            new_net = new.instances[name][1].get(pin)
            old_net = old.instances[name][1].get(pin)
            if old_net is None or new.signature(new_net, new_memo) != old.signature(old_net, old_memo):
                changed.append(name)
                break
    print(f"eco_patch: {len(changed)} registers with new next-state logic, {len(added)} new, "
          f"{len(removed)} gone", flush=True)
    if removed:
        raise PatchError("registers were removed: " + " ".join(removed[:10]))

    # Collect the new cones
    targets = [(name, pin) for name in changed + added for pin in data_pins(new, name)]
    cone_cells = []
    seen = set()
    for name, pin in targets:
        for cell in new.cone(new.instances[name][1][pin]):
            if cell not in seen:
                seen.add(cell)
                cone_cells.append(cell)
    old_cone = set()
    for name in changed:
        for pin in data_pins(old, name):
            old_cone.update(old.cone(old.instances[name][1][pin]))

    # Name the cone's cells and nets
    cell_names = {cell: f"eco_cell_{index}" for index, cell in enumerate(sorted(cone_cells))}
    net_names = {}

    def reference(net):
        leaf = new.leaf(net)
        if leaf is None:
            if net not in net_names:
                net_names[net] = f"eco_net_{len(net_names)}"
            return ["net", net_names[net]]
        kind, _, rest = leaf.partition(":")
        if kind == "const":
            return ["const", rest]
        if kind == "port":
            return ["port", rest]
        name, pin = rest.rsplit(":", 1)
        if name in added:
            return ["flop", name, pin]
        return ["pin", name, pin]

    # Write the patch for the layout session
    def tcl_word(text):
        return "{" + text + "}"

    lines = ["# Functional patch, generated by flow/eco_patch.py; do not edit", ""]
    lines.append("set eco_cells {")
    for cell in sorted(cone_cells, key=lambda item: cell_names[item]):
        master, pins = new.instances[cell]
        pin_words = []
        for pin, net in sorted(pins.items()):
            if new.direction(master, pin) == "output" and net not in net_names and not new.loads.get(net):
                continue
            pin_words.append(f"{pin} {{{' '.join(tcl_word(part) for part in reference(net))}}}")
        lines.append(f"  {{{cell_names[cell]} {master} {tcl_word(cell)} {{{' '.join(pin_words)}}}}}")
    lines.append("}")
    lines.append("set eco_flops {")
    for name in added:
        master, pins = new.instances[name]
        pin_words = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                driver = new.driver.get(net)
                pin_words.append(f"CLK {{clock {tcl_word(driver[0] if driver else net)}}}")
            else:
                pin_words.append(f"{pin} {{{' '.join(tcl_word(part) for part in reference(net))}}}")
        lines.append(f"  {{{tcl_word(name)} {master} {{{' '.join(pin_words)}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in changed:
        for pin in data_pins(new, name):
            net = new.instances[name][1][pin]
            lines.append(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(part) for part in reference(net))}}}}}")
    lines.append("}")
    with open(options.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Summarize the patch
    masters = defaultdict(int)
    for cell in cone_cells:
        masters[new.instances[cell][0]] += 1
    summary = [
        f"registers with new next-state logic: {len(changed)}",
        f"new registers: {len(added)}",
        f"cone cells of the patched netlist: {len(cone_cells)}",
        f"cone cells of the frozen netlist: {len(old_cone)}",
        "changed registers:",
        *[f"  {name}" for name in changed],
        "new registers:",
        *[f"  {name}" for name in added],
        "cone cells by master:",
        *[f"  {master} {number}" for master, number in sorted(masters.items())],
    ]
    with open(options.summary, "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary[:4]))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"eco_patch: error: {error}", file=sys.stderr)
        sys.exit(1)
