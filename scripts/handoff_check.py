#!/usr/bin/env python3
"""Read-back checks of the hand-off views."""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

STA_BANNER = [
    r"OpenSTA \S+ .*Copyright .*",
    r"License GPLv3: .*",
    r"This is free software, and you are free to change and redistribute it",
    r"under certain conditions; type `show_copying' for details\. ?",
    r"This program comes with ABSOLUTELY NO WARRANTY; for details type `show_warranty'\.",
]

# The kit's Liberty has timing groups on some cells' output pins, which the timer passes by. The same
# files are read by the flow and by sign-off, so the warning is allowed only where a kit file gives it.
KIT_WARNING = re.compile(r"Warning 1212: (?P<file>\S+) line \d+, timing group from output port\.")

UNMATCHED = re.compile(r"^Warning \d+: .*\bnot found\b")
IGNORED = re.compile(r"^Warning \d+: .*\b(ignored|not supported|unsupported|skipped|skipping)\b", re.I)
ERROR = re.compile(r"^(Error|\[ERROR)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def scan(log, accepted, kit_dir):
    """Counts of each kind of line, with the lines that fail."""
    counts = {"unmatched": 0, "ignored": 0, "errors": 0, "unknown": 0, "kit": 0}
    values = {}
    failed = []
    exit_code = None
    if not log.exists():
        return counts, values, [f"{log.name}: no log"], None
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        text = line.rstrip()
        if not text:
            continue
        match = re.fullmatch(r"exit (\d+)", text)
        if match:
            exit_code = int(match.group(1))
            continue
        match = re.fullmatch(r"readback (\w+) (\S+)", text)
        if match:
            values[match.group(1)] = match.group(2)
            continue
        if text == "readback done":
            values["done"] = True
            continue
        if any(re.fullmatch(pattern, text) for pattern in accepted):
            continue
        kit = KIT_WARNING.fullmatch(text)
        if kit and Path(kit.group("file")).resolve().is_relative_to(kit_dir):
            counts["kit"] += 1
            continue
        if UNMATCHED.match(text):
            kind = "unmatched"
        elif IGNORED.match(text):
            kind = "ignored"
        elif ERROR.match(text):
            kind = "errors"
        else:
            kind = "unknown"
        counts[kind] += 1
        failed.append(f"{log.name}:{number}: {kind}: {text}")
    if exit_code is None:
        failed.append(f"{log.name}: the session did not finish")
    elif exit_code != 0:
        failed.append(f"{log.name}: the session ended with {exit_code}")
    return counts, values, failed, exit_code


def signoff_figures(report, layout_def):
    """Sign-off's worst slack by mode and corner, if its report is of this layout."""
    if not report.exists():
        return {}, f"No sign-off report at {report}"
    data = json.loads(report.read_text())
    inputs = data.get("inputs", {})
    # A frozen configuration also reads its start DEF, so the layout's own entry is taken by name.
    if layout_def:
        digest = inputs.get(str(layout_def))
    else:
        digest = next((value for name, value in inputs.items() if name.endswith(".def")), None)
    if layout_def and (not layout_def.exists() or digest != sha256(layout_def)):
        return {}, f"The sign-off report at {report} is not of {layout_def}, so its figures are left out"
    return data.get("figures", {}), f"Sign-off's figures are from {report}"


def picoseconds(value):
    try:
        return f"{float(value):.1f}"
    except (TypeError, ValueError):
        return "-"


def read_back(log, kit_dir):
    """Counts, figures and failed lines of one SDC read-back log."""
    counts, values, failed, _ = scan(log, STA_BANNER, kit_dir)
    if not values.get("done"):
        failed.append(f"{log.name}: no 'readback done' line")
    for item in ("setup_ps", "hold_ps"):
        try:
            if not math.isfinite(float(values.get(item, ""))):
                failed.append(f"{log.name}: {item} is {values[item]}, so no path was timed")
        except ValueError:
            failed.append(f"{log.name}: no {item} figure")
    return counts, values, failed


def check_readback(args):
    counts, values, failed = read_back(Path(args.log), Path(args.kit_lib_dir).resolve())
    print(f"{Path(args.log).name}: unmatched {counts['unmatched']}, ignored {counts['ignored']}, "
          f"errors {counts['errors']}, not understood {counts['unknown']}")
    for line in failed:
        print(f"FAIL  {line}")
    return 1 if failed else 0


def check_logs(args):
    handoff = Path(args.dir)
    logs = handoff / "logs"
    kit_dir = Path(args.kit_lib_dir).resolve()
    figures, source = signoff_figures(Path(args.signoff), Path(args.layout_def) if args.layout_def else None)
    summary = {"sdc": [], "views": [], "signoff": source}
    failures = []

    print(f"{'SDC':<20} {'unmatched':>9} {'ignored':>7} {'other':>5}  {'setup ps':>8} {'sign-off':>8} "
          f"{'flow':>6}  {'hold ps':>7} {'sign-off':>8} {'flow':>6}  result")
    for mode in args.modes:
        for corner in args.corners:
            name = f"dmfb_{mode}_{corner}.sdc"
            log = logs / f"readback_{mode}_{corner}.log"
            counts, values, failed = read_back(log, kit_dir)
            flow = {}
            figure_file = logs / f"sdc_{mode}_{corner}.figures"
            if figure_file.exists():
                for line in figure_file.read_text().splitlines():
                    words = line.split()
                    if len(words) == 2:
                        flow[words[0]] = words[1]
            setup_signoff = figures.get(f"setup_slack_{mode}_{corner}_ns")
            hold_signoff = figures.get(f"hold_slack_{mode}_{corner}_ns")
            setup_signoff = None if setup_signoff is None else setup_signoff * 1000
            hold_signoff = None if hold_signoff is None else hold_signoff * 1000
            result = "pass" if not failed else "FAIL"
            other = counts["errors"] + counts["unknown"]
            print(f"{name:<20} {counts['unmatched']:>9} {counts['ignored']:>7} {other:>5}  "
                  f"{picoseconds(values.get('setup_ps')):>8} {picoseconds(setup_signoff):>8} "
                  f"{picoseconds(flow.get('setup_ps')):>6}  {picoseconds(values.get('hold_ps')):>7} "
                  f"{picoseconds(hold_signoff):>8} {picoseconds(flow.get('hold_ps')):>6}  {result}")
            summary["sdc"].append({
                "file": name, "mode": mode, "corner": corner, "result": result, **counts,
                "setup_ps": values.get("setup_ps"), "hold_ps": values.get("hold_ps"),
                "signoff_setup_ps": setup_signoff, "signoff_hold_ps": hold_signoff,
                "flow_setup_ps": flow.get("setup_ps"), "flow_hold_ps": flow.get("hold_ps"),
            })
            failures += failed

    for name in args.views:
        log = logs / f"{name}.log"
        counts, values, failed, _ = scan(log, [r"\[INFO ODB-0227\] LEF file: .*", r"pass  .*", r"views done",
                                              r"gds done"], kit_dir)
        failures += failed
        summary["views"].append({"log": log.name, "result": "pass" if not failed else "FAIL", **counts})
        print(f"{log.name:<20} {'pass' if not failed else 'FAIL'}")

    print(source)
    for line in failures:
        print(f"FAIL  {line}")
    (logs / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    return 1 if failures else 0


def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"FAIL  gds {args.gds} does not read: {error}")
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    status = 0
    if tops != [args.top]:
        print(f"FAIL  gds top cells {tops}, not {args.top} alone")
        status = 1
    else:
        top = layout.top_cell()
        box = top.dbbox()
        print(f"pass  gds top cell {args.top}, {layout.cells()} cells, {box.width():.3f} by {box.height():.3f} um")
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        print(f"pass  gds cells without shapes, to be merged at the chip: {' '.join(empty) or 'none'}")
    if status == 0:
        print("gds done")
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="open the GDS in KLayout (run with $PYTHON_EXE) and check its top cell")
    gds.add_argument("gds")
    gds.add_argument("--top", default="dmfb")
    readback = commands.add_parser("readback", help="read one SDC read-back log")
    readback.add_argument("log")
    readback.add_argument("--kit-lib-dir", required=True)
    logs = commands.add_parser("logs", help="read every read-back log of the hand-off folder, and print "
                               "each SDC's worst slack beside sign-off's")
    logs.add_argument("--dir", required=True, help="hand-off folder")
    logs.add_argument("--modes", nargs="*", default=["func", "shift"])
    logs.add_argument("--corners", nargs="*", default=["SS", "TT", "FF"])
    logs.add_argument("--views", nargs="*", default=["views", "gds"], help="logs of the view read-backs")
    logs.add_argument("--kit-lib-dir", required=True)
    logs.add_argument("--signoff", default="build/signoff/report.json")
    logs.add_argument("--layout-def", help="DEF that the sign-off report must be of")
    args = parser.parse_args()
    return {"gds": check_gds, "readback": check_readback, "logs": check_logs}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
