#!/usr/bin/env python3
"""Copy a netlist with some instances renamed, from a list of 'instance register' lines."""

import re
import sys


def escaped(name):
    """The register's instance name as a Verilog escaped identifier, with the synthesis suffix."""
    return "\\" + name + "$_SDFFE_PP0P_ "


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_registers.py NETLIST.v RENAMES.txt OUT.v")
    renames = {}
    for number, line in enumerate(open(sys.argv[2]), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"rename_registers: line {number} of {sys.argv[2]} is not 'instance register'")
        renames[fields[0]] = fields[1]
    found = set()
    pattern = re.compile(r"^(\s*\S+\s+)(\S+)(\s*\()")
    with open(sys.argv[1]) as source, open(sys.argv[3], "w") as out:
        for line in source:
            match = pattern.match(line)
            if match and match.group(2) in renames:
                found.add(match.group(2))
                line = match.group(1) + escaped(renames[match.group(2)]) + match.group(3) + line[match.end():]
            out.write(line)
    missing = sorted(set(renames) - found)
    if missing:
        sys.exit(f"rename_registers: no instance {', '.join(missing)} in {sys.argv[1]}")
    print(f"renamed {len(found)} instances into {sys.argv[3]}")


if __name__ == "__main__":
    main()
