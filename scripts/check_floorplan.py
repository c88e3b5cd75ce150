#!/usr/bin/env python3
"""Hold a placed dmfb DEF and the layout settings to the floorplan and scan targets."""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import table_ram  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# Pin sides by prefix: side, and the stretch of that edge as shares of its length
PIN_SIDES = [
    ("in_", "W", 0.0, 1.0),
    ("lbl_", "N", 0.0, 0.5),
    ("sgn_", "N", 0.5, 1.0),
    ("s_axi_", "S", 0.0, 1.0),
    ("frm_strobe", "S", 0.0, 1.0),
    ("scan_", "S", 0.0, 1.0),
    ("rst_n", "S", 0.0, 1.0),
    ("axi_rst_n", "S", 0.0, 1.0),
    ("clk", "S", 0.45, 0.55),
    ("axi_clk", "S", 0.45, 0.55),
]

# Release 3.0's pin sides by prefix: side, and the stretch of that edge named by the macros about it
# (see compact_pin_spans)
COMPACT_PIN_SIDES = [
    ("in_", "W", "band"),
    ("lbl_", "N", "labels"),
    ("sgn_", "N", "signs"),
    ("s_axi_", "S", "south"),
    ("frm_strobe", "S", "south"),
    ("scan_", "S", "south"),
    ("rst_n", "S", "south"),
    ("axi_rst_n", "S", "south"),
    ("clk", "S", "clocks"),
    ("axi_clk", "S", "clocks"),
]

STAGE_RAM = "fakeram7_64x256"
DAC = "dac_frontend"
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_LAYER = "M9"

# Starting utilization (synthesis cells and macros over the core) and core aspect (width over height)
UTILIZATION_TARGET = 0.46
UTILIZATION_TOLERANCE = 0.01
ASPECT_RANGE = (1.0, 1.3)

# Placement adds taps, port buffers and repairs to the floorplan's cells.
UTILIZATION_GROWTH = 0.10

# Targets of the releases in the compact arrangement: the core (um), the die area goal (um2) and
# the release's own starting utilization, the synthesized cells and macros over that core. Release
# 3.0 starts at 16627.9 um2 over 29349.4 um2. Release 4.0's 71 rows start at about 17,173 um2 (its
# wider SRAMs included) over 30,343.2 um2.
COMPACT_TARGETS = {
    "3.0": {"core": (191.376, 153.36), "die_area_max": 32000.0, "utilization": 0.567},
    "4.0": {"core": (197.856, 153.36), "die_area_max": 32400.0, "utilization": 0.566},
}

# Core margin inside the die on every side, um, as the floorplan script sets it
CORE_MARGIN = 2.16

# Row pieces under this length beside a macro get no taps.
TAP_ROW_MIN = 14.0

# Vertical layer that carries the SRAM pins out of a channel, one track a pin
CHANNEL_LAYER = "M5"

# The compact arrangement's channels keep a fifth of their tracks spare and are rounded up to the
# track grid with the SRAM beside them, as the floorplan script sizes them. Its frame column keeps
# ROW_MIN of rows between the halos, and the clocks enter within CLOCK_SPAN east of the south row's
# halo.
TRACK_SHARE = 0.8
TRACK_GRID = 0.048
SITE_WIDTH = 0.054
ROW_MIN = 14.5
CLOCK_SPAN = 4.0

# Scan chains, and the longest mean link of a chain, um. Placed scan flops stand about 2 um apart,
# so chains stitched by location have links of that order, and chains in any other order have
# links of tens of um.
SCAN_CHAINS = 16
LINK_LIMIT = 5.0
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}

# Side that a macro's west-edge pins face in each DEF orientation
FACING = {"N": "W", "FS": "W", "FN": "E", "S": "E"}


class Unreadable(Exception):
    pass


def tcl_setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+([-\d.]+)", path.read_text(), re.M)
    if not match:
        raise Unreadable(f"no 'set {name}' in {path}")
    return float(match.group(1))


def table_ram_of(def_path):
    """The table SRAM master that the DEF's matchers use, None for a DEF without tables (a test case)."""
    try:
        found = table_ram.def_masters(Path(def_path).read_text(), def_path)
    except table_ram.NotFound as error:
        raise Unreadable(str(error))
    if len(found) > 1:
        raise Unreadable(f"{def_path}: the matchers' tables use {len(found)} macro masters ({', '.join(found)})")
    return found[0] if found else None


def macro_lefs(platform, table):
    return ([platform / f"{table}.lef"] if table else []) + [platform / f"{STAGE_RAM}.lef",
                                                            ROOT / "views/dac_frontend.lef"]


