#!/usr/bin/env python3
"""Approved sky130_fd_sc_hd views"""

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_LIB = SRAM + "_TT_1p8V_25C.lib"

# Families barred whatever their drive
DELAY_FAMILIES = ("dlygate", "dlymetal", "clkdlybuf")
BARRED_FAMILIES = {"xor3", "xnor3", "mux4", "a2bb2o", "a2bb2oi", "o2bb2a", "o2bb2ai"}

# Approved cells that the flow must still never place. The lpflow cells need a
# keep-alive rail or an isolation domain that this block does not have, the
# probe cells carry metal on every layer, and the spare cell is for ECOs.
FLOW_EXCLUDED = re.compile(r"^(lpflow_|probec?_p_|macro_sparecell$)")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
CELL_HEADER = re.compile(r'^[ \t]*cell[ \t]*\([ \t]*"?([\w$]+)"?[ \t]*\)\s*(?=\{)', re.M)


def groups(text):
    """Top-level groups of a Liberty body as (kind, argument, body)."""
    found = []
    depth = 0
    start = head = 0
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "{":
            if depth == 0:
                head = text.rfind("\n", 0, match.start()) + 1
                start = match.end()
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                header = text[head:start - 1].strip()
                kind, _, argument = header.partition("(")
                found.append((kind.strip(), argument.rstrip(") \t").strip('" '), text[start:match.start()]))
    return found


def flat_attributes(body):
    """Simple attributes of a group, leaving out those of its subgroups."""
    plain = []
    depth = 0
    last = 0
    for match in TOKEN.finditer(body):
        token = match.group()
        if token == "{":
            if depth == 0:
                plain.append(body[last:body.rfind("\n", 0, match.start()) + 1])
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                last = match.end()
    plain.append(body[last:])
    return dict(re.findall(r'(\w+)\s*:\s*"?([^";\n]*)"?\s*;', "".join(plain)))


def cell_spans(text):
    """(name, start, end, body) of every cell group, end including its closing line."""
    spans = []
    for header in CELL_HEADER.finditer(text):
        depth = 0
        for match in TOKEN.finditer(text, header.end()):
            token = match.group()
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
                if depth == 0:
                    end = text.find("\n", match.end())
                    end = len(text) if end < 0 else end + 1
                    spans.append((header.group(1), header.start(), end, text[header.end() + 1:match.start()]))
                    break
    return spans


def describe(body):
    """Kind of a cell from its Liberty group: clock_gate, flop, latch, buffer, inverter, tie, no_pins or logic."""
    attributes = flat_attributes(body)
    parts = groups(body)
    kinds = {kind for kind, _, _ in parts}
    if "clock_gating_integrated_cell" in attributes:
        return "clock_gate"
    if kinds & {"ff", "ff_bank"}:
        return "flop"
    if kinds & {"latch", "latch_bank"}:
        return "latch"
    pins = [(name, flat_attributes(pin_body)) for kind, name, pin_body in parts if kind == "pin"]
    inputs = [name for name, pin in pins if pin.get("direction") == "input"]
    outputs = [pin for name, pin in pins if pin.get("direction") == "output"]
    if not pins:
        return "no_pins"
    functions = [pin.get("function", "").replace(" ", "") for pin in outputs]
    tristate = any("three_state" in pin for pin in outputs)
    if outputs and not inputs and all(function in ("0", "1") for function in functions):
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1 and not tristate:
        name = inputs[0]
        if functions[0] in (name, f"({name})"):
            return "buffer"
        if functions[0] in (f"!{name}", f"(!{name})", f"!({name})"):
            return "inverter"
    return "logic"


def lef_classes(lef_text):
    return dict(re.findall(r"^MACRO\s+(\S+)\s*\n\s*CLASS\s+([^;]+);", lef_text, re.M))


def split_name(cell):
    base = cell[len(PREFIX):]
    family, _, drive = base.rpartition("_")
    if not family or not drive.isdigit():
        return base, None
    return family, int(drive)


def judge(cell, kind, lef_class):
    """Verdict (True for approved) and reason for one kit cell."""
    family, drive = split_name(cell)
    if family.startswith(DELAY_FAMILIES):
        return False, "delay cell"
    if family in BARRED_FAMILIES:
        return False, f"{family} family"
    if lef_class and lef_class.split()[-1] == "ANTENNACELL":
        return True, "physical (antenna diode)"
    if kind == "no_pins":
        return True, f"physical ({(lef_class or 'CORE').split()[-1].lower()}, no signal pins)"
    # Level shifters and the spare-cell block behave as buffers and ties, but are neither
    if "lsbuf" in family:
        kind = "level shifter"
    elif family == "macro_sparecell":
        kind = "spare cell"
    if kind in ("inverter", "buffer", "flop", "clock_gate", "tie"):
        return True, kind
    if drive in (0, 1):
        return False, f"{kind} cell of drive {drive}"
    return True, kind


def restrict_liberty(source, target, approved):
    text = source.read_text()
    spans = cell_spans(text)
    pieces = []
    last = 0
    kept = 0
    for name, start, end, _ in spans:
        if name in approved:
            kept += 1
            continue
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    target.write_text("".join(pieces))
    return kept, len(spans)


def sram_liberty(source, target):
    """Copy of the SRAM view without the 0.04 ns transition limit of its address and mask buses."""
    text = source.read_text()
    cut, count = re.subn(r"^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*\n", "", text, flags=re.M)
    target.write_text(cut)
    return count


