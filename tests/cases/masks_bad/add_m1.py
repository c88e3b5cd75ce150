#!/usr/bin/env python3
"""Copy a GDS with one M1 rectangle and one V7 cut added to its top cell, the mask check's bad case."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: add_m1.py IN.gds OUT.gds")
layout = db.Layout()
layout.read(sys.argv[1])
top = [cell for cell in layout.top_cells() if cell.name == "dmfb"][0]
for layer, box in (((19, 0), db.DBox(100.0, 100.0, 100.5, 100.018)), ((75, 0), db.DBox(50.0, 50.0, 50.06, 50.06))):
    top.shapes(layout.layer(*layer)).insert(box)
layout.write(sys.argv[2])
print(f"wrote {sys.argv[2]}: M1 box at (100.0, 100.0), V7 cut at (50.0, 50.0)")