def read_lef(paths):
    """Routing pitches, macro sizes and, for blocks, the bounding box of their signal pins."""
    macros = {}
    pitches = {}
    site_height = None
    for path in paths:
        text = Path(path).read_text()
        for layer in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pitch = re.search(r"^\s*PITCH\s+([\d.]+)", layer.group(2), re.M)
            if pitch:
                pitches[layer.group(1)] = float(pitch.group(1))
        for site in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", site.group(2))
            if size and site.group(1) == "asap7sc7p5t":
                site_height = float(size.group(2))
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+(?:\s+\w+)?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"macro {name} in {path} has no SIZE or CLASS")
            pins = []
            signal_pins = 0
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                signal_pins += 1
                for rect in re.finditer(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)):
                    pins.append(tuple(float(value) for value in rect.groups()))
            macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
                "signal_pins": signal_pins,
            }
    if site_height is None:
        raise Unreadable("no asap7sc7p5t site in the LEF files")
    return macros, pitches, site_height


def statements(section):
    return [item.strip() for item in re.split(r";\s*\n", section) if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "wire_layers": set(),
        "supply_layers": set(),
        "blockages": [],
    }
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path}: no {name} section")
        return match.group(1)

    for item in statements(section("COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if not match or not (place or re.search(r"\+\s+UNPLACED|^-\s+\S+\s+\S+\s*$", item)):
            raise Unreadable(f"{path}: can't read component '{item[:80]}'")
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        design["components"][match.group(1)] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }
    for item in statements(section("PINS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        layers = re.findall(r"\+\s+LAYER\s+(\w+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        design["pins"][name] = {
            "layers": layers,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
        }
    for item in statements(section("NETS")):
        name = re.match(r"-\s+(\S+)", item).group(1)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if blockages:
        # soft and partial blockages let cells in
        for item in statements(blockages.group(1)):
            if not re.match(r"-\s+PLACEMENT\b", item) or re.search(r"\+\s+(SOFT|PARTIAL)", item):
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                design["blockages"].append(tuple(int(value) / scale for value in rect.groups()))
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
    if special:
        design["supply_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", special.group(1)))
    return design


def footprint(component, macros):
    """Placed box of a component, um."""
    master = macros.get(component["master"])
    if master is None:
        raise Unreadable(f"no LEF for {component['master']}")
    if component["x"] is None:
        raise Unreadable(f"a {component['master']} is not placed")
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_edge(component, macros):
    """Edge of the die that a macro's signal pins face once placed: W, E, N or S."""
    master = macros[component["master"]]
    pins = master["pins"]
    if not pins:
        raise Unreadable(f"{component['master']} has no signal pins in its LEF")
    if max(rect[2] for rect in pins) < master["width"] / 2:
        edge = "W"
    elif min(rect[0] for rect in pins) > master["width"] / 2:
        edge = "E"
    else:
        raise Unreadable(f"{component['master']}: pins are not on one vertical edge")
    facing = FACING.get(component["orient"])
    if facing is None:
        raise Unreadable(f"unexpected orientation {component['orient']}")
    return edge if facing == "W" else {"W": "E", "E": "W"}[edge]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


class Report:
    def __init__(self):
        self.misses = 0
        self.items = 0

    def item(self, name, ok, detail):
        self.items += 1
        if not ok:
            self.misses += 1
        print(f"{'PASS' if ok else 'MISS'}  {name:<12} {detail}")


def core_box(design, row_height):
    """Core as the bounding box of every row piece, um."""
    rows = design["rows"]
    if not rows:
        raise Unreadable("no rows")
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + row_height)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def starting_utilization(design, macros, row_height):
    """Synthesis cells and macros over the core, from the floorplan stage, before taps and scan."""
    used = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if master["class"] == "CORE WELLTAP" or master["class"].startswith("ENDCAP"):
            continue
        used += master["width"] * master["height"]
    return used / area(core_box(design, row_height))


def floorplan_cell_area(design, macros):
    """Synthesis cells alone, from the floorplan stage: no macro, tap or end cap."""
    used = 0.0
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if master["class"].startswith("BLOCK") or master["class"] == "CORE WELLTAP" \
                or master["class"].startswith("ENDCAP"):
            continue
        used += master["width"] * master["height"]
    return used


def check_scan(report, design, components):
    # Scan: every flop is a scan flop whose SE sees scan_en through buffers
    plain = [name for name, component in components.items()
             if re.match(r"DFF[HL]QN", component["master"]) or re.match(r"DFF[HL]Qx", component["master"])]
    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    reached = scan_enable_reach(design["nets"], components)
    unreached = sorted(scan_flops - reached)
    report.item("scan", not plain and scan_flops and not unreached,
                f"{len(scan_flops)} scan flops, {len(plain)} plain flops"
                + (f" (first {plain[0]})" if plain else "")
                + f", {len(unreached)} with SE off scan_en" + (f" (first {unreached[0]})" if unreached else ""))

    check_chains(report, design, scan_flops)


def check(def_path, floorplan_path, flow_dir, chains_only=False, given_core=None, utilization_max=None,
          cell_area_max=None, arrangement="1.0", release="3.0"):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
    lef_files = [platform / "asap7_tech_1x_201209.lef"]
    lef_files += [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    table = table_ram_of(def_path)
    lef_files += macro_lefs(platform, table)
    macros, pitches, row_height = read_lef(lef_files)
    if CHANNEL_LAYER not in pitches:
        raise Unreadable(f"no pitch for {CHANNEL_LAYER} in the technology LEF")

    common = flow_dir / "common.tcl"
    ram_halo = tcl_setting(common, "ram_halo")
    dac_halo = tcl_setting(common, "dac_halo")
    layers = re.search(r"set_routing_layers\s+-signal\s+(M\d+)-(M\d+)", common.read_text())
    if not layers:
        raise Unreadable(f"no set_routing_layers -signal in {common}")

    design = read_def(def_path)
    report = Report()
    components = design["components"]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = core_box(design, row_height)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # On the routed design, where the chains were stitched again after the clock tree, only the
    # scan items are read.
    if chains_only:
        check_scan(report, design, components)
        return report

    # A release in the compact arrangement is held to its own core unless another is given.
    compact = arrangement == "compact"
    targets = COMPACT_TARGETS[release]
    if compact and not given_core:
        given_core = targets["core"]

    # Outline and utilization
    # A speed grade that keeps a given core (release 2.0 keeps the 1.0 one) is held to that core, to
    # the die around it, and to a ceiling on its starting utilization, instead of to the target.
    aspect = core_width / core_height
    aspect_ok = ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]
    if given_core:
        want_die = (given_core[0] + 2 * CORE_MARGIN, given_core[1] + 2 * CORE_MARGIN)
        same = (abs(core_width - given_core[0]) < 0.0015 and abs(core_height - given_core[1]) < 0.0015
                and abs(die_width - want_die[0]) < 0.0015 and abs(die_height - want_die[1]) < 0.0015)
        detail = (f"core {core_width:.3f} x {core_height:.3f} um, die {die_width:.3f} x {die_height:.3f} um, "
                  f"aspect {aspect:.3f}; want core {given_core[0]:.3f} x {given_core[1]:.3f} um, "
                  f"die {want_die[0]:.3f} x {want_die[1]:.3f} um")
        if compact:
            die_area = die_width * die_height
            same = same and die_area <= targets["die_area_max"]
            detail += (f", aspect {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}, die area {die_area:.0f} um2 "
                       f"(at most {targets['die_area_max']:.0f})")
        report.item("outline", aspect_ok and same, detail)
    else:
        report.item("outline", aspect_ok,
                    f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} "
                    f"({ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})")
    floorplan = design if Path(floorplan_path).resolve() == Path(def_path).resolve() else read_def(floorplan_path)
    starting = starting_utilization(floorplan, macros, row_height)
    if utilization_max is not None:
        report.item("utilization", starting <= utilization_max + 1e-9,
                    f"{starting:.3f} at the floorplan ({Path(floorplan_path).name}), want at most {utilization_max}")
        ceiling = utilization_max
    if cell_area_max is not None:
        cells = floorplan_cell_area(floorplan, macros)
        report.item("cell_area", cells <= cell_area_max + 1e-6,
                    f"{cells:.1f} um2 of synthesized cells at the floorplan, want at most {cell_area_max:.0f}")
    else:
        target = targets["utilization"] if compact else UTILIZATION_TARGET
        report.item("utilization", abs(starting - target) <= UTILIZATION_TOLERANCE + 1e-9,
                    f"{starting:.3f} at the floorplan ({Path(floorplan_path).name}), "
                    f"want {target} +/- {UTILIZATION_TOLERANCE}")
        ceiling = target

    # Growth is counted from the release's own starting target or ceiling. Release 3.0 starts at
    # 0.567, so 1.0's limit of 0.56 would fail it before placement added a cell.
    used = sum(area(footprint(component, macros)) for component in components.values())
    placed = used / area(core)
    limit = ceiling + UTILIZATION_GROWTH
    if compact:
        report.item("placed", placed <= limit + 1e-9,
                    f"{placed:.3f} of the core after placement, {placed - starting:+.3f} on the floorplan's "
                    f"{starting:.3f}, at most {limit:.3f} ({release}'s starting figure plus {UTILIZATION_GROWTH:.2f})")
    else:
        report.item("placed", placed <= limit,
                    f"{placed:.3f} of the core after placement, at most {limit:.2f} (target plus growth)")

    # Macros
    by_master = defaultdict(list)
    roles = {table: "table", STAGE_RAM: "stage", DAC: "dac"}
    for name, component in components.items():
        if component["master"] in roles:
            by_master[roles[component["master"]]].append(name)
    counts = (len(by_master["table"]), len(by_master["stage"]), len(by_master["dac"]))
    report.item("macros", counts == (16, 2, 1), f"{counts[0]} table SRAMs, {counts[1]} staging, {counts[2]} DAC")

    # Halos, blockages and keep-outs
    keep_outs = []
    for role, margin in (("table", ram_halo), ("stage", ram_halo), ("dac", dac_halo)):
        for name in sorted(by_master[role]):
            component = components[name]
            halo = component["halo"]
            ok = halo is not None and min(halo) >= margin - 1e-6
            report.item("halo", ok, f"{name}: {halo if halo else 'none'}, at least {margin} um")
            box = footprint(component, macros)
            keep_outs.append((f"the halo of {name}", (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)))
    for box in design["blockages"]:
        keep_outs.append((f"the blockage at ({box[0]:.2f}, {box[1]:.2f})", box))
    intruders = []
    for name, component in components.items():
        if macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = footprint(component, macros)
        for zone_name, zone in keep_outs:
            if overlaps(box, zone):
                intruders.append(f"{name} in {zone_name}")
    report.item("keep-out", not intruders,
                f"{len(intruders)} cells inside macro halos or {len(design['blockages'])} placement blockages"
                + (f", first {intruders[0]}" if intruders else ""))

    # Rows
    short = [row for row in design["rows"] if row[2] - row[0] < TAP_ROW_MIN - 1e-6]
    report.item("rows", not short,
                f"{len(design['rows'])} row pieces, {len(short)} under {TAP_ROW_MIN} um"
                + (f" (first at {short[0][0]:.2f}, {short[0][1]:.2f}, {short[0][2] - short[0][0]:.2f} um)"
                   if short else ""))

    # Orientation: SRAM pins face a channel or rows, the DAC's face the frame builder. In front of
    # each table SRAM there must be one vertical track for every pin of two SRAM faces.
    macro_boxes = {name: footprint(components[name], macros) for names in by_master.values() for name in names}
    channel = 2 * macros[table]["signal_pins"] * pitches[CHANNEL_LAYER] if table else 0.0
    if compact:
        table_width = macros[table]["width"]
        channel = math.ceil((table_width + channel / TRACK_SHARE) / TRACK_GRID - 1e-6) * TRACK_GRID - table_width
        landmarks = compact_landmarks(by_master, macro_boxes, core, macros[table]["height"], ram_halo)
        check_compact_macros(report, components, macros, macro_boxes, by_master, core, channel, landmarks, ram_halo)
    else:
        for name in sorted(by_master["table"]):
            component = components[name]
            matcher = matcher_number(name)
            box = macro_boxes[name]
            want_edge = "W" if matcher % 2 == 0 else "E"
            edge = pin_edge(component, macros)
            north = box[3] > (core[1] + core[3]) / 2
            want_north = matcher < 8
            room = free_room(box, edge, macro_boxes, name, core)
            ok = edge == want_edge and north == want_north and room >= channel - 0.005
            report.item("orientation", ok, f"{name} {component['orient']}: pins {edge} (want {want_edge}), "
                        f"{'north' if north else 'south'} row, {room:.2f} um free before the pins "
                        f"(at least {channel:.2f})")
        for name in sorted(by_master["stage"]):
            edge = pin_edge(components[name], macros)
            report.item("orientation", edge == "E", f"{name} {components[name]['orient']}: pins {edge} (want E)")
    for name in by_master["dac"]:
        box = macro_boxes[name]
        edge = pin_edge(components[name], macros)
        centred = abs((box[1] + box[3]) / 2 - (core[1] + core[3]) / 2) <= 1.0
        flush = abs(box[2] - core[2]) <= 0.1
        report.item("orientation", edge == "W" and centred and flush,
                    f"{name} {components[name]['orient']}: pins {edge} (want W), "
                    f"{'centred' if centred else 'off centre'}, {'flush with' if flush else 'away from'} the east edge")
    if compact:
        check_channels(report, design, macro_boxes, by_master, core, row_height, channel, ram_halo)
        check_frame(report, design, macro_boxes, by_master, core, row_height, ram_halo, dac_halo)

    # Pins by side
    # Release 3.0's pins keep to stretches of their edge that its macros mark, in um.
    if compact:
        spans = compact_pin_spans(die, landmarks, ram_halo)
    misplaced = []
    for port, pin in design["pins"].items():
        if port in ("VDD", "VSS"):
            continue
        rule = next((rule for rule in (COMPACT_PIN_SIDES if compact else PIN_SIDES) if port == rule[0] or
                     (rule[0].endswith("_") and port.startswith(rule[0]))), None)
        if rule is None:
            misplaced.append(f"{port} (no rule)")
            continue
        if pin["x"] is None:
            misplaced.append(f"{port} (not placed)")
            continue
        side = rule[1]
        sides = {"W": abs(pin["x"] - die[0]), "E": abs(pin["x"] - die[2]),
                 "S": abs(pin["y"] - die[1]), "N": abs(pin["y"] - die[3])}
        actual = min(sides, key=sides.get)
        if compact:
            start, end = spans[rule[2]]
            along = pin["x"] if side in "NS" else pin["y"]
            if actual != side or not start - 1e-3 <= along <= end + 1e-3:
                misplaced.append(f"{port} on {actual} at {along:.3f} (want {side} {start:.3f} to {end:.3f})")
            continue
        _, side, start, end = rule
        along = (pin["x"] - die[0]) / die_width if side in "NS" else (pin["y"] - die[1]) / die_height
        if actual != side or not start - 1e-3 <= along <= end + 1e-3:
            misplaced.append(f"{port} on {actual} at {along:.2f}")
    if compact:
        report.item("pins", not misplaced, f"{len(design['pins'])} pins, {len(misplaced)} off their stretch"
                    + (f" ({'; '.join(misplaced[:3])})" if misplaced else "")
                    + "; " + ", ".join(f"{name} {start:.3f} to {end:.3f}" for name, (start, end) in spans.items()))
    else:
        report.item("pins", not misplaced, f"{len(design['pins'])} pins, {len(misplaced)} off their side"
                    + (f", first {misplaced[0]}" if misplaced else ""))

    # Layers
    top_signal = int(layers.group(2)[1:])
    pin_layers = {layer for port, pin in design["pins"].items() if port not in ("VDD", "VSS") for layer in pin["layers"]}
    supply_pins = {layer for port in ("VDD", "VSS") for layer in design["pins"].get(port, {}).get("layers", [])}
    report.item("layers", top_signal <= 7 and pin_layers <= SIGNAL_LAYERS and design["wire_layers"] <= SIGNAL_LAYERS,
                f"signal routing {layers.group(1)}-{layers.group(2)}, pins on {sorted(pin_layers)}, "
                f"wires on {sorted(design['wire_layers']) or 'none yet'}")
    report.item("supply", SUPPLY_LAYER in design["supply_layers"] and supply_pins == {SUPPLY_LAYER},
                f"grid on {sorted(design['supply_layers'])}, supply pins on {sorted(supply_pins) or 'none'}")

    check_scan(report, design, components)
    return report


def reset_ports():
    settings = json.loads((ROOT / "design.json").read_text())
    resets = [settings["reset"]] + settings.get("more_resets", [])
    return {reset["port"] for reset in resets if reset}


class Netlist:
    """Drivers and loads of the DEF's nets, by instance pin."""

    def __init__(self, design):
        self.components = design["components"]
        self.loads = defaultdict(list)
        self.driver = {}
        self.net_of = {}
        for net, pins in design["nets"].items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance != "PIN" and pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
            # a net that no cell drives is an input port's
            port = next((pin for instance, pin in pins if instance == "PIN"), None)
            if net not in self.driver and port:
                self.driver[net] = ("PIN", port)

    def master(self, instance):
        return self.components[instance]["master"]

    def chain_steps(self, net, seen=None):
        """Scan inputs, lockup latches and scan outputs that a net reaches through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        steps = []
        for instance, pin in self.loads.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    steps.append((instance, pin))
                continue
            master = self.master(instance)
            if master.startswith("SDF") and pin == "SI":
                steps.append((instance, pin))
            elif master.startswith("DLL") and pin == "D":
                steps.append((instance, pin))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                out = self.net_of.get((instance, "Y"))
                if out:
                    steps.extend(self.chain_steps(out, seen))
        return steps

    def source(self, net, through_gates):
        """Port behind a net, through buffers, and through clock gates and inverters if asked."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if re.match(r"(BUF|HB)", master) or (through_gates and re.match(r"(INV|CKINV)", master)):
                net = self.net_of.get((instance, "A"))
            elif through_gates and master.startswith("ICG"):
                net = self.net_of.get((instance, "CLK"))
            else:
                return None
            if net is None:
                return None
        return None

    def clock_of(self, instance):
        net = self.net_of.get((instance, "CLK"))
        return self.source(net, True) if net else None


def trace_chain(netlist, start):
    """Flops and lockup latches from a scan_in net to its scan_out port, with the fault that stopped it."""
    flops, latches = [], []
    net = start
    visited = set()
    while True:
        steps = netlist.chain_steps(net)
        if len(steps) != 1:
            return flops, latches, None, f"{net} leads to {len(steps)} chain inputs"
        instance, pin = steps[0]
        if instance == "PIN":
            return flops, latches, pin, None
        if instance in visited:
            return flops, latches, None, f"{instance} is reached twice"
        visited.add(instance)
        if pin == "SI":
            flops.append(instance)
            net = netlist.net_of.get((instance, "QN"))
        else:
            latches.append((instance, len(flops)))
            net = netlist.net_of.get((instance, "Q"))
        if net is None:
            return flops, latches, None, f"{instance} has no output net"


def check_chains(report, design, scan_flops):
    netlist = Netlist(design)
    components = design["components"]
    chains = {}
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        start = next((net for net, pins in design["nets"].items() if ("PIN", port) in pins), None)
        if start is None:
            chains[index] = ([], [], None, f"no net on {port}")
        else:
            chains[index] = trace_chain(netlist, start)

    # Chains: each scan_in reaches the scan_out of its own number.
    broken = [f"chain {index}: {fault or f'ends on {end}'}" for index, (_, _, end, fault) in chains.items()
              if fault or end != f"scan_out[{index}]"]
    report.item("chains", not broken,
                f"{SCAN_CHAINS - len(broken)} of {SCAN_CHAINS} chains run from scan_in[n] to scan_out[n]"
                + (f", first fault {broken[0]}" if broken else ""))

    # Balance and cover
    lengths = [len(flops) for flops, _, _, _ in chains.values()]
    report.item("balance", max(lengths) - min(lengths) <= 1,
                f"{min(lengths)} to {max(lengths)} flops a chain, at most one apart")
    on_chain = [flop for flops, _, _, _ in chains.values() for flop in flops]
    missing = sorted(scan_flops - set(on_chain))
    twice = len(on_chain) - len(set(on_chain))
    report.item("on-chain", not missing and not twice,
                f"{len(set(on_chain))} of {len(scan_flops)} scan flops on a chain"
                + (f", first missing {missing[0]}" if missing else "")
                + (f", {twice} on two chains" if twice else ""))

    # Stitching by location
    worst = (0.0, None)
    for index, (flops, _, _, _) in chains.items():
        if len(flops) < 2:
            continue
        points = [(components[flop]["x"], components[flop]["y"]) for flop in flops]
        links = [abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:])]
        mean = sum(links) / len(links)
        if mean > worst[0]:
            worst = (mean, index)
    report.item("stitching", worst[0] <= LINK_LIMIT,
                f"mean link at most {worst[0]:.2f} um (chain {worst[1]}), limit {LINK_LIMIT} um"
                if worst[1] is not None else "no chain of two flops or more to measure")

    # Domain crossings: each change of clock goes through a latch that is open while the launching
    # clock is low, and clocked by it.
    crossings = 0
    faults = []
    for index, (flops, latches, _, _) in chains.items():
        latch_at = dict((position, latch) for latch, position in latches)
        for position in range(1, len(flops)):
            launch, capture = netlist.clock_of(flops[position - 1]), netlist.clock_of(flops[position])
            latch = latch_at.get(position)
            if launch is None or capture is None:
                faults.append(f"chain {index}: no clock found at {flops[position - 1]} or {flops[position]}")
            elif launch != capture:
                crossings += 1
                if latch is None:
                    faults.append(f"chain {index}: {launch} to {capture} at {flops[position]} without a lockup latch")
                elif not components[latch]["master"].startswith("DLL") or netlist.clock_of(latch) != launch:
                    faults.append(f"chain {index}: lockup {latch} is not a low-open latch on {launch}")
    report.item("lockup", not faults, f"{crossings} clock domain crossings on the chains"
                + (f", {len(faults)} faults, first {faults[0]}" if faults else ", each through a lockup latch"))

    # Chain ends: no chain ends on a reset synchronizer's first stage, which takes a reset port.
    resets = reset_ports()
    first_stages = {flop for flop in scan_flops
                    if netlist.source(netlist.net_of.get((flop, "D")), False) in resets}
    enders = [f"chain {index}: {flops[-1]}" for index, (flops, _, _, _) in chains.items()
              if flops and flops[-1] in first_stages]
    report.item("chain-ends", not enders,
                f"{len(first_stages)} synchronizer first stages, {len(enders)} at a chain end"
                + (f", first {enders[0]}" if enders else ""))


