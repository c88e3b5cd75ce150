#!/usr/bin/env python3
"""Hold a layout's DAC code pin slack to a reference's, from two reports of scripts/dac_pins.tcl."""

import sys

LOSS_LIMIT = 10.0
CORNERS = ("SS", "TT", "FF")


def read(path):
    slack = {}
    for line in open(path).read().splitlines():
        if line.startswith(("#", "corner")):
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}: unread line '{line}'")
        slack[fields[0]] = (float(fields[1]), float(fields[2]))
    if set(slack) != set(CORNERS):
        raise ValueError(f"{path}: corners {sorted(slack)}, not SS, TT and FF")
    return slack


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_dac_pins.py REFERENCE.rpt LAYOUT.rpt")
    try:
        reference, layout = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"ERROR  {error}")
        return 2
    failed = 0
    for corner in CORNERS:
        lost = [reference[corner][index] - layout[corner][index] for index in (0, 1)]
        bad = max(lost) > LOSS_LIMIT
        failed += bad
        print(f"{'FAIL' if bad else 'PASS'}  {corner}  setup {layout[corner][0]:.1f} ps (reference "
              f"{reference[corner][0]:.1f}), hold {layout[corner][1]:.1f} ps (reference {reference[corner][1]:.1f}): "
              f"lost {lost[0]:.1f} and {lost[1]:.1f} ps, at most {LOSS_LIMIT:g}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
