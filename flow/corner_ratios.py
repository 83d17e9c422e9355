#!/usr/bin/env python3
"""Corner ratios of the standard cells"""

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
TYPICAL = "tt_025C_1v80"
CORNERS = {"slow": "ss_100C_1v60", "fast": "ff_n40C_1v95"}

# Arcs compared across corners: cell, pin, related pin and kind
ARCS = [
    ("inv_1", "Y", "A", "delay"),
    ("buf_1", "X", "A", "delay"),
    ("nand2_1", "Y", "A", "delay"),
    ("dfxtp_1", "Q", "CLK", "delay"),
    ("sdfxtp_1", "Q", "CLK", "delay"),
    ("dfxtp_1", "D", "CLK", "setup"),
    ("sdfxtp_1", "D", "CLK", "setup"),
    ("dfxtp_1", "D", "CLK", "hold"),
    ("sdfxtp_1", "D", "CLK", "hold"),
]
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
TABLES = {"delay": ("cell_rise", "cell_fall"), "setup": ("rise_constraint", "fall_constraint"),
          "hold": ("rise_constraint", "fall_constraint")}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children
                if child.kind == kind and (name is None or name in child.names)]


def parse(text):
    """Liberty text as a tree of groups, their attributes and complex attributes."""
    tokens = [token.strip('"') for token in TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [word for word in tokens[position + 2:close] if word != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = Group(token, arguments)
                stack[-1].children.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(arguments)
                position = close + 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ValueError("unexpected Liberty token %r" % token)
    return root


def cell_text(text, name):
    """The group of one cell, found by brace matching."""
    match = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text, re.M)
    if match is None:
        raise KeyError(name)
    depth = 0
    for token in re.finditer(r'"(?:[^"\\]|\\.)*"|[{}]', text[match.end() - 1:]):
        if token.group() == "{":
            depth += 1
        elif token.group() == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():match.end() - 1 + token.end()]
    raise ValueError("unterminated cell " + name)


def numbers(value):
    return [float(word) for word in " ".join(value).replace(",", " ").replace('"', " ").split()]


def templates(text):
    """Variable order of each lookup table template."""
    header = text[:text.find("cell (")]
    found = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', header, re.S):
        variables = re.findall(r'variable_\d\s*:\s*"?(\w+)"?', match.group(2))
        found[match.group(1)] = variables
    return found


