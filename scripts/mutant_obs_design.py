#!/usr/bin/env python3
"""Write an observation copy of the RTL and a design.json for it, for the mutant stand-in.

The sign-off command's mutant check reads the RTL through Yosys with every keep attribute unset, and
its clean-up removes the DAC front-end instance, a black box with inputs only, together with every
cell that feeds only that instance. In the copy the code bus that feeds the instance also leaves the
top through an output port (obs_code by default), so those cells stay in the mutant check's netlist.
Nothing else of the RTL changes.

The copy of design.json names the copied RTL files, gives the bench the define that connects the
port in its dut instance, and adds the plusarg that moves every DAC comparison of the bench onto the
port to every run. Paths in the copy are relative to the project's root (the folder of the input
design.json, or --root) when the output folder lies inside it, else absolute.

    mutant_obs_design.py --design design.json --out build/standin/obs

The script stops with a message, and writes nothing, if it can't find what it edits: the top's
file, its ANSI port list, the macro's instance and the net on its code pin, the net's declaration,
or the define and plusarg in the bench.
"""

import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

DEFINE = "DMFB_OBS_CODE"
PLUSARG = "+dac_obs_code"
SKIP = "+skip_dac_compare"


def fail(message):
    sys.exit(f"mutant_obs_design: {message}")


def code_of(text):
    """Verilog with its comments blanked out, every offset kept."""
    def blank(match):
        return match[1] or re.sub(r"[^\n]", " ", match[0])
    return re.sub(r'("(?:\\.|[^"\\\n])*")|//[^\n]*|/\*.*?\*/', blank, text, flags=re.S)


def closing(code, start):
    """The offset of the parenthesis that closes the one at start."""
    depth = 0
    for at in range(start, len(code)):
        if code[at] == "(":
            depth += 1
        elif code[at] == ")":
            depth -= 1
            if depth == 0:
                return at
    return -1


