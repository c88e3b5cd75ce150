#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top module turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off the top")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    body_end = text.find("endmodule", header.end())

    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.port]
    if len(kept) + len(args.port) != len(ports):
        sys.exit(f"not every port of {args.port} is a port of {args.top}")
    new_header = "module %s(%s);" % (args.top, ", ".join(kept))

    body = text[header.end():body_end]
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.top}")

    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
