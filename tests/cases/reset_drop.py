#!/usr/bin/env python3
# Register without its reset

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with the reset assignment of one register removed")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("register")
    parser.add_argument("--load-when", help="load the register only while this expression is true")
    args = parser.parse_args()

    lines = open(args.source).read().split("\n")
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=")

    # Drop the first assignment below a reset condition
    in_reset = False
    for number, line in enumerate(lines):
        if re.search(r"if\s*\(\s*!\s*\w*rst\w*\s*\)", line):
            in_reset = True
        elif in_reset and re.search(r"\belse\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            print(f"reset_drop: {args.source}:{number + 1}: removed '{line.strip()}'")
            del lines[number]
            break
    else:
        print(f"reset_drop: no reset assignment of {args.register} in {args.source}")
        return 1

    # Load only on the condition, so that an unknown start value is kept
    if args.load_when:
        loads = 0
        for number, line in enumerate(lines):
            if assignment.match(line):
                indent = line[:len(line) - len(line.lstrip())]
                lines[number] = f"{indent}if ({args.load_when}) {line.strip()}"
                print(f"reset_drop: {args.source}:{number + 1}: now '{lines[number].strip()}'")
                loads += 1
        if loads == 0:
            print(f"reset_drop: no load of {args.register} in {args.source}")
            return 1

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"reset_drop: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