def matcher_number(name):
    matcher = re.search(r"gen_matcher\\?\[(\d+)\\?\]", name)
    if not matcher:
        raise Unreadable(f"can't read the matcher number of {name}")
    return int(matcher.group(1))


def facing(box, edge, macro_boxes, own, core):
    """Distance in front of a macro's pin edge, over its height, and the macro there (None for the core edge)."""
    room, front = (core[2] - box[2], None) if edge == "E" else (box[0] - core[0], None)
    for name, other in macro_boxes.items():
        if name == own or other[3] <= box[1] or other[1] >= box[3]:
            continue
        gap = other[0] - box[2] if edge == "E" else box[0] - other[2]
        if 0 <= gap < room:
            room, front = gap, name
    return room, front


def compact_landmarks(by_master, macro_boxes, core, table_height, ram_halo):
    """Edges of release 3.0's macro rows and columns that its pins and staging column are placed by, um:
    the east ends of the SRAM rows flush with the north and south edges, the staging column's east
    edge, and the middle band between the rows' halos."""
    north = [macro_boxes[name] for name in by_master["table"] if abs(macro_boxes[name][3] - core[3]) < 0.001]
    south = [macro_boxes[name] for name in by_master["table"] if abs(macro_boxes[name][1] - core[1]) < 0.001]
    return {
        "north_east": max((box[2] for box in north), default=core[0]),
        "south_east": max((box[2] for box in south), default=core[0]),
        "stage_east": max((macro_boxes[name][2] for name in by_master["stage"]), default=core[0]),
        "band": (core[1] + table_height + ram_halo, core[3] - table_height - ram_halo),
    }


