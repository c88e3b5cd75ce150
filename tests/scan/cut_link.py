#!/usr/bin/env python3
"""Copy a netlist with one scan chain link cut: a flop's SI goes back to its own D."""

import argparse
import re
import sys

FLOP = re.compile(r"^(\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\S+)\s*\()(.*?)(\);)", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--index", type=int, default=1000, help="scan flop to cut, in netlist order")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(FLOP.finditer(text))
    if len(flops) <= args.index:
        print(f"cut_link: {args.netlist} has {len(flops)} scan flops, none at {args.index}")
        return 2

    # The first flop from the index on whose SI is not already its D
    for match in flops[args.index:]:
        pins = match.group(3)
        data = re.search(r"\.D\(([^()]*)\)", pins)
        scan = re.search(r"\.SI\(([^()]*)\)", pins)
        if data and scan and data.group(1).strip() != scan.group(1).strip():
            cut = pins[:scan.start(1)] + data.group(1) + pins[scan.end(1):]
            with open(args.out, "w") as out:
                out.write(text[:match.start(3)] + cut + text[match.end(3):])
            print(f"cut_link: SI of {match.group(2)} moved from {scan.group(1).strip()} to its D, "
                  f"{data.group(1).strip()}")
            return 0
    print(f"cut_link: no stitched scan flop from index {args.index} on")
    return 2


if __name__ == "__main__":
    sys.exit(main())
