#!/usr/bin/env python3
# Pin sides and order of two abstracts

import argparse
import re
import sys

EDGE_TOLERANCE = 0.01


def read_abstract(path):
    """Outline and, for each pin, its attributes and shapes, from one LEF macro."""
    print(f"compare_pin_sides: reading {path}", flush=True)
    outline = None
    pins = {}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            outline = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif section == "pin" and words[0] == "LAYER":
            layer = words[1]
        elif section == "pin" and words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif section == "pin" and words[0] == "POLYGON":
            raise SystemExit(f"compare_pin_sides: FAIL: pin {pin} in {path} has a polygon, which this check does not read")
    if outline is None or not pins:
        raise SystemExit(f"compare_pin_sides: FAIL: {path} has no macro outline or no pins")
    return outline, pins


def side_of(pin, outline):
    """Edge that the pin's shapes touch, with the position along that edge."""
    width, height = outline
    sides = set()
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        if x1 <= EDGE_TOLERANCE:
            sides.add(("west", layer, -(y1 + y2) / 2))
        if x2 >= width - EDGE_TOLERANCE:
            sides.add(("east", layer, -(y1 + y2) / 2))
        if y1 <= EDGE_TOLERANCE:
            sides.add(("south", layer, (x1 + x2) / 2))
        if y2 >= height - EDGE_TOLERANCE:
            sides.add(("north", layer, (x1 + x2) / 2))
    return sides


def edges(outline, pins):
    """Signal pins by edge, in order from north to south or from west to east, and failures."""
    by_edge = {}
    faults = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        sides = side_of(pin, outline)
        if len(sides) != 1:
            faults.append(f"pin {name} touches {len(sides)} edges")
            continue
        edge, layer, position = sides.pop()
        by_edge.setdefault(edge, []).append((position, name, layer))
    return {edge: sorted(members) for edge, members in by_edge.items()}, faults


def main():
    parser = argparse.ArgumentParser(description="Compare the pin sides and order of two abstracts of one block")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    options = parser.parse_args()
    reference_outline, reference_pins = read_abstract(options.reference)
    candidate_outline, candidate_pins = read_abstract(options.candidate)
    failures = []

    # Ports and their kinds
    for name in sorted(set(reference_pins) | set(candidate_pins)):
        if name not in candidate_pins or name not in reference_pins:
            failures.append(f"pin {name} is in one abstract only")
        elif (reference_pins[name]["direction"], reference_pins[name]["use"]) != \
                (candidate_pins[name]["direction"], candidate_pins[name]["use"]):
            failures.append(f"pin {name} changed direction or use")
    print(f"compare_pin_sides: {len(reference_pins)} and {len(candidate_pins)} pins compared")
    print(f"compare_pin_sides: outlines {reference_outline[0]} x {reference_outline[1]} um and "
          f"{candidate_outline[0]} x {candidate_outline[1]} um")

    # Supply pins on their layers
    for name, pin in reference_pins.items():
        if pin["use"] in ("POWER", "GROUND") and name in candidate_pins:
            layers = {shape[0] for shape in pin["shapes"]}
            if layers != {shape[0] for shape in candidate_pins[name]["shapes"]}:
                failures.append(f"supply pin {name} is not on {' '.join(sorted(layers))}")

    # Signal pins by edge and in order
    reference_edges, faults = edges(reference_outline, reference_pins)
    failures += [f"reference: {fault}" for fault in faults]
    candidate_edges, faults = edges(candidate_outline, candidate_pins)
    failures += faults
    for edge in sorted(set(reference_edges) | set(candidate_edges)):
        want = [(name, layer) for _, name, layer in reference_edges.get(edge, [])]
        have = [(name, layer) for _, name, layer in candidate_edges.get(edge, [])]
        print(f"compare_pin_sides: {edge} edge: {len(want)} and {len(have)} pins")
        if {name for name, _ in want} != {name for name, _ in have}:
            moved = sorted({name for name, _ in want} ^ {name for name, _ in have})
            failures.append(f"{edge} edge holds other pins: {' '.join(moved[:6])}")
        elif want != have:
            index = next(position for position, (old, new) in enumerate(zip(want, have)) if old != new)
            failures.append(f"{edge} edge order or layer differs at place {index}: {want[index]} against {have[index]}")

    for failure in failures[:20]:
        print(f"compare_pin_sides: fault: {failure}")
    print(f"compare_pin_sides: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
