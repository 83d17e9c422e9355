"""Timing model with one arc shifted"""

import argparse
import re
import sys


def closing_brace(text, start):
    """Index just past the brace that closes the one opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def shift_values(group, shift):
    def shift_table(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?",
                         lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(1))
        return f"values({numbers})"
    return re.subn(r"values\(([^)]*)\)", shift_table, group)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--type", required=True, help="timing_type of the arc, such as setup_rising")
    parser.add_argument("--shift", type=float, required=True, help="ns added to every value of the arc")
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.model) as file:
        text = file.read()

    # Find the pin's group
    header = f'pin("{args.pin}") {{'
    start = text.find(header)
    if start < 0:
        print(f"shift_model_arc: no pin {args.pin} in {args.model}")
        return 1
    end = closing_brace(text, start)

    # Shift the tables of each matching timing group
    tables = 0
    position = start
    while True:
        found = text.find("timing() {", position, end)
        if found < 0:
            break
        group_end = closing_brace(text, found)
        group = text[found:group_end]
        if f"timing_type : {args.type};" in group:
            group, count = shift_values(group, args.shift)
            text = text[:found] + group + text[group_end:]
            end += len(group) - (group_end - found)
            group_end = found + len(group)
            tables += count
        position = group_end
    if tables == 0:
        print(f"shift_model_arc: no {args.type} arc on {args.pin}")
        return 1

    with open(args.out, "w") as file:
        file.write(text)
    print(f"shift_model_arc: {tables} {args.type} tables of {args.pin} shifted by {args.shift} ns into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
