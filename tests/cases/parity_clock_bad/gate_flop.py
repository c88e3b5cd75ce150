#!/usr/bin/env python3
"""Bad case of the parity clock check: one TBL_ERR flop moved onto a leaf behind a matcher's label gate."""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = Path(source).read_text()
    head, nets, tail = re.split(r"(?m)^(?=NETS\s+\d+\s*;)|(?<=END NETS\n)", text, maxsplit=2)

    # the flop and a gated leaf
    flop = re.search(r"\(\s+(\S*u_regs\.tbl_err\\\[3\\\]\S*)\s+CLK\s+\)", nets)
    label = re.search(r"\(\s+(\S*u_matcher\.labels\\\[0\\\]\S*)\s+CLK\s+\)", nets)
    if not flop or not label:
        sys.exit("the TBL_ERR flop or a label register was not found")
    pin = flop.group(0)
    statements = nets.split(";")
    leaf = next(index for index, item in enumerate(statements) if label.group(0) in item)
    own = next(index for index, item in enumerate(statements) if pin in item)
    if leaf == own:
        sys.exit("the TBL_ERR flop already shares the label register's leaf")
    statements[own] = statements[own].replace(pin, "", 1)
    statements[leaf] = statements[leaf].replace(label.group(0), label.group(0) + " " + pin, 1)
    Path(target).write_text(head + ";".join(statements) + tail)
    print(f"moved {flop.group(1)} CLK onto the leaf of {label.group(1)}")
    print("expect behind the clock gate")


if __name__ == "__main__":
    main()
