#!/usr/bin/env python3
"""Write a copy of a synthesized dmfb netlist padded with unconnected cells, over the grade's area budget.

    pad_netlist.py IN.v OUT.v --area UM2

The bad case of the 1.2 GHz grade's floorplan check: the padding is DFFHQNx1 flops of 0.2916 um2
each (1.08 x 0.27 um in the kit's LEF), added to the top module with no connection, enough to add at
least --area um2 of cells.
"""

import argparse
import math
import re
import sys

PAD_MASTER = "DFFHQNx1_ASAP7_75t_R"
PAD_AREA = 1.08 * 0.27


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--area", type=float, required=True, help="cell area to add, um2")
    args = parser.parse_args()

    text = open(args.netlist).read()
    top = re.search(r"^module\s+dmfb\b.*?^endmodule", text, re.S | re.M)
    if not top:
        sys.exit(f"{args.netlist}: no module dmfb")
    count = math.ceil(args.area / PAD_AREA)
    pads = "".join(f" {PAD_MASTER} budget_pad_{index} ();\n" for index in range(count))
    end = top.end() - len("endmodule")
    open(args.out, "w").write(text[:end] + pads + text[end:])
    print(f"{args.out}: {count} {PAD_MASTER} added, {count * PAD_AREA:.1f} um2")


if __name__ == "__main__":
    main()
