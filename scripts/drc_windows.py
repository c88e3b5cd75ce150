#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws checked, by draw and together."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

DIE = (217.728, 172.8)


def window_boxes(drc_dir):
    boxes = []
    for gds in sorted(Path(drc_dir).glob("window*.gds"), key=lambda path: int(path.stem[6:])):
        layout = db.Layout()
        layout.read(str(gds))
        tops = layout.top_cells()
        if len(tops) != 1:
            raise ValueError(f"{gds} has {len(tops)} top cells")

        # The window keeps whole shapes that cross its edge, and the grid's straps run far past
        # it, so its extent is the median over the layers of each layer's extent.
        edges = []
        for index in layout.layer_indexes():
            region = db.Region(tops[0].begin_shapes_rec(index))
            if region.count() < 100:
                continue
            box = region.bbox()
            edges.append((box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu))
        if not edges:
            raise ValueError(f"{gds} holds no layer with 100 shapes or more")
        boxes.append(tuple(sorted(edge[side] for edge in edges)[len(edges) // 2] for side in range(4)))
    if not boxes:
        raise ValueError(f"no window GDS in {drc_dir}")
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("draws", nargs="+", help="SEED=FOLDER, the drc folder of each sign-off run")
    parser.add_argument("--windows", type=int, default=396, help="windows of the die")
    args = parser.parse_args()

    # A window is named by the grid cell that holds its centre. The grid follows from the
    # window count and the die's aspect.
    columns = round((args.windows * DIE[0] / DIE[1]) ** 0.5)
    while args.windows % columns:
        columns += 1
    rows = args.windows // columns
    pitch = (DIE[0] / columns, DIE[1] / rows)

    union = set()
    try:
        for draw in args.draws:
            seed, folder = draw.split("=", 1)
            cells = set()
            for left, bottom, right, top in window_boxes(folder):
                column = int((left + right) / 2 // pitch[0])
                row = int((bottom + top) / 2 // pitch[1])
                cells.add((column, row))
            fresh = cells - union
            union |= cells
            print(f"seed {seed}: {len(cells)} windows, {len(fresh)} not in an earlier draw, "
                  f"{len(union)} so far")
            print("  " + " ".join(f"{column},{row}" for column, row in sorted(cells)))
    except (OSError, ValueError, RuntimeError) as error:
        print(f"ERROR  {error}")
        return 2
    print(f"union: {len(union)} of {args.windows} windows ({columns} x {rows} grid of "
          f"{pitch[0]:.2f} x {pitch[1]:.2f} um), {100.0 * len(union) / args.windows:.1f}% of the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
