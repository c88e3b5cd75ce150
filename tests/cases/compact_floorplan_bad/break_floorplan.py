#!/usr/bin/env python3
"""Write a broken copy of release 3.0's placed DEF, the bad case of the compact floorplan check.

    break_floorplan.py IN.def OUT.def

Each edit is printed as "expect  ITEM  WORD": the check's MISS line for ITEM must name WORD.
"""

import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
MOVED = "gen_matcher\\[3\\].u_matcher.u_table.u_ram"
PARTNER = "gen_matcher\\[2\\].u_matcher.u_table.u_ram"
TRACK_GRID = 0.048


def load_floorplan_check():
    spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts/check_floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    floorplan = load_floorplan_check()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    table = floorplan.table_ram_of(source)
    macros, _, _ = floorplan.read_lef([platform / "asap7_tech_1x_201209.lef",
                                       platform / "asap7sc7p5t_28_R_1x_220121a.lef"]
                                      + floorplan.macro_lefs(platform, table))
    design = floorplan.read_def(source)
    text = Path(source).read_text()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    def boxes_of(master):
        names = [name for name, component in design["components"].items() if component["master"] == master]
        if not names:
            sys.exit(f"break_floorplan: no {master} in {source}")
        return [floorplan.footprint(design["components"][name], macros) for name in names]

    stages, dac = boxes_of(floorplan.STAGE_RAM), boxes_of(floorplan.DAC)[0]
    stage_east = max(stage[2] for stage in stages)
    stage_middle = (min(stage[0] for stage in stages) + stage_east) / 2
    south_ram = min(boxes_of(table), key=lambda ram: ram[1])

    # A table SRAM of the north row moved into the frame column, halfway up the core
    width = macros[table]["width"]
    x = round((stage_east + dac[0] - width) / 2 / TRACK_GRID) * TRACK_GRID
    y = round((design["die"][3] / 2 - macros[table]["height"] / 2) / TRACK_GRID) * TRACK_GRID
    pattern = re.compile(rf"(^\s*-\s+{re.escape(MOVED)}\s+\S+\s+\+\s+FIXED\s+\()\s*-?\d+\s+-?\d+\s*(\))", re.M)
    text, count = pattern.subn(rf"\g<1> {round(x * scale)} {round(y * scale)} \g<2>", text)
    if count != 1:
        sys.exit(f"break_floorplan: no fixed {MOVED} in {source}")

    # A sign pin over the staging column, and a client input pin beside the south row
    section = re.search(r"^PINS\s+\d+\s*;.*?^END\s+PINS", text, re.M | re.S)
    pins = section.group(0)
    moves = []
    for prefix, place in (("sgn_", lambda px, py: (stage_middle, py)),
                          ("in_", lambda px, py: (px, (south_ram[1] + south_ram[3]) / 2))):
        pin = re.search(rf"^\s*-\s+({prefix}\S+)\s.*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.M | re.S)
        if not pin:
            sys.exit(f"break_floorplan: no placed {prefix} pin in {source}")
        px, py = place(int(pin.group(2)) / scale, int(pin.group(3)) / scale)
        pins = pins[:pin.start(2)] + f"{round(px * scale)} {round(py * scale)}" + pins[pin.end(3):]
        moves.append((pin.group(1), px, py))
    text = text[:section.start()] + pins + text[section.end():]
    Path(target).write_text(text)

    print(f"moved {MOVED} to ({x:.3f}, {y:.3f}) in the frame column; "
          + "; ".join(f"{name} to ({px:.3f}, {py:.3f})" for name, px, py in moves))
    for item, word in (("orientation", MOVED), ("orientation", PARTNER), ("channels", "matchers 2 and 3"),
                       ("frame", "matcher 3"), ("keep-out", f"the halo of {MOVED}"),
                       ("pins", moves[0][0]), ("pins", moves[1][0])):
        print(f"expect  {item}  {word}")


if __name__ == "__main__":
    main()
