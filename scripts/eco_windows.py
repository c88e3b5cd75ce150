#!/usr/bin/env python3
"""Windows of the die that an ECO's nets and cells reach, in the grid of drc_windows.py."""

import argparse
import fnmatch
import re
import shlex
import sys
from pathlib import Path

from drc_windows import DIE, grid

VIA_MARGIN = 0.05


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path} has no {name} section")
        return match.group(1)

    return units, section("COMPONENTS"), section("NETS"), text


def statements(body):
    for statement in body.split(";"):
        tokens = statement.split()
        if tokens and tokens[0] == "-":
            yield tokens


def half_widths(tech_lef, def_text, units):
    widths = {}
    layer = None
    routing = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer, routing = words[1], False
        elif words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif routing and len(words) == 3 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None

    # Nets on a nondefault rule are drawn wider than the layer's own width.
    for name, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", def_text):
        widths[name] = max(widths.get(name, 0.0), int(width) / units)
    return {name: width / 2 for name, width in widths.items()}


def unescape(name):
    return name.replace("\\", "")


def net_shapes(tokens, units, half):
    """Boxes in um of a DEF net's routed wiring."""
    boxes = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
        index += 1
    layer = None
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = tokens[index + 1]
            point = None
            index += 2
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "+":
            if tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            index += 1
            continue
        if token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            x = point[0] if x == "*" else int(x) / units
            y = point[1] if y == "*" else int(y) / units
            if point is not None:
                width = half.get(layer, 0.0)
                boxes.append((min(point[0], x) - width, min(point[1], y) - width,
                              max(point[0], x) + width, max(point[1], y) + width))
            else:
                boxes.append((x, y, x, y))
            point = (x, y)
            index = end + 1
            continue
        if token == "RECT":
            left, bottom, right, top = (int(value) / units for value in tokens[index + 2:index + 6])
            boxes.append((point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 7
            continue
        if token == "VIRTUAL":
            point = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
            index += 5
            continue

        # Any other word is a via at the last point. Its metal is not looked up, so the point is
        # widened by a margin larger than any via enclosure of the kit.
        boxes.append((point[0] - VIA_MARGIN, point[1] - VIA_MARGIN,
                      point[0] + VIA_MARGIN, point[1] + VIA_MARGIN))
        index += 1
        if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
    return boxes


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def cell_box(tokens, units, sizes):
    master = tokens[2]
    place = tokens.index("(", tokens.index("+"))
    x, y = int(tokens[place + 1]) / units, int(tokens[place + 2]) / units
    width, height = sizes[master]
    if tokens[place + 4] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def cells_of(box, pitch, columns, rows):
    # A box that only touches a grid line stays out of the window beyond it.
    first_column = max(int(box[0] // pitch[0]), 0)
    last_column = min(int(-(-box[2] // pitch[0])) - 1, columns - 1)
    first_row = max(int(box[1] // pitch[1]), 0)
    last_row = min(int(-(-box[3] // pitch[1])) - 1, rows - 1)
    last_column = max(last_column, first_column)
    last_row = max(last_row, first_row)
    return {(column, row) for column in range(first_column, last_column + 1)
            for row in range(first_row, last_row + 1)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF after the ECO")
    parser.add_argument("--nets", action="append", help="file of net names, one a line")
    parser.add_argument("--all-nets", action="store_true",
                        help="take every net of NETS that has wiring in place of --nets")
    parser.add_argument("--cells", action="append", default=[], help="name pattern of new cells")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell LEF")
    parser.add_argument("--start", help="DEF before the ECO, to find rerouted nets missing from --nets")
    parser.add_argument("--unlisted", help="file to write the names of those nets to")
    parser.add_argument("--windows", type=int, default=396, help="windows of the die")
    parser.add_argument("--die", type=float, nargs=2, default=DIE, metavar=("WIDTH", "HEIGHT"),
                        help="die size, um (default release 1.0's)")
    parser.add_argument("-o", "--output", help="window list (default: stdout)")
    args = parser.parse_args()
    if args.all_nets and args.nets:
        parser.error("--nets and --all-nets exclude each other")
    if not args.all_nets and not args.nets:
        parser.error("the following arguments are required: --nets")

    columns, rows, pitch = grid(args.windows, tuple(args.die))
    try:
        units, components, nets, text = def_sections(args.def_file)
        half = half_widths(args.tech_lef, text, units)
        sizes = macro_sizes(args.lef)
        routed = {}
        for tokens in statements(nets):
            routed[unescape(tokens[1])] = tokens
        if args.all_nets:
            wanted = sorted(name for name, tokens in routed.items() if net_shapes(tokens, units, half))

            # A DEF whose signal nets hold no wiring would otherwise pass as a list of no windows.
            if not wanted:
                raise ValueError(f"none of the {len(routed)} nets of NETS in {args.def_file} has wiring")
        else:
            wanted = sorted({line.strip() for path in args.nets for line in Path(path).read_text().splitlines()
                             if line.strip() and not line.startswith("#")})

        # Wiring of the listed nets
        by_window = {}
        missing = [name for name in wanted if name not in routed]
        if missing:
            raise ValueError(f"{len(missing)} listed nets are not in {args.def_file}: {' '.join(missing[:5])}")
        unrouted = []
        for name in wanted:
            boxes = net_shapes(routed[name], units, half)
            if not boxes:
                unrouted.append(name)
            for box in boxes:
                for cell in cells_of(box, pitch, columns, rows):
                    by_window.setdefault(cell, [set(), set()])[0].add(name)

        # New cells
        placed = []
        for tokens in statements(components):
            name = unescape(tokens[1])
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.cells):
                placed.append(name)
                for cell in cells_of(cell_box(tokens, units, sizes), pitch, columns, rows):
                    by_window.setdefault(cell, [set(), set()])[1].add(name)

        # Nets whose wiring changed but are not listed
        unlisted = None
        if args.start:
            start_units, _, start_nets, _ = def_sections(args.start)
            if start_units != units:
                raise ValueError(f"{args.start} has {start_units} units to the um, not {units}")
            start = {unescape(tokens[1]): tokens for tokens in statements(start_nets)}
            listed = set(wanted)
            unlisted = sorted(name for name, tokens in routed.items() if name not in listed
                              and set(net_shapes(tokens, units, half))
                              != set(net_shapes(start.get(name, []), units, half)))
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR  {error}", file=sys.stderr)
        return 2

    if args.all_nets:
        title = "Signal wiring windows"
        counted = f"{len(wanted)} signal nets with wiring of {len(routed)} in NETS"
    else:
        title = "ECO windows"
        counted = f"{len(wanted)} nets ({len(unrouted)} without wiring)"
    lines = [
        f"# {title}, generated by scripts/eco_windows.py",
        "# " + shlex.join(["scripts/eco_windows.py"] + sys.argv[1:]),
        f"# {counted}, {len(placed)} new cells, "
        f"{len(by_window)} of {args.windows} windows ({columns} x {rows} grid of "
        f"{pitch[0]:.2f} x {pitch[1]:.2f} um)",
    ]
    if unrouted:
        lines.append("# without wiring: " + " ".join(unrouted))
    if unlisted is not None and args.unlisted:
        Path(args.unlisted).write_text(f"{lines[0]}, nets rerouted but not listed\n{lines[1]}\n"
                                       + "".join(f"{name}\n" for name in unlisted))
    if unlisted is not None:
        lines.append(f"# nets rerouted against {args.start} but not listed: {len(unlisted)}"
                     + ("".join(f" {name}" for name in unlisted[:20])))
    lines.append("# window  nets  cells")
    for (column, row), (net_names, cell_names) in sorted(by_window.items()):
        lines.append(f"{column},{row}  {len(net_names)}  {len(cell_names)}")
    output = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(output)
    else:
        sys.stdout.write(output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
