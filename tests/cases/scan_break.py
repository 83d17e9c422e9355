#!/usr/bin/env python3
# Broken scan chain from a stitched netlist

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with one scan connection broken")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["move_scd", "hold_sce"], required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    scan_inputs = list(re.finditer(r"\.SCD\(\s*([^()]*?)\s*\)", text))
    scan_enables = list(re.finditer(r"\.SCE\(\s*([^()]*?)\s*\)", text))
    if len(scan_inputs) < 3:
        print(f"scan_break: {args.netlist} holds {len(scan_inputs)} SCD pins, too few to break")
        return 1

    # Reconnect the middle flop's scan input to the next flop's scan input net
    if args.fault == "move_scd":
        middle = scan_inputs[len(scan_inputs) // 2]
        other = scan_inputs[len(scan_inputs) // 2 + 1]
        # Keep the space that ends an escaped name
        net = other.group(1) + (" " if other.group(1).startswith("\\") else "")
        replacement = f".SCD({net})"
        print(f"scan_break: SCD net {middle.group(1)} becomes {other.group(1)}")
    else:
        middle = scan_enables[len(scan_enables) // 2]
        replacement = ".SCE(1'b0)"
        print(f"scan_break: SCE net {middle.group(1)} becomes 1'b0")
    text = text[:middle.start()] + replacement + text[middle.end():]

    with open(args.output, "w") as output:
        output.write(text)
    print(f"scan_break: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