def compact_pin_spans(die, landmarks, ram_halo):
    """Stretch of its edge that each group of release 3.0's pins keeps to, um: y on the west edge, x
    on the others."""
    clocks = landmarks["south_east"] + ram_halo
    return {
        "band": landmarks["band"],
        "labels": (die[0], landmarks["stage_east"]),
        "signs": (landmarks["stage_east"] + ram_halo, die[2]),
        "clocks": (clocks, clocks + CLOCK_SPAN),
        "south": (clocks + CLOCK_SPAN, die[2]),
    }


def short_name(name):
    return f"matcher {matcher_number(name)}" if "gen_matcher" in name else name


def check_compact_macros(report, components, macros, macro_boxes, by_master, core, channel, landmarks, ram_halo):
    # Table SRAMs: slot 0 pins east, then back-to-back pairs, then slot 7 pins west, so that each
    # even slot's pins face the next odd slot's across a channel.
    for name in sorted(by_master["table"]):
        matcher = matcher_number(name)
        slot = matcher % 8
        partner = matcher + 1 if slot % 2 == 0 else matcher - 1
        want_edge = "W" if slot % 2 else "E"
        box = macro_boxes[name]
        edge = pin_edge(components[name], macros)
        north = matcher < 8
        flush = abs(box[3] - core[3]) < 0.001 if north else abs(box[1] - core[1]) < 0.001
        room, front = facing(box, edge, macro_boxes, name, core)
        partnered = front is not None and front in by_master["table"] and matcher_number(front) == partner
        ok = edge == want_edge and flush and partnered and room >= channel - 0.005
        report.item("orientation", ok, f"{name} {components[name]['orient']}: slot {slot}, pins {edge} "
                    f"(want {want_edge}), {'flush with' if flush else 'away from'} the {'north' if north else 'south'} "
                    f"edge, {room:.3f} um to {short_name(front) if front else 'the core edge'} "
                    f"(want matcher {partner}, at least {channel:.3f})")

    # Staging column: one halo east of the north row, rounded up to the track grid, stacked down
    # from the north edge with two halos between the SRAMs. The floorplan rounds each SRAM to the
    # nearest track, so a gap may be up to half a track short of two halos (3.984 um under bank 0).
    west = landmarks["north_east"] + ram_halo
    top = core[3]
    for name in sorted(by_master["stage"], key=lambda name: -macro_boxes[name][3]):
        box = macro_boxes[name]
        edge = pin_edge(components[name], macros)
        placed = west - 0.001 <= box[0] <= west + TRACK_GRID + 0.001
        stacked = abs(box[3] - top) <= TRACK_GRID / 2 + 0.001
        report.item("orientation", edge == "E" and placed and stacked,
                    f"{name} {components[name]['orient']}: pins {edge} (want E), west edge {box[0]:.3f} "
                    f"(want {west:.3f} rounded up to a track), top {box[3]:.3f} (want {top:.3f} to the nearest track)")
        top = box[1] - 2 * ram_halo