def add_port(text, path, top, macro, pin, port):
    """The top's text with the port added and driven by the net on the macro's pin."""
    code = code_of(text)
    heads = list(re.finditer(rf"\bmodule\s+(?:automatic\s+)?{re.escape(top)}\b", code))
    if len(heads) != 1:
        fail(f"{path}: {len(heads)} definitions of module {top}, and one is needed")
    at = heads[0].end()
    ends = re.search(r"\bendmodule\b", code[at:])
    if not ends:
        fail(f"{path}: module {top} has no endmodule")
    body_end = at + ends.start()
    parameters = re.match(r"\s*#\s*\(", code[at:])
    if parameters:
        at = closing(code, at + parameters.end() - 1) + 1
        if at == 0:
            fail(f"{path}: the parameter list of {top} is not closed")
    opening = re.match(r"\s*\(", code[at:])
    if not opening:
        fail(f"{path}: module {top} has no port list")
    port_open = at + opening.end() - 1
    port_close = closing(code, port_open)
    if port_close < 0 or not re.match(r"\s*;", code[port_close + 1:]):
        fail(f"{path}: the port list of {top} is not closed by ');'")
    ports = code[port_open + 1:port_close]
    if not re.search(r"\b(input|output|inout)\b", ports):
        fail(f"{path}: the port list of {top} is not in ANSI style, so the port can't be added to it")
    body = code[port_close:body_end]
    if re.search(rf"\b{re.escape(port)}\b", code[heads[0].start():body_end]):
        fail(f"{path}: module {top} already uses the name {port}")

    instances = list(re.finditer(rf"\b{re.escape(macro)}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", body, re.S))
    if len(instances) != 1:
        fail(f"{path}: {len(instances)} instances of {macro} in {top}, and one is needed")
    instance = instances[0]
    list_open = port_close + instance.end() - 1
    list_close = closing(code, list_open)
    if list_close < 0 or not re.match(r"\s*;", code[list_close + 1:]):
        fail(f"{path}: the connections of {instance[1]} are not closed by ');'")
    connection = re.findall(rf"\.{re.escape(pin)}\s*\(\s*(\w+)\s*\)", code[list_open:list_close])
    if len(connection) != 1:
        fail(f"{path}: pin {pin} of {instance[1]} is not connected to one plain net")
    net = connection[0]
    declared = re.findall(rf"\b(?:logic|wire|reg)\s*(\[[^\]]+\])\s*{re.escape(net)}\s*;", body)
    if len(declared) != 1:
        fail(f"{path}: no single declaration of the vector {net} in {top}")
    width = declared[0]

    instance_end = list_close + 1 + re.match(r"\s*;", code[list_close + 1:]).end()
    last_port = port_close
    while text[last_port - 1] in " \t\n":
        last_port -= 1
    added_port = (f"\n\n  // observation copy for the mutant stand-in: the code bus of {instance[1]} also leaves here"
                  f"\n  , output logic {width} {port}")
    added_assign = (f"\n\n  // observation copy for the mutant stand-in"
                    f"\n  assign {port} = {net};")
    edited = text[:last_port] + added_port + text[last_port:instance_end] + added_assign + text[instance_end:]
    return edited, net, width, instance[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True, help="the design.json to copy, in its project's root")
    parser.add_argument("--out", required=True, help="output folder: design.json and the copied RTL files")
    parser.add_argument("--root", help="the project's root, from which the paths of design.json are read "
                        "(default: the folder of --design)")
    parser.add_argument("--macro", default="dac_frontend", help="module of the instance whose input is observed")
    parser.add_argument("--pin", default="code", help="the instance's pin whose net leaves through the port")
    parser.add_argument("--port", default="obs_code", help="name of the added output port")
    args = parser.parse_args()

    design_path = Path(os.path.abspath(args.design))
    root = Path(os.path.abspath(args.root)) if args.root else design_path.parent
    if not root.is_dir():
        fail(f"the project's root {args.root} is not a folder")
    out = Path(os.path.abspath(args.out))
    try:
        design = json.loads(design_path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{args.design} can't be read: {error}")
    top = design.get("top")
    files = design.get("files")
    bench = design.get("bench")
    if not isinstance(top, str) or not isinstance(files, list) or not files:
        fail(f"{args.design} names no top or no RTL files")
    if design.get("verilog"):
        fail(f"{args.design} names emitted Verilog, which this script does not edit")
    if not isinstance(bench, dict) or not bench.get("files") or not bench.get("plusargs"):
        fail(f"{args.design} has no bench with files and runs")
    if out == root or root.is_relative_to(out):
        fail(f"the output folder {args.out} would hold the project itself")

    def shown(path):
        return os.path.relpath(path, root) if Path(path).is_relative_to(root) else str(path)

    # the bench must know the define and the plusarg, or the runs would compare on the model's captures
    bench_text = ""
    for name in bench["files"]:
        path = root / name
        if not path.is_file():
            fail(f"bench file {name} not found under {root}")
        bench_text += code_of(path.read_text(errors="replace"))
    if not re.search(rf"`ifdef\s+{DEFINE}\b", bench_text) or f'"{PLUSARG[1:]}"' not in bench_text:
        fail(f"the bench ({', '.join(bench['files'])}) reads no `ifdef {DEFINE} or no {PLUSARG}")

    # copy the RTL, and add the port in the top's file
    copies, texts, top_file = [], {}, None
    for name in files:
        source = root / name
        if Path(name).is_absolute() or os.path.normpath(name).split(os.sep)[0] == "..":
            fail(f"RTL file {name} is not inside the project's root {root}")
        if not source.is_file():
            fail(f"RTL file {name} not found under {root}")
        text = source.read_text(errors="replace")
        if re.search(rf"\bmodule\s+(?:automatic\s+)?{re.escape(top)}\b", code_of(text)):
            if top_file:
                fail(f"module {top} is defined in both {top_file} and {name}")
            top_file = name
            text, net, width, instance = add_port(text, name, top, args.macro, args.pin, args.port)
        texts[name] = text
        copies.append(out / name)
    if not top_file:
        fail(f"no RTL file of {args.design} defines module {top}")

    runs = bench["plusargs"]
    entries = runs.values() if isinstance(runs, dict) else runs
    if not all(isinstance(entry, str) for entry in entries):
        fail(f"{args.design}: the bench runs are not plain strings of plusargs")
    if any(SKIP in entry.split() for entry in entries):
        fail(f"{args.design}: a run already has {SKIP}; copy the design.json of the design itself")

    copy = json.loads(json.dumps(design))
    copy["files"] = [shown(path) for path in copies]
    defines = bench.get("defines")
    if isinstance(defines, dict):
        copy["bench"]["defines"] = {**defines, DEFINE: 1}
    else:
        copy["bench"]["defines"] = [*(defines or []), DEFINE]

    def extended(entry):
        return entry if PLUSARG in entry.split() else f"{entry} {PLUSARG}".strip()

    copy["bench"]["plusargs"] = ({name: extended(entry) for name, entry in runs.items()} if isinstance(runs, dict)
                                 else [extended(entry) for entry in runs])

    for path in copies:
        if path.exists():
            path.unlink()
    for name, path in zip(files, copies):
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(texts[name])
        shutil.copymode(root / name, path)
    (out / "design.json").write_text(json.dumps(copy, indent=2) + "\n")
    print(f"{shown(out / 'design.json')}: {len(files)} RTL files copied; {top} in {shown(out / top_file)} drives "
          f"output {args.port}{width} from {net}, the net on pin {args.pin} of {instance}; bench define {DEFINE}, "
          f"{PLUSARG} on {len(entries)} runs")


if __name__ == "__main__":
    main()
