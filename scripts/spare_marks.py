#!/usr/bin/env python3
"""Marks for a picture of release 1.2's base: its spare groups, and the spares that release 1.2 uses."""

import argparse
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^(spare_[urdcm]\d+)_")
TOTALS = re.compile(r"^#\s*all\s+(\d+)\s+(\d+)\s*$")
COLOURS = ["green", "yellow", "cyan", "magenta", "red", "dark_green", "dark_magenta", "blue"]


class Unreadable(Exception):
    pass


def read_spares(path):
    """Instance names of a spare list as check_spares.py --left writes it, and its closing
    '# all used left' counts if it has them."""
    names = []
    totals = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = TOTALS.match(line)
            if match:
                totals = (int(match.group(1)), int(match.group(2)))
            continue
        name = line.split("\t")[0].strip()
        if not GROUP.match(name):
            raise Unreadable(f"{path} line {number}: '{name}' is not a spare of a group")
        names.append(name)
    if not names:
        raise Unreadable(f"{path}: no spares")
    if len(set(names)) != len(names):
        raise Unreadable(f"{path}: an instance is listed twice")
    return names, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--all", required=True, help="spares of the base, as handoff-spare lists them")
    parser.add_argument("--left", required=True, help="spares that release 1.2 leaves, as check-spares-metal lists them")
    parser.add_argument("--group-colour", default="cyan", choices=COLOURS)
    parser.add_argument("--used-colour", default="red", choices=COLOURS)
    parser.add_argument("--output", required=True, help="mark list for PICTURE_MARKS")
    args = parser.parse_args()

    try:
        spares, spare_totals = read_spares(args.all)
        left, left_totals = read_spares(args.left)
    except (Unreadable, OSError) as error:
        print(f"spare_marks: {error}", file=sys.stderr)
        return 2

    # The two lists must agree
    stray = sorted(set(left) - set(spares))
    if stray:
        print(f"spare_marks: {len(stray)} spares of {args.left} are not in {args.all}, "
              f"first {stray[0]}", file=sys.stderr)
        return 1
    used = sorted(set(spares) - set(left))
    for path, totals, expected in ((args.all, spare_totals, (0, len(spares))),
                                   (args.left, left_totals, (len(used), len(left)))):
        if totals is not None and totals != expected:
            print(f"spare_marks: {path} counts {totals[0]} used and {totals[1]} left, "
                  f"the lists give {expected[0]} and {expected[1]}", file=sys.stderr)
            return 1

    # The used spares go first, so that the group squares stay visible over a dense group's dots.
    groups = sorted({GROUP.match(name).group(1) for name in spares})
    with open(args.output, "w") as out:
        out.write(f"# The {len(used)} spares of {args.all} that {args.left} doesn't leave ({args.used_colour}), "
                  f"and its {len(groups)} groups ({args.group_colour})\n")
        for name in used:
            out.write(f"{name}\t{args.used_colour}\n")
        for name in sorted(spares):
            out.write(f"{name}\t{args.group_colour}\t{GROUP.match(name).group(1)}\n")
    print(f"spare_marks: {len(spares)} spares in {len(groups)} groups, {len(used)} used, {len(left)} left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
