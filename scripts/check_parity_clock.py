#!/usr/bin/env python3
"""Check that release 4.0's parity registers stand on ungated leaves of clk in a placed or routed DEF."""

import argparse
import importlib.util
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# The check's flop per half-word in each matcher, TBL_ERR and TBL_INJECT
PARITY_FLOPS = re.compile(r"u_matcher\.(low_bad|high_bad)\b|u_regs\.(tbl_err|tbl_inject)\\?\[")


def load_spare_check():
    """The spare check's DEF, LEF and net readers, used as they are."""
    spec = importlib.util.spec_from_file_location("check_spares", ROOT / "scripts/check_spares.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of release 4.0")
    parser.add_argument("--matchers", type=int, default=16)
    args = parser.parse_args()

    spares = load_spare_check()
    floorplan = spares.floorplan
    try:
        design = floorplan.read_def(args.def_file)
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        cell_lefs = [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
        pins = spares.read_pins(cell_lefs + [ROOT / "views/dac_frontend.lef"])
    except (floorplan.Unreadable, OSError, KeyError) as error:
        print(f"ERROR  can't check {args.def_file}: {error}")
        return 2

    components = design["components"]
    nets = spares.Pins(design, pins)
    flops = sorted(name for name, component in components.items()
                   if PARITY_FLOPS.search(name) and spares.is_flop(component["master"]))

    # counts
    expected = 2 * args.matchers + args.matchers + 2
    failures = []
    if len(flops) != expected:
        failures.append(f"{len(flops)} parity flops found, {expected} expected")

    # clock of each
    gated = []
    for name in flops:
        net = nets.net_of.get((name, "CLK"))
        if net is None:
            gated.append(f"{name}: CLK unconnected")
            continue
        port, path, fault = nets.clock_path(net)
        gates = [cell for cell in path if components[cell]["master"].startswith("ICG")]
        if fault:
            gated.append(f"{name}: {fault}")
        elif port != "clk":
            gated.append(f"{name}: a leaf of {port}")
        elif gates:
            gated.append(f"{name}: behind the clock gate {gates[0]}")
    if gated:
        failures.append(f"{len(gated)} not on an ungated leaf of clk: " + "; ".join(gated[:5]))

    leaves = {nets.net_of.get((name, "CLK")) for name in flops}
    if failures:
        for failure in failures:
            print(f"FAIL  parity clock: {failure}")
        return 1
    print(f"PASS  parity clock: {len(flops)} parity flops (check, TBL_ERR, TBL_INJECT) on {len(leaves)} "
          "leaf nets, each ungated from the clk port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
