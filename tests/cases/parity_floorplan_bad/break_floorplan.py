#!/usr/bin/env python3
"""Write a broken copy of release 4.0's placed and floorplan DEFs, the bad case of its floorplan check.

    break_floorplan.py IN.def OUT.def OUT_FLOORPLAN.def IN_FLOORPLAN.def

Each edit is printed as "expect  ITEM  WORD": the check's MISS line for ITEM must name WORD.
"""

import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
FLIPPED = "gen_matcher\\[5\\].u_matcher.u_table.u_ram"
CHANNEL = (2, 3)
ROW_HEIGHT = 2.16
SITE_WIDTH = 0.054
# Two rows more of die than 73 rows' worth of core hold, which is over the die goal
GROWN_ROWS = 2
# Ten rows above the core in the floorplan DEF, which takes the starting utilization off 4.0's figure
EXTRA_ROWS = 10


def load_floorplan_check():
    spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "scripts/check_floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def replace_once(pattern, replacement, text, what):
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"break_floorplan: no {what}")
    return text


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, floorplan_target, floorplan_source = sys.argv[1:]
    floorplan = load_floorplan_check()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    table = floorplan.table_ram_of(source)
    macros, _, _ = floorplan.read_lef([platform / "asap7_tech_1x_201209.lef",
                                       platform / "asap7sc7p5t_28_R_1x_220121a.lef"]
                                      + floorplan.macro_lefs(platform, table))
    design = floorplan.read_def(source)
    text = Path(source).read_text()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = design["components"]

    # The die grown north by two rows, past the die goal
    die = design["die"]
    grown = die[3] + GROWN_ROWS * ROW_HEIGHT
    die_area = (die[2] - die[0]) * (grown - die[1])
    text = replace_once(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        f"DIEAREA ( {round(die[0] * scale)} {round(die[1] * scale)} ) "
                        f"( {round(die[2] * scale)} {round(grown * scale)} )", text, "DIEAREA")

    # A table SRAM of the north row mirrored, so that its pins face its pair's back
    flipped = components.get(FLIPPED.replace("\\\\", "\\"))
    if flipped is None or flipped["orient"] not in ("N", "FN", "S", "FS"):
        sys.exit(f"break_floorplan: no placed {FLIPPED}")
    mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[flipped["orient"]]
    text = replace_once(rf"^(\s*-\s+{re.escape(FLIPPED)}\s+\S+\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)\w+",
                        rf"\g<1>{mirror}", text, f"fixed {FLIPPED}")

    # A row piece down the channel between two north SRAMs
    boxes = {floorplan.matcher_number(name): floorplan.footprint(component, macros)
             for name, component in components.items() if component["master"] == table}
    west, east = boxes[CHANNEL[0]], boxes[CHANNEL[1]]
    row_x = west[2] + SITE_WIDTH
    row_y = min(west[1], east[1]) + ROW_HEIGHT
    sites = int((east[0] - west[2]) / SITE_WIDTH) - 2
    row = (f"ROW ROW_CHANNEL asap7sc7p5t {round(row_x * scale)} {round(row_y * scale)} N "
           f"DO {sites} BY 1 STEP {round(SITE_WIDTH * scale)} 0 ;\n")
    text = replace_once(r"^(ROW\s.*\n)", rf"\g<1>{row}", text, "ROW line")

    # The halo of the first staging SRAM taken away
    stage = sorted(name for name, component in components.items() if component["master"] == floorplan.STAGE_RAM)[0]
    text = replace_once(rf"^(\s*-\s+{re.escape(stage)}\s+\S+\s+\+\s+FIXED\s+\([^)]*\)\s+\w+)\s+\+\s+HALO\s+\d+\s+\d+\s+\d+\s+\d+",
                        r"\g<1>", text, f"halo of {stage}")

    # A label pin moved onto the south edge
    section = re.search(r"^PINS\s+\d+\s*;.*?^END\s+PINS", text, re.M | re.S)
    pins = section.group(0)
    pin = re.search(r"^\s*-\s+(lbl_\S+)\s.*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins, re.M | re.S)
    if not pin:
        sys.exit(f"break_floorplan: no placed lbl_ pin in {source}")
    pins = pins[:pin.start(3)] + f"{round(die[1] * scale)}" + pins[pin.end(3):]
    text = text[:section.start()] + pins + text[section.end():]
    Path(target).write_text(text)

    # The floorplan DEF with rows above the core, for the starting utilization
    floorplan_text = Path(floorplan_source).read_text()
    top = max(row[1] for row in floorplan.read_def(floorplan_source)["rows"])
    extra = "".join(f"ROW ROW_EXTRA_{index} asap7sc7p5t {round(die[0] * scale + 2160)} "
                    f"{round((top + (index + 1) * ROW_HEIGHT) * scale)} N DO 100 BY 1 STEP {round(SITE_WIDTH * scale)} 0 ;\n"
                    for index in range(EXTRA_ROWS))
    floorplan_text = replace_once(r"^(ROW\s.*\n)", rf"\g<1>{extra}", floorplan_text, "ROW line in the floorplan")
    Path(floorplan_target).write_text(floorplan_text)

    print(f"die grown to {die[2] - die[0]:.3f} x {grown - die[1]:.3f} um ({die_area:.0f} um2); {FLIPPED} {mirror}; "
          f"a row of {sites} sites at ({row_x:.3f}, {row_y:.3f}) between matchers {CHANNEL[0]} and {CHANNEL[1]}; "
          f"no halo on {stage}; {pin.group(1)} on the south edge; {EXTRA_ROWS} rows above the floorplan's core")
    for item, word in (("outline", f"die area {die_area:.0f} um2"), ("utilization", Path(floorplan_target).name),
                       ("orientation", FLIPPED), ("channels", f"matchers {CHANNEL[0]} and {CHANNEL[1]}: 1 row pieces"),
                       ("rows", "1 under"), ("halo", f"{stage}: none"), ("pins", pin.group(1))):
        print(f"expect  {item}  {word}")


if __name__ == "__main__":
    main()