def sram_lef(source, target, gate_area):
    """Copy of the SRAM LEF with a gate area on every input pin, so that antenna repair sees the nets into it."""
    lines = []
    count = 0
    for line in source.read_text().splitlines(keepends=True):
        lines.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[:len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {gate_area} ;\n")
            count += 1
    target.write_text("".join(lines))
    return count


def cell_lef(source, target):
    """Copy of the cell LEF without the gate area that the kit gives the antenna diode's pin."""
    text = source.read_text()
    diode = re.search(r"^MACRO sky130_fd_sc_hd__diode_2\n.*?^END sky130_fd_sc_hd__diode_2\n", text, re.M | re.S)
    if diode is None:
        sys.exit("approved_cells: no sky130_fd_sc_hd__diode_2 in " + str(source))
    body, count = re.subn(r"^[ \t]*ANTENNAGATEAREA[^;]*;[ \t]*\n", "", diode.group(0), flags=re.M)
    target.write_text(text[:diode.start()] + body + text[diode.end():])
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/cells", help="output folder")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "sky130A" / "libs.ref"
    cells_dir = kit / "sky130_fd_sc_hd"
    sram_dir = kit / "sky130_sram_macros"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the kit
    libraries = {corner: cells_dir / "lib" / f"{PREFIX}{corner}.lib" for corner in CORNERS}
    for path in list(libraries.values()) + [cells_dir / "lef" / "sky130_fd_sc_hd.lef"]:
        if not path.is_file():
            sys.exit(f"approved_cells: missing {path}")
    print(f"approved_cells: reading {libraries['tt_025C_1v80']}")
    typical = libraries["tt_025C_1v80"].read_text()
    lef = lef_classes((cells_dir / "lef" / "sky130_fd_sc_hd.lef").read_text())
    kinds = {}
    for name, _, _, body in cell_spans(typical):
        kinds[name] = describe(body)

    # Judge every cell of the Liberty and the LEF
    verdicts = {}
    for cell in sorted(set(kinds) | set(lef)):
        if not cell.startswith(PREFIX):
            continue
        kind = kinds.get(cell, "no_pins" if cell in lef else "logic")
        verdicts[cell] = (kind,) + judge(cell, kind, lef.get(cell))
    approved = {cell for cell, (_, keep, _) in verdicts.items() if keep}
    dont_use = sorted(set(verdicts) - approved)
    flow_excluded = sorted(cell for cell in approved if FLOW_EXCLUDED.match(cell[len(PREFIX):]))

    # Write the lists
    (out / "approved.txt").write_text("".join(f"{cell}\n" for cell in sorted(approved)))
    (out / "dont_use.txt").write_text("".join(f"{cell}\n" for cell in sorted(dont_use + flow_excluded)))
    with open(out / "cells.tsv", "w") as table:
        table.write("cell\tkind\tapproved\treason\n")
        for cell, (kind, keep, reason) in verdicts.items():
            note = reason + ("; never placed by the flow" if cell in flow_excluded else "")
            table.write(f"{cell}\t{kind}\t{'yes' if keep else 'no'}\t{note}\n")

    # Report the classes
    physical = sorted(cell for cell, (_, keep, reason) in verdicts.items() if reason.startswith("physical"))
    reasons = {}
    for cell, (_, keep, reason) in verdicts.items():
        if not keep:
            reasons.setdefault(re.sub(r" of drive \d", " of drive 0 or 1", reason), []).append(cell)
    print(f"approved_cells: {len(verdicts)} kit cells, {len(approved)} approved, {len(dont_use)} removed")
    print(f"approved_cells: physical cells kept: {' '.join(c[len(PREFIX):] for c in physical)}")
    print("approved_cells: conb_1 is kept as the tie cell, not as a physical cell; "
          "latches count as logic cells and lose drives 0 and 1")
    for reason, cells in sorted(reasons.items()):
        print(f"approved_cells: removed, {reason}: {len(cells)}")
    print(f"approved_cells: approved but barred from the flow: {len(flow_excluded)} "
          "(lpflow, probe and spare cells)")

    # Restrict each corner's Liberty
    if approved - set(lef):
        sys.exit(f"approved_cells: approved cells without LEF: {sorted(approved - set(lef))}")
    for corner, source in libraries.items():
        target = out / f"{PREFIX}{corner}.approved.lib"
        kept, total = restrict_liberty(source, target, approved)
        print(f"approved_cells: {target.name}: {kept} of {total} cells")
        if corner != "tt_025C_1v80" and total != len(kinds):
            sys.exit(f"approved_cells: {corner} has {total} cells, the typical corner {len(kinds)}")

    # Copy the SRAM views for the flow
    count = sram_liberty(sram_dir / "lib" / SRAM_LIB, out / f"{SRAM}.lib")
    print(f"approved_cells: {SRAM}.lib: {count} transition limits of 0.04 ns removed")
    if count != 3:
        sys.exit("approved_cells: expected the limits of addr0, wmask0 and addr1")
    count = sram_lef(sram_dir / "lef" / f"{SRAM}.lef", out / f"{SRAM}.lef", 0.06)
    print(f"approved_cells: {SRAM}.lef: gate area added to {count} input pins")
    # Copy the cell LEF for the flow
    # The kit's diode pin carries a gate area as well as its diffusion, which
    # lets the antenna repair count every diode it adds as extra gate. The
    # sign-off rules see only the diffusion, so the flow reads a copy without it.
    count = cell_lef(cells_dir / "lef" / "sky130_fd_sc_hd.lef", out / "sky130_fd_sc_hd.lef")
    print(f"approved_cells: sky130_fd_sc_hd.lef: {count} gate area removed from the antenna diode")
    if count != 1:
        sys.exit("approved_cells: expected one gate area on the antenna diode")
    print(f"approved_cells: written to {out}")


if __name__ == "__main__":
    main()
