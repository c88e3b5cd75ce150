#!/usr/bin/env python3
"""Print the table SRAM master that a design uses, read from its RTL, netlist or DEF."""

import argparse
import re
import sys
from pathlib import Path

TABLE_INSTANCE = "u_table"
STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")


class NotFound(Exception):
    pass


def one(found, where):
    found = sorted(set(found))
    if len(found) != 1:
        raise NotFound(f"{where}: the matchers' tables use {len(found)} macro masters ({', '.join(found) or 'none'}), "
                       "not one")
    return found[0]


def def_masters(text, where):
    """Every macro master that the DEF places under a matcher's table, sorted."""
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.M | re.S)
    if not components:
        raise NotFound(f"{where}: no COMPONENTS section")
    return sorted({master for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)
                   if f".{TABLE_INSTANCE}." in name and not STANDARD_CELL.search(master)})


def from_def(text, where):
    return one(def_masters(text, where), where)


def from_netlist(text, where):
    lines = (line for line in text.splitlines() if f".{TABLE_INSTANCE}." in line)
    found = [match.group(1) for match in map(re.compile(r"^\s*(\w+)\s+\\?\S+\s+\(").match, lines)
             if match and not STANDARD_CELL.search(match.group(1))]
    return one(found, where)


def from_rtl(texts, where):
    """Follow the table instance down the module tree to the first master that no file defines."""
    modules = {}
    for text in texts:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            modules[name] = re.findall(r"^\s*(\w+)(?:\s*#\s*\(.*?\)\s*|\s+)(\w+)\s*\(", body, re.M | re.S)
    tables = [master for instances in modules.values() for master, name in instances if name == TABLE_INSTANCE]
    master = one(tables, where)
    for _ in range(8):
        inner = [kind for kind, _ in modules.get(master, []) if kind not in ("assign", "always", "if", "for", "case")]
        if not inner:
            return master
        # A wrapper may hold logic modules beside its macro, and the macro is the one it doesn't define.
        undefined = [kind for kind in inner if kind not in modules]
        master = one(undefined or inner, f"{where}, module {master}")
    raise NotFound(f"{where}: the table instance goes more than eight modules deep")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="a DEF, a synthesized netlist, or every RTL file of the design")
    args = parser.parse_args()
    paths = [Path(name) for name in args.files]
    try:
        texts = [path.read_text() for path in paths]
        if len(paths) == 1 and paths[0].suffix == ".def":
            master = from_def(texts[0], paths[0])
        elif len(paths) == 1 and "endmodule" in texts[0] and re.search(r"\\\S*\.u_table\.", texts[0]):
            master = from_netlist(texts[0], paths[0])
        else:
            master = from_rtl(texts, " ".join(args.files) if len(paths) < 3 else f"{len(paths)} RTL files")
    except (NotFound, OSError, UnicodeDecodeError) as error:
        print(f"table_ram: {error}", file=sys.stderr)
        return 1
    print(master)
    return 0


if __name__ == "__main__":
    sys.exit(main())
