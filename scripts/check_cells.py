#!/usr/bin/env python3
"""Approved cell check"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam", "always", "initial",
    "function", "task", "generate", "genvar", "specify", "primitive", "timescale",
}
INSTANCE = re.compile(
    r"^\s*(?:\(\*.*?\*\)\s*)*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)


def instances(text):
    """Module names defined in a netlist, and (cell, instance) for each instance."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)", text))
    found = []
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(1), match.group(2)))
    return modules, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path)
    parser.add_argument("--approved", type=Path, default=Path("build/cells/approved.txt"))
    parser.add_argument("--macro", action="append", default=[], help="a macro that may stand in the netlist")
    args = parser.parse_args()

    if not args.approved.is_file():
        print(f"check_cells: FAIL, no approved list at {args.approved}")
        return 1
    approved = {line.strip() for line in args.approved.read_text().splitlines() if line.strip()}
    allowed = approved | set(args.macro)
    print(f"check_cells: {len(approved)} approved cells, macros {' '.join(args.macro) or 'none'}")

    failed = False
    for netlist in args.netlists:
        if not netlist.is_file():
            print(f"check_cells: FAIL, {netlist} is missing")
            failed = True
            continue
        modules, found = instances(netlist.read_text())
        cells = Counter(cell for cell, _ in found if cell not in modules)
        first = {}
        for cell, name in found:
            first.setdefault(cell, name)
        barred = sorted(cell for cell in cells if cell not in allowed)
        print(f"check_cells: {netlist}: {sum(cells.values())} instances of {len(cells)} cells "
              f"in {len(modules)} modules")
        if not cells:
            print(f"check_cells: FAIL, {netlist} holds no cell instance")
            failed = True
        for cell in barred:
            print(f"check_cells: FAIL, {cell} is not approved ({cells[cell]} instances, such as {first[cell]})")
            failed = True
    print("check_cells: FAIL" if failed else "check_cells: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
