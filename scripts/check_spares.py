#!/usr/bin/env python3
"""Hold the spare cells of release 1.2's base (flow/spares.tcl), or of release 3.0 (flow/spares_compact.tcl)
with --compact, in a placed or routed DEF to their plan."""

import argparse
import importlib.util
import math
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def load_floorplan_check():
    """The floorplan check's DEF and LEF readers and its scan chain tracer, used as they are."""
    path = ROOT / "scripts/check_floorplan.py"
    spec = importlib.util.spec_from_file_location("check_floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


floorplan = load_floorplan_check()
Unreadable = floorplan.Unreadable

SPARE = re.compile(r"^(spare_([urdcmf])(\d+))_(.+)$")
TIE = re.compile(r"^(tiehi|tielo_\d+)$")
FLAVOUR = re.compile(r"^(.+)_ASAP7_75t_(\w+)$")
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)\w*$")

# The uniform mix, whose every kind must be within the reach of each point of the core
UNIFORM_KINDS = ["SDFHx1", "INVx1", "INVx3", "BUFx4", "AND2x2", "AND4x1", "NOR2x1", "NAND2x1", "AOI22x1", "AO22x1",
                 "OAI22x1"]
# The 1.1 change's cells as a metal change would make them of spares: every other kind is its own.
REMAP = {"AND3x1": "AND4x1", "OR2x2": "INVx1"}
DENSITY = 2.0
# The register file point: the centroid of the write and read handshake and response flops and
# the reset register, where the 1.1 change put its decode
REGISTER_POINT = ["u_regs.wr_done", "u_regs.rd_done", "u_regs.wr_err", "u_regs.rd_err", "regs_rst"]
REGISTER_FLOPS = 18
AREA_SHARE = 0.03
SCAN_CHAINS = floorplan.SCAN_CHAINS
# Ports and pins the spare flops may be on without being tied
FLOP_FREE_PINS = {"CLK", "SE", "SI"}
RPT_KEYS = {"reach", "plan_reach", "cells", "area_um2", "cell_area_um2_at_gplace", "area_share"}
FIRST = 6

# Release 3.0: the uniform mix as gate groups and flop groups, six groups of register file flops,
# and no dense group. Each spare flop must stand among functional flops of ungated clk leaves, so
# that the tree gives it a leaf of its neighbours, and no spare may stand in the band in front of
# the DAC pins, which the code registers' wires cross. A lattice point with no such functional flop
# within the reach that has company enough for a spare flop lies in a corner that a spare flop can't
# stand in, and is held to the gates' kinds alone.
COMPACT_TYPES = "ufr"
COMPACT_REGISTER_GROUPS = 6
COMPACT_RPT_KEYS = RPT_KEYS | {"flop_site_near", "flop_site_company", "flop_sites", "flop_groups_far",
                               "flop_points_bare", "flop_groups_loose"}
COMPANY_FLOPS = 3
COMPANY_REACH = 5.0
LEGALIZER_ROOM = 2.0


def kind_of(master):
    match = FLAVOUR.match(master)
    return match.group(1) if match else master


def flavour_of(master):
    match = FLAVOUR.match(master)
    return match.group(2) if match else "?"


def drive_of(kind):
    match = DRIVE.search(kind)
    return "x" + match.group(1) if match else "-"


def is_flop(master):
    return master.startswith("SDF") or master.startswith("DFF")


def first(names, count=FIRST):
    names = list(names)
    shown = ", ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


# Inputs

def read_pins(paths):
    """Pin directions of every LEF macro: {macro: {pin: (direction, use)}}."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            table = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                table[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            pins[macro.group(1)] = table
    return pins


def read_placement(path):
    """Units, every PLACEMENT blockage (soft and partial ones too, as the spare script takes all the
    block's blockages) of a DEF, um."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"{path}: no UNITS")
    scale = int(units.group(1))
    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.M | re.S)
    if section:
        for item in floorplan.statements(section.group(1)):
            if not re.match(r"-\s+PLACEMENT\b", item):
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item):
                blockages.append(tuple(int(value) for value in rect.groups()))
    return scale, blockages


