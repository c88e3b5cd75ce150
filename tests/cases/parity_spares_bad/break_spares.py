#!/usr/bin/env python3
"""Write a broken copy of release 4.0's placed DEF, the bad case of its spare check.

    break_spares.py IN.def OUT.def

Each edit is printed as "expect  ITEM  WORD": the check's FAIL line for ITEM must name WORD.
"""

import re
import sys

SLVT_SPARE = "spare_u01_AND2x2_0"
BAND_FLOP = "spare_f05_SDFHx1_0"
PLACE = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\()\s*(-?\d+)\s+(-?\d+)\s*(\).*)$")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines(keepends=True)
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", "".join(lines[:200])).group(1))

    places = {}
    dac = None
    start = next(index for index, line in enumerate(lines) if re.match(r"COMPONENTS\s+\d+\s*;", line))
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        match = PLACE.match(lines[index])
        if match:
            places[match.group(2)] = index
            halo = re.search(r"\+\s+HALO\s+(\d+)", lines[index])
            if match.group(3) == "dac_frontend" and halo:
                dac = (int(match.group(4)) / scale, int(match.group(5)) / scale, int(halo.group(1)) / scale)
    if dac is None:
        sys.exit("break_spares: no placed DAC with a halo in the DEF")
    for name in (SLVT_SPARE, BAND_FLOP):
        if name not in places:
            sys.exit(f"break_spares: no placed {name} in the DEF")

    # A spare gate on the SLVT flavour of its master, which the plan keeps to RVT
    line = lines[places[SLVT_SPARE]]
    master = PLACE.match(line).group(3)
    if not master.endswith("_ASAP7_75t_R"):
        sys.exit(f"break_spares: {SLVT_SPARE} is a {master}, not an RVT cell")
    slvt = master[:-1] + "SL"
    lines[places[SLVT_SPARE]] = line.replace(f" {master} ", f" {slvt} ", 1)

    # A spare flop in the band in front of the DAC pins, 5 um west of the DAC halo and 20 um up
    band_x, band_y = dac[0] - dac[2] - 5.0, dac[1] + 20.0
    match = PLACE.match(lines[places[BAND_FLOP]])
    lines[places[BAND_FLOP]] = f"{match.group(1)} {round(band_x * scale)} {round(band_y * scale)} {match.group(6)}\n"

    with open(target, "w") as out:
        out.writelines(lines)
    print(f"{SLVT_SPARE} made a {slvt}; {BAND_FLOP} to ({band_x:.3f}, {band_y:.3f})")
    for item, word in (("area", "1 SLVT"), ("count", SLVT_SPARE), ("dac_band", BAND_FLOP)):
        print(f"expect  {item}  {word}")


if __name__ == "__main__":
    main()