def check_channels(report, design, macro_boxes, by_master, core, row_height, channel, ram_halo):
    # Channels: from the core edge to the mouth between each even slot and the next odd one, at
    # least the channel's width, under placement blockages, and without a row piece
    by_matcher = {matcher_number(name): macro_boxes[name] for name in by_master["table"]}
    faults = []
    widths = []
    for west in range(0, 16, 2):
        if west not in by_matcher or west + 1 not in by_matcher:
            faults.append(f"matchers {west} and {west + 1}: no pair")
            continue
        first, second = by_matcher[west], by_matcher[west + 1]
        width = second[0] - first[2]
        if width < channel - 0.005 or first[3] <= second[1] or second[3] <= first[1]:
            faults.append(f"matchers {west} and {west + 1}: {width:.3f} um apart, not side by side")
            continue
        widths.append(width)
        if west < 8:
            zone = (first[2], min(first[1], second[1]) - ram_halo, second[0], core[3])
        else:
            zone = (first[2], core[1], second[0], max(first[3], second[3]) + ram_halo)
        rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + row_height), zone)]
        if rows:
            faults.append(f"matchers {west} and {west + 1}: {len(rows)} row pieces, first at "
                          f"({rows[0][0]:.3f}, {rows[0][1]:.3f})")
        if not covered(zone, design["blockages"]):
            faults.append(f"matchers {west} and {west + 1}: not under placement blockages")
    report.item("channels", not faults,
                f"{len(widths)} of 8 channels between facing pins, {min(widths, default=0):.3f} to "
                f"{max(widths, default=0):.3f} um wide (at least {channel:.3f})"
                + (f"; faults: {'; '.join(faults[:3])}" if faults
                   else ", each under placement blockages and without rows"))


