#!/usr/bin/env python3
"""Write the release 2.0 sources: the release 1.1 copy, any later patch, and the grade's periods.

The copy is made as for release 1.1 (scripts/tone_copy.py: the 1.0 tree with eco/idle_odd.patch
applied), then each patch given with --then is applied in order, and the copy's design file is
given the 1.2 GHz grade's clock periods and its functional constraints.

    fast_copy.py --out build/fast/src [--then eco/NAME.patch]..
"""

import argparse
import json
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent

# Periods of the 1.2 GHz grade, ns (specification, "Release 2.0: the 1.2 GHz grade")
PERIODS = {"clk": 0.833, "axi_clk": 1.666}
FLOW_SDC = "constraints/fast/func.sdc"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--patch", default="eco/idle_odd.patch", help="the release 1.1 patch")
    parser.add_argument("--then", action="append", default=[], help="a later patch, applied after the 1.1 one")
    parser.add_argument("--out", default="build/fast/src")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    subprocess.run([sys.executable, str(HERE / "tone_copy.py"), "--patch", args.patch, "--out", str(out)],
                   check=True)

    # Each later patch must apply whole, with no fuzz and no rejected hunk.
    for name in args.then:
        patch = pathlib.Path(name).resolve()
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d",
                                 str(out), "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply after {args.patch}")

    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    ports = {clock["port"] for clock in design["clocks"]}
    if ports != set(PERIODS):
        sys.exit(f"{design_file}: clocks {sorted(ports)}, expected {sorted(PERIODS)}")
    for clock in design["clocks"]:
        clock["period_ns"] = PERIODS[clock["port"]]
        clock["target_ns"] = PERIODS[clock["port"]]
    design["flow"]["sdc"] = [FLOW_SDC]
    design_file.write_text(json.dumps(design, indent=2) + "\n")
    later = "".join(f", then {name}" for name in args.then)
    print(f"{out}: 1.0 sources with {args.patch}{later} applied, clk {PERIODS['clk']} ns, "
          f"axi_clk {PERIODS['axi_clk']} ns")


if __name__ == "__main__":
    main()
