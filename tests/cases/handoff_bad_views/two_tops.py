"""Bad case for the GDS read-back: a layout with a second top cell beside handoff_case."""

import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
layer = layout.layer(1, 0)
for name in ("handoff_case", "stray_top"):
    layout.create_cell(name).shapes(layer).insert(db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[1])
