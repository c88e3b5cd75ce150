#!/usr/bin/env python3
"""Writes the hand-off note, HANDOFF.rst."""

import argparse
import tomllib
import hashlib
import json
import re
import sys
import textwrap
from pathlib import Path

import table_ram

# What each file of the folder is; a file that matches none of these stops the note.
DESCRIPTIONS = [
    (r"dmfb\.gds", "layout of the block, merged from the final DEF with the kit's cell layouts"),
    (r"dmfb\.lef", "LEF abstract: pins, obstructions, and the VDD and VSS pins on M9"),
    (r"dmfb_(SS|TT|FF)\.lib", "timing model of the block at {0}, functional mode, without port drivers"),
    (r"dmfb\.v", "routed netlist, without fill, tap and decap cells"),
    (r"dmfb_(SS|TT|FF)\.spef", "parasitics for {0}, from the final stage's extraction"),
    (r"dmfb_(func|shift)_(SS|TT|FF)\.sdc", "standalone constraints, {0} mode at {1}"),
    (r"dac_frontend\.lef", "DAC front-end abstract, as the converter team gives it"),
    (r"dac_frontend_(SS|TT|FF)\.lib", "DAC front-end timing at {0}"),
    (r"dac_frontend_model\.sv", "DAC front-end behavioural model"),
    (r"fakeram7_(256x\d+|64x256)\.sv", "simulation model of the kit's fakeram7_{0}, the project's own"),
    (r"spares\.txt", "spare cells free for a metal change: instance, kind, drive, place and clock leaf"),
    (r"HANDOFF\.rst", "this note"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def describe(name):
    for pattern, text in DESCRIPTIONS:
        match = re.fullmatch(pattern, name)
        if match:
            return text.format(*match.groups())
    return None


def spares_section(handoff):
    """The spares paragraph, for a layout that carries spare cells."""
    listing = handoff / "spares.txt"
    if not listing.exists():
        return []
    counts = {}
    for line in listing.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0].startswith("spare_"):
            counts[fields[1]] = counts.get(fields[1], 0) + 1
    if not counts:
        raise SystemExit("FAIL  spares.txt lists no spare")
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    text = (f"The layout carries {sum(counts.values())} spare cells that no function uses ({kinds}), "
            "all RVT, with their inputs on tie cells of their own group and their outputs free. A later "
            "change can use them in metal only: ``spares.txt`` gives each one with its place and, for a "
            "flop, its clock leaf, which is an ungated leaf of clk. The spare flops are on the scan chains, "
            "so a flop taken into use keeps its chain and its clock.")
    return ["Spares", "------", "", *textwrap.wrap(text, width=100, break_long_words=False,
                                                    break_on_hyphens=False), ""]


def table(header, rows):
    """A simple RST table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def macro_counts(netlist):
    counts = {}
    pattern = re.compile(r"^\s*(fakeram7_\w+|dac_frontend)\s+\S+\s*\(")
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def sram_derate(handoff, corner, side):
    """The SRAM cell-delay derate of one side, as the func SDC of that corner sets it."""
    text = (handoff / f"dmfb_func_{corner}.sdc").read_text()
    match = re.search(rf"^set_timing_derate -{side} (\S+) -cell_delay \[get_lib_cells \{{[^}}]*fakeram", text, re.M)
    if not match:
        raise SystemExit(f"FAIL  dmfb_func_{corner}.sdc sets no {side} SRAM derate")
    return match.group(1)


def output_loss(handoff):
    """The largest output slack lost to the resolution, over the checks of every mode and corner."""
    losses = []
    for log in (handoff / "logs").glob("sdc_*.check.log"):
        match = re.search(r"^resolution .* outputs up to (\S+) ps below", log.read_text(errors="replace"), re.M)
        if match:
            losses.append(float(match.group(1)))
    if not losses:
        raise SystemExit("FAIL  no resolution check log gives the output loss")
    return f"{max(losses):.1f}"


def picoseconds(value):
    return "-" if value is None else f"{float(value):.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--database", required=True, help="routed database the views were written from")
    parser.add_argument("--stage", default="10_final")
    parser.add_argument("--spef", required=True, help="SPEF that the corners' files were copied from")
    parser.add_argument("--gds", required=True, help="GDS that was copied")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--tree", required=True, help="clean or modified")
    parser.add_argument("--platform-dir", required=True, help="the kit's ASAP7 platform folder")
    parser.add_argument("--release", required=True, help="the release that the views are of, such as 1.1")
    parser.add_argument("--limits", required=True, help="the release's limits file, for its clock and macro power")
    args = parser.parse_args()
    limits = tomllib.loads(Path(args.limits).read_text())
    clocks = {clock["name"]: clock for clock in limits["timing"]["clock"]}
    core_ghz = 1.0 / clocks["clk"]["period_ns"]
    macro_mw = limits["power"]["macro_mw"]

    handoff = Path(args.dir)
    summary_file = handoff / "logs" / "summary.json"
    summary = json.loads(summary_file.read_text()) if summary_file.exists() else {"sdc": [], "views": []}

    files = []
    unknown = []
    for path in sorted(handoff.iterdir()):
        if path.is_dir():
            continue
        text = describe(path.name)
        if text is None:
            unknown.append(path.name)
        elif path.name != "HANDOFF.rst":
            files.append((path.name, text, sha256(path)[:12]))
    if unknown:
        print(f"FAIL  the note has no description for {', '.join(unknown)}")
        return 1

    lef = (handoff / "dmfb.lef").read_text()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", lef)
    counts = macro_counts(handoff / "dmfb.v")
    table_master = table_ram.from_netlist((handoff / "dmfb.v").read_text(), handoff / "dmfb.v")
    spefs = sorted(handoff.glob("dmfb_*.spef"))
    same_spef = len({sha256(path) for path in spefs}) == 1
    platform = Path(args.platform_dir)

    def paragraph(text):
        return textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False) + [""]

    def bullet(text):
        return textwrap.wrap(text, width=100, initial_indent="* ", subsequent_indent="  ",
                             break_long_words=False, break_on_hyphens=False)

    def heading(text, rule="-"):
        return [text, rule * len(text), ""]

    lines = [
        f".. Generated by scripts/handoff_note.py from {args.database} (stage {args.stage}), "
        f"commit {args.commit} ({args.tree} tree)",
        "",
        *heading(f"dmfb release {args.release} hand-off", "="),
        *paragraph(
            f"These are the views of dmfb release {args.release}. dmfb is the probabilistic-shaping "
            "distribution matcher and frame builder of one DAC lane, a flat "
            f"ASAP7 block of {size.group(1)} by {size.group(2)} um timed at {core_ghz:.1f} GHz "
            f"(clk {clocks['clk']['period_ns']:g} ns, axi_clk {clocks['axi_clk']['period_ns']:g} ns). This folder "
            "holds the views that the chip needs to place and time it, and each of them reads without the "
            "project's flow or the sign-off installation."),
        *heading("Origin"),
        *paragraph(
            f"The views were written from the routed database ``{args.database}`` (stage {args.stage}, "
            f"sha256 {sha256(args.database)[:12]}) at commit {args.commit}, whose work tree was {args.tree} "
            f"at the time. The GDS is a copy of ``{args.gds}``, and the SPEF files are copies of ``{args.spef}``. The "
            "block's LEF, Liberty, netlist, SPEF and SDC files say the same on their first line."),
        *heading("Files"),
        *table(["file", "contents", "sha256"], files),
        "",
        *paragraph(
            "The abstract obstructs M1 to M8 over the whole block. On M9 it has only the supply stripes, which "
            "are the VDD and VSS pins, so the chip's straps can land on them. The ``logs`` folder holds the "
            "sessions that wrote the views and those that read them back."),
        *heading("Macros"),
        *paragraph(
            "The kit's SRAMs are named here, not copied. Their LEF and Liberty come from the ASAP7 platform "
            f"(``{platform}``), and the folder holds only the project's simulation models of them. The GDS "
            "holds the three macros as empty cells, so their layouts must be merged at the chip."),
        *table(["cell", "instances", "from", "views"], [
            (table_master, counts.get(table_master, 0), "ASAP7 platform",
             f"lef/{table_master}.lef, lib/NLDM/{table_master}.lib"),
            ("fakeram7_64x256", counts.get("fakeram7_64x256", 0), "ASAP7 platform",
             "lef/fakeram7_64x256.lef, lib/NLDM/fakeram7_64x256.lib"),
            ("dac_frontend", counts.get("dac_frontend", 0), "converter team",
             "dac_frontend.lef, dac_frontend_SS/TT/FF.lib, dac_frontend_model.sv here"),
        ]),
        "",
        *spares_section(handoff),
        *heading("Timing"),
        *paragraph(
            "Each corner is timed with the kit's standard cells of that corner (LVT, RVT and SLVT, in the "
            "INVBUF, SIMPLE, AO, OA and SEQ libraries, of the older date where the kit has two) and with the "
            "macros' Liberty listed above, LVT first so that the units are ps and fF. Each SDC sets its "
            "units and makes the clocks propagated. Its port budgets count from the mean clock arrival at "
            "the registers of the routed tree, resolved to numbers at its corner."),
    ]
    if same_spef:
        lines += paragraph(
            "ASAP7's extraction rules have one corner only, so the final stage made one extraction, and the "
            "three SPEF files are that one extraction under each corner's name, byte for byte.")
    else:
        lines += paragraph("The three SPEF files differ, each from its own corner's extraction.")
    lines += [
        "These figures are estimates:",
        "",
        *bullet(
            "The kit's SRAM views are typical only, so SRAM timing at SS and FF comes from derates in the "
            f"SDC (late paths x{sram_derate(handoff, 'SS', 'late')} at SS, early paths "
            f"x{sram_derate(handoff, 'FF', 'early')} at FF), not from views of those corners."),
        *bullet(
            "Macro power is assumed. Sign-off's power and drop analyses count "
            f"{macro_mw[table_master]:g} mW for each table SRAM, {macro_mw['fakeram7_64x256']:g} mW for "
            f"each staging SRAM and {macro_mw['dac_frontend']:g} mW for the DAC front-end, on top of what the kit's "
            "typical-only SRAM Liberty gives (mostly the clock pin). The DAC front-end's Liberty gives no "
            "power. The block's Liberty holds no power data."),
        *bullet("The block's Liberty models the functional mode (scan enable low), without port drivers."),
        *bullet(
            "An output budget in the SDC no longer gets the timer's credit for the clock path that the "
            "launching register shares with the reference register, so output slack reads lower than in "
            f"the block's own runs, by {output_loss(handoff)} ps at most. Inputs keep their slack."),
        "",
        *heading("Read-back"),
        *paragraph(
            "Every SDC was read in a fresh timer session with only the netlist, the SPEF of its corner and "
            "the Liberty named above, and every LEF and Liberty file of this folder was read in a fresh "
            "session too. The table gives the worst slack from that read-back beside sign-off's, whose "
            "figures are the block's own. Sign-off extracts the layout again with its own extractor, so its "
            "figures differ a little from the read-back's."),
    ]
    rows = []
    for item in summary["sdc"]:
        rows.append((item["file"], item["unmatched"], item["ignored"], picoseconds(item["setup_ps"]),
                     picoseconds(item["signoff_setup_ps"]), picoseconds(item["hold_ps"]),
                     picoseconds(item["signoff_hold_ps"]), item["result"]))
    lines += table(["SDC", "unmatched", "ignored", "setup ps", "sign-off", "hold ps", "sign-off", "read-back"], rows)
    views = ", ".join(f"{item['log']} {item['result']}" for item in summary["views"])
    lines += [""] + paragraph(f"View read-backs: {views or 'none'}. {summary.get('signoff', '')}.")

    (handoff / "HANDOFF.rst").write_text("\n".join(lines))
    print(f"wrote {handoff / 'HANDOFF.rst'} listing {len(files)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