def lookup(table, variables, point):
    """Bilinear interpolation of a table at named variable values."""
    first = numbers(table.attributes["index_1"][0])
    second = numbers(table.attributes["index_2"][0]) if "index_2" in table.attributes else [0.0]
    values = numbers(table.attributes["values"][0])
    rows = [values[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    x = point[variables[0]]
    y = point[variables[1]] if len(variables) > 1 else 0.0

    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = next((index for index, level in enumerate(axis) if level >= value), len(axis) - 1)
        upper = max(upper, 1)
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    i0, i1, fx = bracket(first, x)
    j0, j1, fy = bracket(second, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


class Library:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.templates = templates(self.text)
        self.cells = {}

    def arc(self, cell, pin, related, kind, point):
        """Rise and fall values of one arc at the operating point."""
        if cell not in self.cells:
            self.cells[cell] = parse(cell_text(self.text, PREFIX + cell)).children[0]
        pins = self.cells[cell].find("pin", pin)
        if not pins:
            raise KeyError("%s has no pin %s in %s" % (cell, pin, self.path))
        values = []
        for timing in pins[0].find("timing"):
            if timing.attributes.get("related_pin") != related:
                continue
            if kind in TIMING_TYPES and timing.attributes.get("timing_type") != TIMING_TYPES[kind]:
                continue
            if kind == "delay" and timing.attributes.get("timing_type", "combinational") not in \
                    ("combinational", "rising_edge"):
                continue
            for name in TABLES[kind]:
                table = timing.find(name)[0]
                template = table.names[0]
                if template not in self.templates:
                    raise KeyError("template %s of %s/%s is not in %s" % (template, cell, pin, self.path))
                values.append(lookup(table, self.templates[template], point))
            return values
        raise KeyError("%s has no %s arc %s to %s in %s" % (cell, kind, related, pin, self.path))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.ref/sky130_fd_sc_hd/lib"))
    parser.add_argument("--slew", type=float, default=0.1, help="input and clock transition, ns")
    parser.add_argument("--load", type=float, default=0.01, help="output load, pF")
    parser.add_argument("--table", help="report file")
    parser.add_argument("--ratios", help="ratios for the SRAM re-timing")
    args = parser.parse_args()

    point = {"input_net_transition": args.slew, "total_output_net_capacitance": args.load,
             "related_pin_transition": args.slew, "constrained_pin_transition": args.slew}
    names = {"typical": TYPICAL, **CORNERS}
    libraries = {}
    for corner, pvt in names.items():
        path = os.path.join(args.lib_dir, "%s%s.lib" % (PREFIX, pvt))
        if not os.path.isfile(path):
            sys.exit("corner_ratios: no Liberty file %s" % path)
        print("corner_ratios: reading %s" % path, flush=True)
        libraries[corner] = Library(path)

    # Compare every arc at equal slew and load
    rows = []
    ratios = {(corner, kind): [] for corner in CORNERS for kind in ("delay", "setup", "hold")}
    for cell, pin, related, kind in ARCS:
        values = {corner: library.arc(cell, pin, related, kind, point) for corner, library in libraries.items()}
        for edge, index in (("rise", 0), ("fall", 1)):
            typical = values["typical"][index]
            if abs(typical) < 0.005:
                sys.exit("corner_ratios: %s %s %s %s is %.4f ns at tt, too small for a ratio"
                         % (cell, related, pin, kind, typical))
            arc = "%s->%s" % (related, pin) if kind == "delay" else "%s@%s" % (pin, related)
            row = [cell, arc, kind, edge, typical]
            for corner in CORNERS:
                ratio = values[corner][index] / typical
                if ratio <= 0:
                    sys.exit("corner_ratios: %s %s %s changes sign between tt and %s" % (cell, pin, kind, corner))
                ratios[(corner, kind)].append(ratio)
                row += [values[corner][index], ratio]
            rows.append(row)

    # Scale the SRAM the way that costs most slack
    # Delays grow most at ss for setup and shrink most at ff for hold. A check
    # that is larger binds more, but the SRAM's hold is negative, so the
    # smallest ff ratio brings it closest to zero.
    chosen = {
        "slow_cell_delay": max(ratios[("slow", "delay")]),
        "slow_cell_check": max(ratios[("slow", "setup")]),
        "fast_cell_delay": min(ratios[("fast", "delay")]),
        "fast_cell_check": min(ratios[("fast", "hold")]),
    }

    lines = ["Kit corner ratios at %.3f ns transition and %.4f pF load (%s over %s)"
             % (args.slew, args.load, ", ".join(CORNERS.values()), TYPICAL), ""]
    lines.append("%-10s %-9s %-6s %-5s %9s %9s %7s %9s %7s"
                 % ("cell", "arc", "kind", "edge", "tt ns", "ss ns", "ss/tt", "ff ns", "ff/tt"))
    for cell, arc, kind, edge, typical, slow, slow_ratio, fast, fast_ratio in rows:
        lines.append("%-10s %-9s %-6s %-5s %9.4f %9.4f %7.3f %9.4f %7.3f"
                     % (cell, arc, kind, edge, typical, slow, slow_ratio, fast, fast_ratio))
    lines += ["", "Ratios for the SRAM's typical view", ""]
    lines.append("%-16s %7s  %s" % ("derate", "ratio", "taken from"))
    lines.append("%-16s %7.3f  %s" % ("slow cell_delay", chosen["slow_cell_delay"], "largest ss/tt delay"))
    lines.append("%-16s %7.3f  %s" % ("slow cell_check", chosen["slow_cell_check"], "largest ss/tt setup"))
    lines.append("%-16s %7.3f  %s" % ("fast cell_delay", chosen["fast_cell_delay"], "smallest ff/tt delay"))
    lines.append("%-16s %7.3f  %s" % ("fast cell_check", chosen["fast_cell_check"], "smallest ff/tt hold"))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.table:
        Path(args.table).write_text(report)
    if args.ratios:
        Path(args.ratios).write_text("".join("%s %.4f\n" % item for item in chosen.items()))
        print("corner_ratios: wrote %s" % args.ratios)


if __name__ == "__main__":
    main()
