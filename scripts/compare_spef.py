#!/usr/bin/env python3
# Parasitics comparison

import argparse
import sys


def totals(path):
    """Ground and coupling capacitance and resistance summed over every net."""
    print(f"compare_spef: reading {path}", flush=True)
    scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
    cap_unit = 1.0
    ground = coupling = resistance = 0.0
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                cap_unit = float(words[1]) * scale[words[2].upper()]
            elif words[0] == "*D_NET":
                nets += 1
                section = None
            elif words[0] in ("*CAP", "*RES", "*CONN", "*END"):
                section = words[0]
            elif section == "*CAP" and len(words) == 3:
                ground += float(words[2]) * cap_unit
            elif section == "*CAP" and len(words) == 4:
                coupling += float(words[3]) * cap_unit
            elif section == "*RES" and len(words) == 4:
                resistance += float(words[3])
    if nets == 0:
        raise SystemExit(f"compare_spef: {path} holds no net")
    return {"nets": nets, "ground_pf": ground, "coupling_pf": coupling, "total_pf": ground + coupling,
            "resistance_ohm": resistance}


def main():
    parser = argparse.ArgumentParser(description="Compare the totals of two SPEF files of one layout")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference of total capacitance, percent")
    options = parser.parse_args()
    reference = totals(options.reference)
    candidate = totals(options.candidate)
    for name in ("nets", "ground_pf", "coupling_pf", "total_pf", "resistance_ohm"):
        change = 100.0 * (candidate[name] - reference[name]) / reference[name] if reference[name] else 0.0
        print(f"compare_spef: {name:15s} {reference[name]:14.3f} {candidate[name]:14.3f} {change:+7.2f}%")
    change = 100.0 * (candidate["total_pf"] - reference["total_pf"]) / reference["total_pf"]
    passed = abs(change) <= options.limit and candidate["nets"] == reference["nets"]
    print(f"compare_spef: {'PASS' if passed else 'FAIL'}: total capacitance {change:+.2f}% (limit {options.limit}%)")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
