#!/usr/bin/env python3
"""Write a broken copy of release 3.0's placed DEF, the bad case of the compact spare check.

    break_spares.py IN.def OUT.def

Each edit is printed as "expect  ITEM  WORD": the check's FAIL line for ITEM must name WORD.
"""

import math
import re
import sys

# Three of the six register file groups go, which leaves fewer than 18 spare flops about the point:
# one group of three would leave 21.
MOVED_GROUPS = ["spare_r00", "spare_r01", "spare_r03"]
DISTANCE = 40.0
LONELY_FLOP = "spare_r05_SDFHx1_0"
BAND_SPARE = "spare_u00_INVx1_0"
EMPTY = 10.0
PLACE = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\()\s*(-?\d+)\s+(-?\d+)\s*(\).*)$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines(keepends=True)
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(lines[:200])).group(1))

    rows = []
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
        row = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", line)
        if row:
            x, y, count, step = (int(value) for value in row.groups())
            rows.append((x / scale, y / scale, (x + count * step) / scale))
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    blockages = [tuple(int(value) / scale for value in rect) for rect in
                 re.findall(r"^\s*-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            "".join(line for line in lines if "PLACEMENT" in line), re.M)]

    def placeable(x, y):
        in_row = any(row[0] <= x <= row[2] and row[1] <= y <= row[1] + row_height for row in rows)
        return in_row and not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in blockages)

    # Component places by line, in um
    places = {}
    dac = None
    start = next(index for index, line in enumerate(lines) if re.match(r"COMPONENTS\s+\d+\s*;", line))
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        match = PLACE.match(lines[index])
        if match:
            places[match.group(2)] = (index, match.group(3), int(match.group(4)) / scale, int(match.group(5)) / scale)
            halo = re.search(r"\+\s+HALO\s+(\d+)", lines[index])
            if match.group(3) == "dac_frontend" and halo:
                dac = (int(match.group(4)) / scale, int(match.group(5)) / scale, int(halo.group(1)) / scale)
    if dac is None:
        sys.exit("break_spares: no placed DAC with a halo in the DEF")
    for name in [LONELY_FLOP, BAND_SPARE] + [f"{group}_SDFHx1_0" for group in MOVED_GROUPS]:
        if name not in places:
            sys.exit(f"break_spares: no placed {name} in the DEF")

    def move(name, x, y):
        index = places[name][0]
        match = PLACE.match(lines[index])
        lines[index] = f"{match.group(1)} {round(x * scale)} {round(y * scale)} {match.group(6)}\n"

    # Three register file groups, ties and all, 40 um away in the first direction from north, in
    # steps of 15 degrees, that keeps every cell in the rows and west of the DAC band
    group_cells = [(name, x, y) for name, (_, _, x, y) in sorted(places.items())
                   if any(name.startswith(group + "_") for group in MOVED_GROUPS)]
    band_x0 = dac[0] - dac[2] - 10.0
    for angle in range(90, 450, 15):
        shift = (DISTANCE * math.cos(math.radians(angle)), DISTANCE * math.sin(math.radians(angle)))
        if all(placeable(x + shift[0], y + shift[1] + row_height / 2) and x + shift[0] + 2.0 < band_x0
               for _, x, y in group_cells):
            break
    else:
        sys.exit(f"break_spares: no direction takes {', '.join(MOVED_GROUPS)} {DISTANCE:g} um away into the rows")
    for name, x, y in group_cells:
        move(name, x + shift[0], y + shift[1])

    # A spare flop into the first core corner from the north-east that lies in a row at least EMPTY
    # from every functional flop. The south-east one lacks spare flops within the reach already, and
    # a flop there would hide that from the reach item.
    flops = [(x, y) for name, (_, master, x, y) in places.items()
             if re.match(r"(SDF|DFF)", master) and not name.startswith("spare_")]
    for cx, cy, sx, sy in ((core[2], core[3], -1, -1), (core[0], core[3], 1, -1), (core[2], core[1], -1, 1),
                           (core[0], core[1], 1, 1)):
        corner_x, corner_y = cx + sx * 2.0 - (1.5 if sx < 0 else 0.0), cy + (0.0 if sy > 0 else -row_height)
        distance = min(math.hypot(fx - corner_x, fy - corner_y) for fx, fy in flops)
        if placeable(corner_x + 0.5, corner_y + row_height / 2) and distance >= EMPTY:
            break
    else:
        sys.exit(f"break_spares: no core corner in a row {EMPTY:g} um from every flop")
    move(LONELY_FLOP, corner_x, corner_y)

    # A spare gate into the band in front of the DAC pins, 5 um west of the DAC halo
    band_x, band_y = dac[0] - dac[2] - 5.0, dac[1] + 10.0
    move(BAND_SPARE, band_x, band_y)

    with open(target, "w") as out:
        out.writelines(lines)
    print(f"moved {len(group_cells)} cells of {', '.join(MOVED_GROUPS)} by ({shift[0]:.1f}, {shift[1]:.1f}) um; "
          f"{LONELY_FLOP} to "
          f"({corner_x:.3f}, {corner_y:.3f}), {distance:.1f} um from the nearest flop; {BAND_SPARE} to "
          f"({band_x:.3f}, {band_y:.3f})")
    for item, word in (("register_flops", "within 25 um of the register file point"), ("among_flops", LONELY_FLOP),
                       ("dac_band", BAND_SPARE)):
        print(f"expect  {item}  {word}")


if __name__ == "__main__":
    main()
