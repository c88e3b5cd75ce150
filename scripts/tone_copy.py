#!/usr/bin/env python3
"""Write a patched copy of the 1.0 tree: release 1.1's with the ECO patch, or a later release's with
its patches applied one after another."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "model", "tb", "tests", "design.json"]
CASE_ROOT = 'string case_root = "tests/cases";'


def prefixed(out, paths):
    return [str(out / path) for path in paths]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", action="append", help="a patch, applied in the order given "
                        "(default: eco/idle_odd.patch alone)")
    parser.add_argument("--copy", action="append", default=[], help="a folder of the tree to copy as well")
    parser.add_argument("--out", default="build/tone/src")
    args = parser.parse_args()
    patches = args.patch or ["eco/idle_odd.patch"]

    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in COPIED + args.copy:
        source = pathlib.Path(name)
        if source.is_dir():
            shutil.copytree(source, out / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(source, out / name)

    # Each patch must apply whole, with no fuzz and no rejected hunk.
    applied = []
    for name in patches:
        patch = pathlib.Path(name).resolve()
        result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(out),
                                 "-i", str(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"{patch} does not apply to the 1.0 tree" + (f" with {', '.join(applied)}" if applied else ""))
        applied.append(name)

    # The copy's design file names the copy's RTL, bench and cases. The macro models stay the 1.0 ones.
    design_file = out / "design.json"
    design = json.loads(design_file.read_text())
    design["files"] = prefixed(out, design["files"])
    bench = design["bench"]
    bench["files"] = prefixed(out, bench["files"])
    bench["data"] = prefixed(out, bench["data"])
    design["spec"] = str(out / "doc/spec.rst") if "doc" in args.copy else "doc/spec.rst"
    design["model"] = str(out / design["model"])
    design_file.write_text(json.dumps(design, indent=2) + "\n")

    # The bench opens its vector cases from the project's root, so the copy's bench is pointed at
    # the copy's cases.
    bench_file = out / "tb" / "dmfb_tb.sv"
    text = bench_file.read_text()
    if text.count(CASE_ROOT) != 1:
        sys.exit(f"{bench_file}: the vector case root line was not found once")
    bench_file.write_text(text.replace(CASE_ROOT, f'string case_root = "{out}/tests/cases";'))

    print(f"{out}: 1.0 sources with {' then '.join(patches)} applied")


if __name__ == "__main__":
    main()
