#!/usr/bin/env python3
# Abstract comparison

import argparse
import re
import sys


def read_abstract(path):
    """Outline, pins with their shapes, and obstructions of one LEF macro."""
    print(f"compare_lef: reading {path}", flush=True)
    outline = None
    pins = {}
    obstructions = []
    antennas = {}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            outline = " ".join(words[1:4])
        elif words[0] == "PIN":
            section, pin = "pin", words[1]
            pins[pin] = {"attributes": [], "shapes": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif words[0] == "END" and section == "obs":
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            shape = (layer, " ".join(words))
            if section == "pin":
                pins[pin]["shapes"].append(shape)
            elif section == "obs":
                obstructions.append(shape)
        elif section == "pin" and words[0].startswith("ANTENNA"):
            antennas.setdefault(pin, []).append(" ".join(words))
        elif section == "pin" and words[0] in ("DIRECTION", "USE", "SHAPE"):
            pins[pin]["attributes"].append(" ".join(words))
    if outline is None or not pins:
        raise SystemExit(f"compare_lef: {path} has no macro outline or no pins")
    return outline, pins, obstructions, antennas


def main():
    parser = argparse.ArgumentParser(description="Compare two abstracts of one block")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    options = parser.parse_args()
    reference = read_abstract(options.reference)
    candidate = read_abstract(options.candidate)
    failures = []

    # Outline
    if reference[0] != candidate[0]:
        failures.append(f"outline {reference[0]} against {candidate[0]}")

    # Pins and their shapes
    for name in sorted(set(reference[1]) | set(candidate[1])):
        if name not in candidate[1] or name not in reference[1]:
            failures.append(f"pin {name} is in one abstract only")
        elif reference[1][name] != candidate[1][name]:
            failures.append(f"pin {name} differs")
    print(f"compare_lef: {len(reference[1])} and {len(candidate[1])} pins compared")

    # Obstructions
    if sorted(reference[2]) != sorted(candidate[2]):
        failures.append(f"obstructions differ ({len(reference[2])} against {len(candidate[2])} shapes)")
    print(f"compare_lef: {len(reference[2])} and {len(candidate[2])} obstruction shapes compared")

    # Antenna figures are reported, not judged
    changed = [name for name in reference[3] if reference[3].get(name) != candidate[3].get(name)]
    print(f"compare_lef: antenna figures differ on {len(changed)} pins {' '.join(changed[:8])}")

    for failure in failures[:20]:
        print(f"compare_lef: fault: {failure}")
    print(f"compare_lef: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
