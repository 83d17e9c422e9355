#!/usr/bin/env python3
"""Equivalence report summary"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of an eqcheck run")
    args = parser.parse_args()

    report = json.load(open(args.report))
    comparison = report.get("comparison", {})
    counted = report.get("counted", {})
    compared = comparison.get("compare_points_compared") or 0
    comparable = comparison.get("compare_points_comparable") or 0
    claim = report.get("claim", "")
    print(f"equivalence_report: verdict {report.get('verdict')}, exit {report.get('exit_code')}, "
          f"{compared} of {comparable} compare points proved "
          f"({counted.get('outputs_compared')} outputs, {counted.get('box_pins_compared')} macro pins), "
          f"{comparison.get('differences_found')} differences, {report.get('resources', {}).get('wall_s', 0):.0f} s")
    for line in report.get("assumes", []):
        print(f"equivalence_report: assumed: {line}")

    # Accept a proof alone
    # A point that only random runs or the search's budget decided leaves the
    # solver without UNSAT and the certificate unchecked.
    faults = []
    if report.get("verdict") != "EQUIVALENT" or report.get("exit_code") != 0 or report.get("end") != "pass":
        faults.append(f"verdict {report.get('verdict')}: {report.get('why')}")
    if compared == 0 or compared != comparable:
        faults.append(f"{compared} of {comparable} compare points compared")
    if comparison.get("differences_found"):
        faults.append(f"{comparison.get('differences_found')} differences")
    if comparison.get("sat_result") != "UNSAT":
        faults.append(f"solver result {comparison.get('sat_result')}, not UNSAT")
    if "accepted the certificate" not in claim:
        faults.append("no checked certificate")
    if any(word in claim.lower() for word in ("simulat", "random")):
        faults.append("the claim rests on simulation")
    for reason in report.get("reasons", []):
        faults.append(f"{reason.get('code')}: {reason.get('detail')}")

    for fault in faults:
        print(f"equivalence_report: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("equivalence_report: PASS every compare point proved")


if __name__ == "__main__":
    main()
