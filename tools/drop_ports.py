#!/usr/bin/env python3
"""Netlist port removal"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True, help="an output port of the top to take off")
    parser.add_argument("--top", default="doppler_tracker")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"\bmodule\s+{re.escape(args.top)}\b", text)
    if not start:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    # Keep each port as an inner wire, so that its drivers stay
    for port in args.port:
        header_end = module.index(";") + 1
        header, body = module[:header_end], module[header_end:]
        header, count = re.subn(rf"(?<=[(,])(\s*){re.escape(port)}\s*,|,\s*{re.escape(port)}(?=\s*\))", "", header)
        if count != 1:
            sys.exit(f"drop_ports: port {port} not found once in the header of {args.top}")
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
        module = header + body
        print(f"drop_ports: {port} taken off {args.top}")

    open(args.output, "w").write(text[:start.start()] + module + text[end:])


if __name__ == "__main__":
    main()