def check_frame(report, design, macro_boxes, by_master, core, row_height, ram_halo, dac_halo):
    # Frame column: between the staging column and the DAC, no macro, and a row piece across it in
    # every row, which may lose a site at each end to the site grid
    west = max(macro_boxes[name][2] for name in by_master["stage"])
    east = min(macro_boxes[name][0] for name in by_master["dac"])
    column = (west, core[1], east, core[3])
    intruders = sorted(short_name(name) for name, box in macro_boxes.items() if overlaps(box, column))
    inner = (west + ram_halo, east - dac_halo)
    spanned = {round(row[1], 3) for row in design["rows"]
               if row[0] <= inner[0] + SITE_WIDTH + 0.001 and row[2] >= inner[1] - SITE_WIDTH - 0.001}
    want_rows = round((core[3] - core[1]) / row_height)
    ok = inner[1] - inner[0] >= ROW_MIN - 1e-6 and not intruders and len(spanned) == want_rows
    report.item("frame", ok, f"{east - west:.3f} um from the staging column to the DAC, {inner[1] - inner[0]:.3f} um "
                f"between the halos (at least {ROW_MIN}), rows across it in {len(spanned)} of {want_rows} rows, "
                f"macros in it: {', '.join(intruders) if intruders else 'none'}")


def covered(zone, boxes):
    """Whether the boxes cover a zone, each piece of the zone's grid by their edges tested at its centre."""
    xs = sorted({zone[0], zone[2]} | {x for box in boxes for x in (box[0], box[2]) if zone[0] < x < zone[2]})
    ys = sorted({zone[1], zone[3]} | {y for box in boxes for y in (box[1], box[3]) if zone[1] < y < zone[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


def free_room(box, edge, macro_boxes, own, core):
    """Distance in front of a macro's pin edge to the next macro or the core edge, over its height."""
    return facing(box, edge, macro_boxes, own, core)[0]


def scan_enable_reach(nets, components):
    """Scan flops whose SE pin is reached from the scan_en port through buffers or inverter pairs."""
    pins_of = defaultdict(list)
    net_of = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pins_of[net].append((instance, pin))
            net_of[(instance, pin)] = net
    start = next((net for net, pins in nets.items() if ("PIN", "scan_en") in pins), None)
    if start is None:
        return set()
    reached = set()
    seen = {(start, 0)}
    queue = [(start, 0)]
    while queue:
        net, inverted = queue.pop()
        for instance, pin in pins_of[net]:
            component = components.get(instance)
            if component is None:
                continue
            master = component["master"]
            if master.startswith("SDF") and pin == "SE" and not inverted:
                reached.add(instance)
            elif pin == "A" and (master.startswith("BUF") or master.startswith("INV")):
                out = net_of.get((instance, "Y"))
                step = (out, inverted ^ master.startswith("INV"))
                if out and step not in seen:
                    seen.add(step)
                    queue.append(step)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization "
                        "(default: 1_floorplan.def beside the placed DEF)")
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the layout scripts")
    parser.add_argument("--chains-only", action="store_true", help="only the scan items, for a routed DEF")
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="a speed grade's given core, um: the core and the die around it must equal it")
    parser.add_argument("--utilization-max", type=float,
                        help="a speed grade's ceiling on the starting utilization, in place of the target")
    parser.add_argument("--cell-area-max", type=float,
                        help="a speed grade's budget for the synthesized cell area, um2")
    parser.add_argument("--arrangement", choices=("1.0", "compact"), default="1.0",
                        help="macro arrangement and outline targets: 1.0's (releases 1.0, 2.0 and 1.2's base), "
                        "or release 3.0's compact one, whose core is 191.376 x 153.36 um unless --core is given")
    parser.add_argument("--release", choices=sorted(COMPACT_TARGETS), default="3.0",
                        help="whose targets hold in the compact arrangement: 3.0's or 4.0's own core, die goal and "
                        "starting utilization")
    args = parser.parse_args()
    floorplan = args.floorplan or str(Path(args.def_file).with_name("1_floorplan.def"))

    # A miss exits 1, anything that can't be read 2.
    try:
        report = check(args.def_file, floorplan, Path(args.flow), args.chains_only, args.core, args.utilization_max,
                       args.cell_area_max, args.arrangement, args.release)
    except (Unreadable, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"ERROR  can't check {args.def_file}: {error}")
        return 2
    print(f"check_floorplan: {report.items} items, {report.misses} missed")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