def read_components(path):
    """Name, master and lower left corner (um) of every placed component, from COMPONENTS alone."""
    components = {}
    scale = None
    inside = False
    pending = ""
    with open(path) as stream:
        for line in stream:
            if scale is None:
                units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if units:
                    scale = float(units.group(1))
            if not inside:
                inside = bool(re.match(r"COMPONENTS\s+\d+\s*;", line))
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            item, pending = pending.strip(), ""
            match = re.match(r"-\s+(\S+)\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
            if not match or scale is None:
                raise Unreadable(f"{path}: can't read component '{item[:80]}'")
            components[match.group(1)] = {
                "master": match.group(2),
                "x": int(place.group(1)) / scale if place else None,
                "y": int(place.group(2)) / scale if place else None,
                "orient": place.group(3) if place else None,
            }
    if not inside:
        raise Unreadable(f"{path}: no COMPONENTS section")
    return components


def read_report(path, keys=RPT_KEYS):
    """Spares by master, groups by type and the other lines of the spare report; lines it can't
    read are returned as such."""
    masters, groups, values, unread = {}, {}, {}, []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^(\S+)\s+([-\d.]+)(?:\s+um)?\s*$", line)
        if not match:
            unread.append(line.strip())
        elif FLAVOUR.match(match.group(1)) and re.fullmatch(r"\d+", match.group(2)):
            masters[match.group(1)] = int(match.group(2))
        elif re.fullmatch(r"groups_[urdcmf]", match.group(1)) and re.fullmatch(r"\d+", match.group(2)):
            groups[match.group(1)[-1]] = int(match.group(2))
        elif match.group(1) in keys:
            values[match.group(1)] = float(match.group(2))
        else:
            unread.append(line.strip())
    return masters, groups, values, unread


def read_plan(path, types="urdcm"):
    """Mixes by group type, flavour and loads a tie takes, from the spare script."""
    text = Path(path).read_text()
    mixes = {}
    for match in re.finditer(r"^\s*set\s+spare_mix\((\w)\)\s+\{([^}]*)\}", text, re.M):
        words = match.group(2).split()
        if len(words) % 2 or not all(re.fullmatch(r"\d+", count) for count in words[1::2]):
            raise Unreadable(f"{path}: can't read the mix of type {match.group(1)}")
        mixes[match.group(1)] = [(kind, int(count)) for kind, count in zip(words[::2], words[1::2])]
    flavour = re.search(r"^\s*set\s+spare_flavour\s+(\w+)", text, re.M)
    loads = re.search(r"^\s*set\s+spare_tie_loads\s+(\d+)", text, re.M)
    if set(mixes) != set(types) or not flavour or not loads:
        raise Unreadable(f"{path}: no mix of each group type, spare_flavour or spare_tie_loads")
    return mixes, flavour.group(1), int(loads.group(1))


def read_synth_area(path):
    match = re.search(r"^cell_area_um2\s+([\d.]+)\s*$", Path(path).read_text(), re.M)
    return float(match.group(1)) if match else None


# Nets

class Pins:
    """Nets by instance pin and instance pins by net, with drivers taken from the LEF directions."""

    def __init__(self, design, pins):
        self.components = design["components"]
        self.lef_pins = pins
        self.pins_of = design["nets"]
        self.net_of = {}
        for net, members in self.pins_of.items():
            for member in members:
                self.net_of[member] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "PORT"
        master = self.components.get(instance, {}).get("master")
        return self.lef_pins.get(master, {}).get(pin, ("?", "?"))[0]

    def driver(self, net):
        """Output pin on a net, or the port if no cell drives it."""
        drivers = [member for member in self.pins_of.get(net, []) if self.direction(*member) == "OUTPUT"]
        if drivers:
            return drivers[0]
        return next((member for member in self.pins_of.get(net, []) if member[0] == "PIN"), None)

    def others(self, net, own):
        return [member for member in self.pins_of.get(net, []) if member != own]

    def master(self, instance):
        return self.components[instance]["master"]

    def clock_path(self, net):
        """Port behind a clock net through buffers, inverters and clock gates, as the 1.1 change's
        script traces it: (port, cells on the way, fault)."""
        path = []
        for _ in range(256):
            port = next((pin for instance, pin in self.pins_of.get(net, []) if instance == "PIN"), None)
            if port:
                return port, path, None
            driver = self.driver(net)
            if driver is None:
                return None, path, f"{net} has no driver"
            instance = driver[0]
            path.append(instance)
            master = self.master(instance)
            if master.startswith("ICG"):
                step = self.net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|CKINV)", master):
                step = self.net_of.get((instance, "A"))
            else:
                return None, path, f"{net} is driven by {instance} ({master})"
            if step is None:
                return None, path, f"{instance} has no input net"
            net = step
        return None, path, f"{net}: no port within 256 cells"

    def chain_loads(self, net, seen=None):
        """Loads of a net that are not the scan chain, following the chain's buffers, inverters and
        hold cells: the next flop's SI, a lockup latch's D or a scan_out port."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        bad = []
        for instance, pin in self.pins_of.get(net, []):
            if self.direction(instance, pin) == "OUTPUT":
                continue
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    bad.append(f"port {pin}")
                continue
            master = self.master(instance)
            if master.startswith("SDF") and pin == "SI" or master.startswith("DLL") and pin == "D":
                continue
            if re.match(r"(BUF|INV|HB)", master) and pin == "A":
                out = self.net_of.get((instance, "Y"))
                if out:
                    bad.extend(self.chain_loads(out, seen))
                continue
            bad.append(f"{instance} {pin}")
        return bad


# Geometry

def tone_change(args, macros):
    """The 1.1 change's cells (name, master, centre in um), from its routed DEF or from a list of
    them written by --write-tone-places. Its new registers keep their RTL names, the rest are
    tone_*."""
    cells = []
    if args.tone_places:
        for number, line in enumerate(Path(args.tone_places).read_text().splitlines(), 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise Unreadable(f"{args.tone_places} line {number} is not 'name master x y'")
            cells.append((fields[0], fields[1], (float(fields[2]), float(fields[3]))))
    else:
        for name, component in sorted(read_components(args.tone_def).items()):
            if name.startswith("tone_") or name.replace("\\", "").startswith("u_regs.cfg_idle_odd_"):
                if component["master"] not in macros:
                    raise Unreadable(f"no LEF for {component['master']}")
                cells.append((name, component["master"], centre(component, macros)))
    if not cells:
        raise Unreadable("no cell of the 1.1 change")
    return cells


def centre(component, macros):
    box = floorplan.footprint(component, macros)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def lattice(design, macros, row_height, scale, blockages, step=5.0):
    """Points on the spare script's lattice that lie in a row and outside every macro's halo and
    every placement blockage, um; as the script samples them, in database units."""
    core = floorplan.core_box(design, row_height)
    keepouts = []
    for component in design["components"].values():
        master = macros.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if not master["class"].startswith("BLOCK"):
            continue
        box = [round(value * scale) for value in floorplan.footprint(component, macros)]
        margin = round(component["halo"][0] * scale) if component["halo"] else 0
        keepouts.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    keepouts += blockages
    rows = [(round(x * scale), round(y * scale), round(end * scale), round((y + row_height) * scale))
            for x, y, end in design["rows"]]
    points = []
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step / 2
        while x < core[2]:
            px, py = round(x * scale), round(y * scale)
            if not any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for box in keepouts) and \
                    any(row[0] <= px <= row[2] and row[1] <= py <= row[3] for row in rows):
                points.append((x, y))
            x += step
        y += step
    return points


def within(point, places, reach):
    limit = reach * reach
    return sum(1 for place in places if (place[0] - point[0]) ** 2 + (place[1] - point[1]) ** 2 <= limit)


# The check

class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def item(self, name, ok, detail):
        self.items += 1
        if not ok:
            self.failures += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}", flush=True)


def expected_spares(groups, mixes, flavour, tie_loads, pins):
    """Every spare that the spare script makes for the report's groups: {instance: master}."""
    expected = {}
    for kind_type, mix in mixes.items():
        for index in range(groups.get(kind_type, 0)):
            group = f"spare_{kind_type}{index:02d}"
            expected[f"{group}_tiehi"] = f"TIEHIx1_ASAP7_75t_{flavour}"
            tied = 0
            for kind, number in mix:
                master = f"{kind}_ASAP7_75t_{flavour}"
                if master not in pins:
                    raise Unreadable(f"no LEF for the planned spare master {master}")
                inputs = [pin for pin, (direction, use) in pins[master].items()
                          if direction == "INPUT" and use in ("SIGNAL", "CLOCK") and pin not in ("CLK", "SE")]
                for n in range(number):
                    expected[f"{group}_{kind}_{n}"] = master
                    tied += len(inputs)
            for n in range(1, math.ceil(tied / tie_loads) + 1):
                expected[f"{group}_tielo_{n}"] = f"TIELOx1_ASAP7_75t_{flavour}"
    return expected


