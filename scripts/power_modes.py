#!/usr/bin/env python3
# Power by operating mode

import argparse
import json
import os
import re
import sys
import tomllib

GROUPS = ("clock", "sequential", "combinational", "macro")
MODES = ("whole", "full", "no_samples", "lane0_off", "lanes_off")
MATCH_MW = 0.05

# The power check notes its window in whole ns
WINDOW_NS = 1.0


def read_run(folder, mode_file=None):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        return None, f"{path}: the power check is {check.get('status', 'absent')}"
    figures = {name: entry["value"] for name, entry in check["figures"].items()}

    # Take the window from the mode file, and make sure that the run used it
    power = (mode_file or {}).get("power", {})
    asked = [power.get("from_ns"), power.get("to_ns")]
    used = [None, None]
    for note in check.get("notes", []):
        found = re.search(r"counted from (\S+) to (\S+) ns", note)
        if found:
            used = [float(found[1]), float(found[2])]
    window = f"{asked[0]} to {asked[1]} ns" if asked[0] is not None else "whole run"
    if (asked[0] is None) != (used[0] is None) or \
            (asked[0] is not None and max(abs(asked[0] - used[0]), abs(asked[1] - used[1])) > WINDOW_NS):
        return None, f"{path}: the run counted {used[0]} to {used[1]} ns, the mode file asks {window}"
    figures["logic_power_mw"] = figures["power_mw"] - figures["macro_power_mw"]

    # Take the core period that the run applied
    period = None
    for item in check.get("items", []):
        found = re.search(r"runs clk at (\S+) ns", item.get("text", ""))
        if item.get("name") == "period/clk" and found:
            period = found[1]
    return {"figures": figures, "window": window, "folder": folder, "period": period or "?"}, None


def main():
    parser = argparse.ArgumentParser(description="Collect the power of each release and mode into a table.")
    parser.add_argument("--runs", default="build/signoff", help="folder that holds modes_RELEASE_MODE")
    parser.add_argument("--release", action="append", required=True,
                        help="RELEASE[:PERIOD][=SIGNOFF_REPORT]; a PERIOD takes the mode files MODE_PERIODns, and "
                             "the whole run must give the sign-off's power_mw")
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    parser.add_argument("--json", help="also write the table here")
    arguments = parser.parse_args()

    rows = []
    errors = []
    for entry in arguments.release:
        release, _, signoff_report = entry.partition("=")
        release, _, period = release.partition(":")
        windows = f"_{period}ns" if period else ""
        for mode in arguments.modes:
            folder = os.path.join(arguments.runs, f"modes_{release}_{mode}")
            print(f"power_modes: reading {folder}", file=sys.stderr)
            with open(f"signoff/doppler_tracker_modes_{mode}{windows}.toml", "rb") as handle:
                mode_file = tomllib.load(handle)
            run, error = read_run(folder, mode_file)
            if error:
                errors.append(error)
                continue
            rows.append({"release": release, "mode": mode} | run)

            # Compare the whole run with the release's own sign-off
            if mode == "whole" and not signoff_report:
                print(f"power_modes: {release} has no sign-off report, so its whole run is not compared", file=sys.stderr)
            if mode == "whole" and signoff_report:
                reference, error = read_run(os.path.dirname(signoff_report))
                if error:
                    errors.append(error)
                    continue
                expected = reference["figures"]["power_mw"]
                found = run["figures"]["power_mw"]
                if abs(found - expected) > MATCH_MW:
                    errors.append(f"{release}: the whole run gives {found:.2f} mW, its sign-off {expected:.2f} mW")
                else:
                    print(f"power_modes: {release} whole run {found:.2f} mW, sign-off {expected:.2f} mW", file=sys.stderr)

    # Print the table
    columns = ["power_mw", "logic_power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    header = ["release", "mode", "clk ns"] + [name.replace("_power_mw", "").replace("_mw", "") for name in columns] \
        + ["window", "run"]
    lines = [[row["release"], row["mode"], row["period"]] + [f"{row['figures'][name]:.2f}" for name in columns]
             + [row["window"], row["folder"]] for row in rows]
    widths = [max(len(line[index]) for line in [header] + lines) for index in range(len(header))]
    for line in [header] + lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())

    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump(rows, handle, indent=2)
    for error in errors:
        print(f"power_modes: {error}", file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
