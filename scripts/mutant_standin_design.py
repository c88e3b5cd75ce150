#!/usr/bin/env python3
"""Write a copy of design.json whose bench runs skip the DAC code comparisons."""

import argparse
import json
import pathlib
import sys

PLUSARG = "+skip_dac_compare"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", default="build/mutants/design.json")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    runs = design.get("bench", {}).get("plusargs") or []
    if not runs:
        sys.exit(f"{args.design} lists no bench runs")

    design["bench"]["plusargs"] = [run if PLUSARG in run.split() else f"{run} {PLUSARG}" for run in runs]

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: {len(runs)} runs with {PLUSARG}")


if __name__ == "__main__":
    main()