def check(args):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
    cell_lefs = [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    lef_files = [platform / "asap7_tech_1x_201209.lef"] + cell_lefs
    lef_files += floorplan.macro_lefs(platform, floorplan.table_ram_of(args.def_file))
    macros, _, row_height = floorplan.read_lef(lef_files)
    pins = read_pins(cell_lefs + [ROOT / "views/dac_frontend.lef"])
    compact = args.compact
    mixes, plan_flavour, tie_loads = read_plan(args.plan, COMPACT_TYPES if compact else "urdcm")
    rpt_masters, rpt_groups, rpt_values, rpt_unread = read_report(args.report,
                                                                  COMPACT_RPT_KEYS if compact else RPT_KEYS)
    synth_area = read_synth_area(args.synth_summary)
    design = floorplan.read_def(args.def_file)
    scale, blockages = read_placement(args.def_file)
    for component in design["components"].values():
        if component["master"] not in macros:
            raise Unreadable(f"no LEF for {component['master']}")
    change = None if compact else tone_change(args, macros)

    components = design["components"]
    nets = Pins(design, pins)
    reach = args.reach
    report = Report()
    left_mode = args.left is not None

    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    misnamed = sorted(name for name in spares if not SPARE.match(name))
    info = {}
    for name in sorted(spares):
        match = SPARE.match(name)
        if not match:
            continue
        master = spares[name]["master"]
        kind = kind_of(master)
        role = "tie" if TIE.match(match.group(4)) else "flop" if is_flop(master) else "gate"
        info[name] = {"group": match.group(1), "type": match.group(2), "kind": kind, "master": master,
                      "role": role, "place": centre(spares[name], macros), "faults": [], "used": []}
    ties = {name for name, entry in info.items() if entry["role"] == "tie"}
    cells = {name for name, entry in info.items() if entry["role"] != "tie"}

    # 1. count: the spares by master against the report, and by name against the plan
    expected = expected_spares(rpt_groups, mixes, plan_flavour, tie_loads, pins)
    have = Counter(entry["master"] for entry in info.values())
    have.update(components[name]["master"] for name in misnamed)
    differ = [f"{master} {have.get(master, 0)} (report {rpt_masters.get(master, 0)})"
              for master in sorted(set(have) | set(rpt_masters)) if have.get(master, 0) != rpt_masters.get(master, 0)]
    missing = sorted(name for name in expected if name not in components)
    resized = sorted(f"{name} {components[name]['master']} (planned {expected[name]})" for name in expected
                     if name in components and components[name]["master"] != expected[name])
    extra = sorted(name for name in spares if name not in expected)
    total = rpt_values.get("cells")
    faults = []
    if not rpt_masters or not rpt_groups:
        faults.append(f"no spare counts read from {args.report}")
    if rpt_unread:
        faults.append(f"unread report lines: {first(rpt_unread, 3)}")
    if total is None or total != sum(rpt_masters.values()):
        faults.append(f"report total {total} against {sum(rpt_masters.values())} by master")
    if differ:
        faults.append(f"by master: {first(differ)}")
    if missing:
        faults.append(f"{len(missing)} missing: {first(missing)}")
    if resized:
        faults.append(f"{len(resized)} resized: {first(resized)}")
    if extra:
        faults.append(f"{len(extra)} not in the plan: {first(extra)}")
    groups = len({entry["group"] for entry in info.values()})
    report.item("count", not faults, f"{len(spares)} spares in {groups} groups, {len(expected)} planned, "
                f"{sum(rpt_masters.values())} in the report" + ("; " + "; ".join(faults) if faults else
                                                                ", equal by master and by name"))

    # 2. tied: every input of a gate and D of a flop on its own group's tie, the tie nets pure
    def input_pins(name):
        master = info[name]["master"]
        return sorted(pin for pin, (direction, use) in pins.get(master, {}).items()
                      if direction == "INPUT" and use in ("SIGNAL", "CLOCK")
                      and not (info[name]["role"] == "flop" and pin in FLOP_FREE_PINS))

    def output_pins(name):
        table = pins.get(info[name]["master"], {})
        return sorted(pin for pin, (direction, _) in table.items() if direction == "OUTPUT")

    def tie_of(net, group):
        driver = nets.driver(net) if net else None
        if driver is None or driver[0] not in info or info[driver[0]]["role"] != "tie":
            return None
        return driver[0] if info[driver[0]]["group"] == group else False

    untied = []
    for name in sorted(cells):
        entry = info[name]
        entry["tied"] = []
        for pin in input_pins(name):
            net = nets.net_of.get((name, pin))
            tie = tie_of(net, entry["group"])
            if tie:
                entry["tied"].append(f"{pin}:{net}")
            else:
                reason = (f"{pin} unconnected" if net is None else
                          f"{pin} on {net}, the tie of another group" if tie is False else f"{pin} on {net}, no tie")
                entry["used" if left_mode else "faults"].append(reason)
                untied.append(f"{name} {reason}")
    impure = []
    for name in sorted(ties):
        out = output_pins(name)
        net = nets.net_of.get((name, out[0])) if out else None
        if net is None:
            continue
        if net != f"{name}_net":
            impure.append(f"{name} drives {net}, not {name}_net")
        for instance, pin in nets.others(net, (name, out[0])):
            if instance not in cells or pin not in [p for p, (d, _) in pins[info[instance]["master"]].items()
                                                      if d == "INPUT"]:
                impure.append(f"{net} holds {instance} {pin}")
                info[name]["faults"].append(f"its net holds {instance} {pin}")
    if left_mode:
        used = sorted({item.split()[0] for item in untied})
        report.item("tied", not impure, f"{len(cells) - len(used)} spares left with every input on their group's "
                    f"tie, {len(used)} with an input off it (used); {len(ties)} ties"
                    + (f"; {len(impure)} faults: {first(impure)}" if impure
                       else ", their nets hold spare inputs alone"))
    else:
        report.item("tied", not untied and not impure,
                    f"{len(cells)} spares, {sum(len(info[name]['tied']) for name in cells)} inputs on their group's "
                    f"{len(ties)} ties"
                    + (f"; {len(untied)} inputs off their tie: {first(untied)}" if untied else "")
                    + (f"; {len(impure)} tie net faults: {first(impure)}" if impure else
                       ", the tie nets hold spare inputs alone"))

    # 3. unloaded: gate outputs without load, a flop's QN on the scan chain alone
    loaded = []
    for name in sorted(cells):
        entry = info[name]
        entry["loads"] = 0
        for pin in output_pins(name):
            net = nets.net_of.get((name, pin))
            if net is None:
                continue
            others = nets.others(net, (name, pin))
            entry["loads"] += len(others)
            bad = nets.chain_loads(net) if entry["role"] == "flop" else [f"{i} {p}" for i, p in others]
            if bad:
                reason = f"{pin} on {net} with {first(bad, 3)}"
                entry["used" if left_mode else "faults"].append(reason)
                loaded.append(f"{name} {reason}")
    used = {name for name in cells if info[name]["used"]}
    left = cells - used
    if left_mode:
        report.item("unloaded", True, f"{len(left)} spares left with unloaded outputs (flops: QN on the chain alone), "
                    f"{len(used)} used in all")
    else:
        report.item("unloaded", not loaded, f"{len(cells)} spares, outputs unconnected or without load, flops' QN on "
                    "the scan chain alone" + (f"; {len(loaded)} loaded: {first(loaded)}" if loaded else ""))

    # 4. clock: flops on ungated leaves of clk
    flops = sorted(name for name in left if info[name]["role"] == "flop")
    wrong = []
    leaves = set()
    for name in flops:
        entry = info[name]
        net = nets.net_of.get((name, "CLK"))
        entry["leaf"] = net or "-"
        if net is None:
            entry["root"] = "-"
            wrong.append(f"{name} CLK unconnected")
            entry["faults"].append("CLK unconnected")
            continue
        port, path, fault = nets.clock_path(net)
        gates = [cell for cell in path if components[cell]["master"].startswith("ICG")]
        entry["root"] = (port or "none") + (f" via {','.join(gates)}" if gates else "")
        leaves.add(net)
        reason = None
        if fault:
            reason = f"CLK on {net}: {fault}"
        elif port != "clk":
            reason = f"CLK on {net}, a leaf of {port}"
        elif gates:
            reason = f"CLK on {net}, behind the clock gate {gates[0]}"
        if reason:
            wrong.append(f"{name} {reason}")
            entry["faults"].append(reason)
    report.item("clock", not wrong and (bool(flops) or left_mode),
                f"{len(flops)} spare flops{' left' if left_mode else ''} on "
                f"{len(leaves)} leaf nets" + (f"; {len(wrong)} not on an ungated leaf of clk: {first(wrong)}" if wrong
                                              else ", each ungated from the clk port"
                                              + (f" ({first(sorted(leaves), 3)})" if leaves else "")))

    # 5. chains: every flop on one of the scan chains
    netlist = floorplan.Netlist(design)
    where = {}
    broken = []
    for index in range(SCAN_CHAINS):
        port = f"scan_in[{index}]"
        start = next((net for net, members in design["nets"].items() if ("PIN", port) in members), None)
        if start is None:
            broken.append(f"no net on {port}")
            continue
        chain, _, end, fault = floorplan.trace_chain(netlist, start)
        if fault or end != f"scan_out[{index}]":
            broken.append(f"chain {index}: {fault or f'ends on {end}'}")
        for position, flop in enumerate(chain):
            where[flop] = (index, position + 1, len(chain))
    off = [name for name in flops if name not in where]
    for name in cells:
        if info[name]["role"] == "flop":
            info[name]["chain"] = "%d:%d/%d" % where[name] if name in where else "-"
    for name in off:
        info[name]["faults"].append("on no scan chain")
    per_chain = Counter(where[name][0] for name in flops if name in where)
    by_chain = " ".join(f"{index}:{per_chain[index]}" for index in range(SCAN_CHAINS))
    report.item("chains", not off and (bool(flops) or left_mode),
                f"{len(flops) - len(off)} of {len(flops)} spare flops on the {SCAN_CHAINS} chains (by chain {by_chain})"
                + (f"; off the chains: {first(off)}" if off else "")
                + (f"; {len(broken)} chains broken, first {broken[0]}" if broken else ""))

    # 6. reach: each kind of the uniform mix within the reach of every point of the core's lattice
    points = lattice(design, macros, row_height, scale, blockages)
    by_kind = defaultdict(list)
    for name in left:
        by_kind[info[name]["kind"]].append(info[name]["place"])
    ungated = ungated_flops(components, macros, nets) if compact else []
    flop_points = points
    if compact:
        # The plan's own flop places: ungated flops with flop_site_company others within
        # flop_site_near, which must be within the reach less room for the legalizer
        site_near = rpt_values.get("flop_site_near")
        site_company = rpt_values.get("flop_site_company")
        if site_near is None or site_company is None:
            raise Unreadable(f"no flop_site_near or flop_site_company in {args.report}")
        companied = [place for place in ungated if within(place, ungated, site_near) > site_company]
        flop_points = [point for point in points if within(point, companied, reach - LEGALIZER_ROOM) > 0]
    lowest = {}
    for kind in UNIFORM_KINDS:
        worst = None
        for point in (flop_points if kind == "SDFHx1" else points):
            count = within(point, by_kind[kind], reach)
            if worst is None or count < worst[0]:
                worst = (count, point)
        lowest[kind] = worst
    bare = [kind for kind in UNIFORM_KINDS if lowest[kind] is None or lowest[kind][0] < 1]
    uncovered = [point for point in points if any(within(point, by_kind[kind], reach) < 1 for kind in bare
                                                  if kind != "SDFHx1" or point in flop_points)]
    detail = (f"{len(points)} lattice points, within {reach:g} um at least "
              + " ".join(f"{kind} {lowest[kind][0] if lowest[kind] else '-'}" for kind in UNIFORM_KINDS))
    if compact:
        bare_points = [point for point in points if point not in flop_points]
        detail += (f"; {len(bare_points)} points without a functional ungated clk flop within "
                   f"{reach - LEGALIZER_ROOM:g} um that has {site_company:g} more within {site_near:g} um, held to "
                   "the gates alone"
                   + (f", first at ({bare_points[0][0]:.1f}, {bare_points[0][1]:.1f})" if bare_points else ""))
    if bare:
        worst_kind = min(bare, key=lambda kind: lowest[kind][0] if lowest[kind] else -1)
        worst = lowest[worst_kind]
        detail += (f"; {len(uncovered)} points lack {', '.join(bare)}, first without {worst_kind} at "
                   f"({worst[1][0]:.1f}, {worst[1][1]:.1f})" if worst else "; no lattice point")
    if left_mode:
        detail += " (reported, not held with --left)"
    report.item("reach", left_mode or bool(points and not bare), detail)

    # 7. dense, or release 3.0's groups, flop company and DAC band, as 3.0 has no dense groups
    if compact:
        check_compact_plan(report, args, info, flops, components, macros, nets, mixes)
    else:
        # Twice the 1.1 change's cells of each kind, by the remap, within the reach of each. The
        # change's new registers keep their RTL names, the rest are tone_*.
        tone_cells = defaultdict(list)
        for name, master, place in change:
            kind = kind_of(master)
            tone_cells[REMAP.get(kind, kind)].append((name, place))
        ratios = []
        for kind in sorted(tone_cells):
            places = [place for _, place in tone_cells[kind]]
            worst = None
            for name, place in tone_cells[kind]:
                ratio = within(place, by_kind[kind], reach) / within(place, places, reach)
                if worst is None or ratio < worst[0]:
                    worst = (ratio, name, place)
            ratios.append((kind, len(places), worst))
        thin = [entry for entry in ratios if entry[2][0] < DENSITY]
        detail = f"{sum(len(cells_) for cells_ in tone_cells.values())} cells of the 1.1 change; " + ", ".join(
            f"{kind} {count} worst {worst[0]:.2f} at {worst[1]} ({worst[2][0]:.1f}, {worst[2][1]:.1f})"
            for kind, count, worst in ratios)
        if thin:
            detail += f"; below {DENSITY:g}: {', '.join(kind for kind, _, _ in thin)}"
        if left_mode:
            detail += " (reported, not held with --left)"
        report.item("dense", left_mode or bool(ratios and not thin), detail)

    # 8. register_flops: spare flops about the register file point
    registers = {}
    for name, component in components.items():
        if re.match(r"(SDF|DFF)", component["master"]):
            registers[re.sub(r"\$.*$", "", name.replace("\\", ""))] = name
    absent = [register for register in REGISTER_POINT if register not in registers]
    if absent:
        report.item("register_flops", False, f"no register {first(absent)} in the DEF for the register file point")
    else:
        places = [centre(components[registers[register]], macros) for register in REGISTER_POINT]
        point = (sum(place[0] for place in places) / len(places), sum(place[1] for place in places) / len(places))
        near = within(point, [info[name]["place"] for name in flops], reach)
        report.item("register_flops", left_mode or near >= REGISTER_FLOPS,
                    f"{near} spare flops{' left' if left_mode else ''} within {reach:g} um of the register file point "
                    f"({point[0]:.1f}, {point[1]:.1f}), at least {REGISTER_FLOPS}"
                    + (" (reported, not held with --left)" if left_mode else ""))

    # 9. area and flavour
    spare_area = sum(macros[entry["master"]]["width"] * macros[entry["master"]]["height"] for entry in info.values())
    flavours = Counter(flavour_of(entry["master"]) for entry in info.values())
    slvt = flavours.get("SL", 0)
    other = sum(count for flavour, count in flavours.items() if flavour not in ("R", "L", "SL"))
    if synth_area is None:
        report.item("area", False, f"no cell_area_um2 line in {args.synth_summary}")
    else:
        ok = spare_area <= AREA_SHARE * synth_area + 1e-9 and slvt == 0 and other == 0 and info
        report.item("area", ok, f"{spare_area:.2f} um2 of spares, {100 * spare_area / synth_area:.2f}% of the "
                    f"{synth_area:.1f} um2 synthesized (at most {100 * AREA_SHARE:g}%); "
                    + ", ".join(f"{count} {flavour}" for flavour, count in sorted(flavours.items()))
                    + f", {slvt} SLVT (want 0)" + (f", {other} of no known flavour" if other else ""))

    # Lists
    if args.list:
        write_list(args.list, info, missing, expected)
    if left_mode:
        write_left(args.left, info, cells, used)
    return report


def ungated_flops(components, macros, nets):
    """Centres of the functional flops that the clk port clocks through no clock gate."""
    roots = {}
    ungated = []
    for name, component in components.items():
        if name.startswith("spare_") or not is_flop(component["master"]):
            continue
        net = nets.net_of.get((name, "CLK"))
        if net is None:
            continue
        if net not in roots:
            port, path, fault = nets.clock_path(net)
            roots[net] = port == "clk" and not fault and not any(components[cell]["master"].startswith("ICG")
                                                                 for cell in path)
        if roots[net]:
            ungated.append(centre(component, macros))
    return ungated


def check_compact_plan(report, args, info, flops, components, macros, nets, mixes):
    # groups: uniform gate and flop groups and register file groups alone, six of the latter, the
    # gate groups without flops and the flop groups without gates
    groups = defaultdict(set)
    for entry in info.values():
        groups[entry["type"]].add(entry["group"])
    others = sorted(group for kind_type, names in groups.items() if kind_type not in COMPACT_TYPES for group in names)
    faults = []
    if others:
        faults.append(f"groups of no 3.0 type: {first(others)}")
    for kind_type, want_flops in (("u", False), ("f", True), ("r", True)):
        wrong = sorted(kind for kind, _ in mixes[kind_type] if is_flop(kind) != want_flops)
        if wrong:
            faults.append(f"the plan's {kind_type} mix holds {', '.join(wrong)}")
        strays = sorted(name for name, entry in info.items() if entry["type"] == kind_type and entry["role"] != "tie"
                        and (entry["role"] == "flop") != want_flops)
        if strays:
            faults.append(f"{'gates' if want_flops else 'flops'} in {kind_type} groups: {first(strays)}")
    for kind_type in "fr":
        plan_flops = sum(number for kind, number in mixes[kind_type] if is_flop(kind))
        flops_of = Counter(entry["group"] for entry in info.values() if entry["type"] == kind_type
                           and entry["role"] == "flop")
        short = sorted(f"{group} {flops_of[group]}" for group in groups[kind_type] if flops_of[group] != plan_flops)
        if short:
            faults.append(f"{kind_type} groups without {plan_flops} flops: {first(short)}")
    ok = not faults and groups["u"] and groups["f"] and len(groups["r"]) == COMPACT_REGISTER_GROUPS
    report.item("groups", bool(ok), f"{len(groups['u'])} uniform gate groups, {len(groups['f'])} uniform flop "
                f"groups, {len(groups['r'])} register file groups (want {COMPACT_REGISTER_GROUPS})"
                + ("; " + "; ".join(faults) if faults else ", gates and flops apart as planned, no other group"))

    # among_flops: each spare flop within COMPANY_REACH of COMPANY_FLOPS functional flops that the
    # clk port clocks through no clock gate
    ungated = ungated_flops(components, macros, nets)
    lonely = []
    fewest = None
    for name in flops:
        entry = info[name]
        count = within(entry["place"], ungated, COMPANY_REACH)
        fewest = count if fewest is None else min(fewest, count)
        if count < COMPANY_FLOPS:
            lonely.append(f"{name} {count} at ({entry['place'][0]:.1f}, {entry['place'][1]:.1f})")
            entry["faults"].append(f"{count} functional ungated flops within {COMPANY_REACH:g} um")
    report.item("among_flops", not lonely and bool(flops) and bool(ungated),
                f"{len(flops)} spare flops{' left' if args.left else ''}, {len(ungated)} functional flops on "
                f"ungated leaves of clk, the fewest within {COMPANY_REACH:g} um of a spare flop "
                f"{fewest if fewest is not None else '-'} (want {COMPANY_FLOPS} or more)"
                + (f"; {len(lonely)} short: {first(lonely)}" if lonely else ""))

    # dac_band: no spare reaching into the band in front of the DAC pins. The plan tests only its
    # anchors and flop places against the band, and a group spreads a few um about its anchor, so
    # every cell's box is tested here.
    dac_halo = floorplan.tcl_setting(ROOT / "flow/common.tcl", "dac_halo")
    face_band = floorplan.tcl_setting(Path(args.plan), "spare_face_band")
    dacs = [floorplan.footprint(component, macros) for component in components.values()
            if component["master"] == floorplan.DAC]
    if len(dacs) != 1:
        raise Unreadable(f"{len(dacs)} {floorplan.DAC} macros in {args.def_file}, want 1")
    dac = dacs[0]
    band = (dac[0] - dac_halo - face_band, dac[1] - dac_halo, dac[0] - dac_halo, dac[3] + dac_halo)
    inside = []
    for name in sorted(info):
        box = floorplan.footprint(components[name], macros)
        if floorplan.overlaps(box, band):
            inside.append(f"{name} ({box[0]:.3f} to {box[2]:.3f}, {box[1]:.3f})")
            info[name]["faults"].append("in the band facing the DAC pins")
    report.item("dac_band", not inside, f"band in front of the DAC pins from ({band[0]:.3f}, {band[1]:.3f}) to "
                f"({band[2]:.3f}, {band[3]:.3f}); {len(inside)} spares in it"
                + (f": {first(inside)}" if inside else ""))


def write_list(path, info, missing, expected):
    with open(path, "w") as out:
        out.write("# Spares of the DEF, one a line; x and y are the cell centre in um. Inputs are pin:net for each "
                  "input on a tie;\n# loads count the other pins on the outputs' nets (a flop's QN takes its chain "
                  "link); chain is index:position/length.\n")
        out.write("\t".join(["instance", "kind", "drive", "x_um", "y_um", "tied_inputs", "output_loads", "clock_leaf",
                             "clock_root", "chain", "faults"]) + "\n")
        for name, entry in sorted(info.items()):
            flop = entry["role"] == "flop"
            out.write("\t".join([
                name, entry["kind"], drive_of(entry["kind"]), f"{entry['place'][0]:.3f}", f"{entry['place'][1]:.3f}",
                " ".join(entry.get("tied", [])) or "-", str(entry.get("loads", "-")),
                entry.get("leaf", "-") if flop else "-", entry.get("root", "-") if flop else "-",
                entry.get("chain", "-") if flop else "-",
                "; ".join(entry["faults"] + [f"used: {reason}" for reason in entry["used"]]) or "-"]) + "\n")
        for name in missing:
            out.write("\t".join([name, kind_of(expected[name]), drive_of(kind_of(expected[name]))] + ["-"] * 7
                                + ["missing"]) + "\n")


def write_left(path, info, cells, used):
    with open(path, "w") as out:
        out.write("# Spare cells that no function uses: instance, kind, drive, centre x and y in um, clock leaf of "
                  "a flop\n")
        for name in sorted(cells - used):
            entry = info[name]
            out.write("\t".join([name, entry["kind"], drive_of(entry["kind"]), f"{entry['place'][0]:.3f}",
                                 f"{entry['place'][1]:.3f}",
                                 entry.get("leaf", "-") if entry["role"] == "flop" else "-"]) + "\n")
        out.write("# kind used left\n")
        kinds = sorted({info[name]["kind"] for name in cells})
        for kind in kinds:
            of_kind = [name for name in cells if info[name]["kind"] == kind]
            out.write(f"# {kind} {sum(1 for name in of_kind if name in used)} "
                      f"{sum(1 for name in of_kind if name not in used)}\n")
        out.write(f"# all {len(used)} {len(cells) - len(used)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", help="placed or routed DEF of release 1.2's base or of 3.0")
    parser.add_argument("--report", help="the spare script's report (spares.rpt)")
    parser.add_argument("--synth-summary", help="synthesis summary, for cell_area_um2")
    parser.add_argument("--tone-def", help="release 1.1's routed DEF, for the cells of its change")
    parser.add_argument("--tone-places", help="the cells of the 1.1 change as --write-tone-places lists them")
    parser.add_argument("--write-tone-places", metavar="FILE",
                        help="only list the 1.1 change's cells of --tone-def in FILE, for --tone-places")
    parser.add_argument("--reach", type=float, default=25.0, help="reach, um (default 25)")
    parser.add_argument("--plan", help="the spare script, for its mixes (default flow/spares.tcl, or "
                        "flow/spares_compact.tcl with --compact)")
    parser.add_argument("--compact", action="store_true",
                        help="release 3.0's plan: uniform and register file groups, no dense groups, so no "
                        "1.1 change to read")
    parser.add_argument("--list", help="file to list every spare in")
    parser.add_argument("--left", help="the layout has had a metal change: list the spares left in this file")
    args = parser.parse_args()
    args.plan = args.plan or str(ROOT / ("flow/spares_compact.tcl" if args.compact else "flow/spares.tcl"))
    if args.compact:
        if args.tone_def or args.tone_places or args.write_tone_places:
            parser.error("--compact takes no --tone-def, --tone-places or --write-tone-places")
    elif (args.tone_def is None) == (args.tone_places is None) or args.write_tone_places and not args.tone_def:
        parser.error("give --tone-def or --tone-places, and --tone-def with --write-tone-places")
    if not args.write_tone_places and None in (args.def_file, args.report, args.synth_summary):
        parser.error("a check needs --def, --report and --synth-summary")

    if args.write_tone_places:
        platform = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lef"
        macros, _, _ = floorplan.read_lef(sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")))
        cells = tone_change(args, macros)
        with open(args.write_tone_places, "w") as out:
            out.write(f"# Generated by scripts/check_spares.py --write-tone-places from {args.tone_def}:\n"
                      "# the cells of release 1.1's change where its layout placed them (name, master, centre x y, um)\n")
            for name, master, (x, y) in cells:
                out.write(f"{name} {master} {x:.3f} {y:.3f}\n")
        print(f"wrote {len(cells)} cells of the 1.1 change to {args.write_tone_places}")
        return 0

    # A failure exits 1, anything that can't be read 2.
    try:
        report = check(args)
    except (Unreadable, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"ERROR  can't check {args.def_file}: {error}")
        return 2
    print(f"check_spares: {report.items} items, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
