#!/usr/bin/env python3
"""Compare the mask pattern of the held layers between two GDS files of the same block."""

import argparse
import sys

import klayout.db as db

# GDS layers of the kit's technology file
LAYERS = {"M1": (19, 0), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0), "V3": (35, 0),
          "M4": (40, 0), "V4": (45, 0), "M5": (50, 0), "V5": (55, 0), "M6": (60, 0), "V6": (65, 0),
          "M7": (70, 0), "V7": (75, 0), "M8": (80, 0), "V8": (85, 0), "M9": (90, 0)}
SHOWN = 5


def load(path, top):
    layout = db.Layout()
    layout.read(path)
    cells = [cell for cell in layout.top_cells() if cell.name == top]
    if len(cells) != 1:
        raise ValueError(f"{path} has no single top cell {top}")
    return layout, cells[0]


def pattern(layout, cell, layer):
    index = layout.find_layer(*LAYERS[layer])
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index)).merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("final", help="GDS after the change")
    parser.add_argument("--top", default="dmfb")
    parser.add_argument("--layers", nargs="+", required=True, choices=sorted(LAYERS))
    args = parser.parse_args()

    try:
        base, base_top = load(args.base, args.top)
        final, final_top = load(args.final, args.top)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"ERROR  {error}")
        return 2
    if base.dbu != final.dbu:
        print(f"ERROR  database units differ: {base.dbu} and {final.dbu}")
        return 2

    failed = 0
    for layer in args.layers:
        before = pattern(base, base_top, layer)
        after = pattern(final, final_top, layer)
        if before.is_empty():
            print(f"FAIL  {layer}  no shapes in {args.base}, so nothing was compared")
            failed += 1
            continue
        difference = before ^ after
        area = difference.area() * base.dbu * base.dbu
        if difference.is_empty():
            print(f"PASS  {layer}  {before.count()} merged polygons, the same in both")
        else:
            boxes = ", ".join(str(polygon.bbox().to_dtype(base.dbu)) for polygon in list(difference.each())[:SHOWN])
            print(f"FAIL  {layer}  {difference.count()} polygons differ ({area:.4f} um2): {boxes}")
            failed += 1
    print(f"check_masks: {len(args.layers)} layers, {failed} differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
