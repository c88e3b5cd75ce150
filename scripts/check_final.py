#!/usr/bin/env python3
"""Targets of the routed block that sign-off doesn't measure: the SLVT share of
the cells and the static drop at the DAC front-end's supply pins."""

import argparse
import csv
import re
import sys

SLVT_LIMIT = 0.25
DAC_DROP_LIMIT = 0.02
SUPPLY_V = 0.70          # the typical corner, at which sign-off takes the drop
DAC_INSTANCE = "u_dac"
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def slvt_share(def_path):
    cells = slvt = 0
    in_components = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if not match:
                continue
            master = match.group(1)
            if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
                continue
            if PHYSICAL_ONLY.match(master):
                continue
            cells += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
    if not in_components or cells == 0:
        raise SystemExit(f"FAIL  no cells read from {def_path}")
    return slvt, cells


def dac_drop(voltage_csv, ground):
    worst = None
    with open(voltage_csv, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["Instance"] != DAC_INSTANCE:
                continue
            volts = float(row["Voltage"])
            drop = volts if ground else SUPPLY_V - volts
            worst = drop if worst is None else max(worst, drop)
    if worst is None:
        raise SystemExit(f"FAIL  no {DAC_INSTANCE} pin in {voltage_csv}")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--vdd", required=True, help="sign-off's ir/VDD.voltage.csv")
    parser.add_argument("--vss", required=True, help="sign-off's ir/VSS.voltage.csv")
    args = parser.parse_args()

    failed = False

    slvt, cells = slvt_share(args.def_path)
    share = slvt / cells
    ok = share <= SLVT_LIMIT
    failed |= not ok
    print(f"{'PASS' if ok else 'FAIL'}  slvt       {slvt} of {cells} cells, {100 * share:.1f}% "
          f"(at most {100 * SLVT_LIMIT:.0f}%)")

    for net, path, ground in (("VDD", args.vdd, False), ("VSS", args.vss, True)):
        drop = dac_drop(path, ground)
        ok = drop <= DAC_DROP_LIMIT * SUPPLY_V
        failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  dac_{net.lower()}    {1000 * drop:.2f} mV, "
              f"{100 * drop / SUPPLY_V:.2f}% of {SUPPLY_V} V (at most {100 * DAC_DROP_LIMIT:.0f}%)")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
