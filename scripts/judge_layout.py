#!/usr/bin/env python3
"""Report and congestion map of scripts/judge_layout.tcl"""

import argparse
import math
import re
import struct
import sys
import time
import zlib

MOUTH_DEPTH = 10.0
MOUTH_SIDE = 2.0
PIN_FACE_DEPTH = 10.0
STAGE_RAM = "fakeram7_64x256"
DAC = "dac_frontend"
MATCHER = re.compile(r"^gen_matcher\\?\[(\d+)\\?\]\.")
GROUPS = ["sram_loop", "gearbox_select", "label_outputs", "sign_inputs", "design"]


class Box:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def area(self):
        return max(0.0, self.x1 - self.x0) * max(0.0, self.y1 - self.y0)

    def clip(self, other):
        return Box(max(self.x0, other.x0), max(self.y0, other.y0),
                   min(self.x1, other.x1), min(self.y1, other.y1))

    def contains(self, x, y):
        return self.x0 <= x < self.x1 and self.y0 <= y < self.y1

    def grown(self, west, south, east, north):
        return Box(self.x0 - west, self.y0 - south, self.x1 + east, self.y1 + north)

    def centre(self):
        return (self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2


def fail(message):
    sys.exit(f"judge_layout: {message}")


# Facts of the layout session
def read_facts(path):
    facts = {"slack": {}, "rows": [], "blockages": [], "cells": [], "macros": []}
    with open(path) as file:
        lines = [line.rstrip("\n").split("\t") for line in file if line.strip()]
    dbu = next((float(fields[1]) for fields in lines if fields[0] == "dbu"), None)
    if not dbu:
        fail(f"{path} gives no database units")
    facts["dbu"] = dbu

    def box(fields):
        return Box(*(int(value) / dbu for value in fields))

    for fields in lines:
        kind = fields[0]
        if kind in ("stage", "parasitics"):
            facts[kind] = fields[1]
        elif kind in ("period", "tns"):
            facts[kind] = float(fields[1])
        elif kind == "slack":
            facts["slack"][fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind in ("die", "core"):
            facts[kind] = box(fields[1:5])
        elif kind == "row":
            facts["rows"].append(box(fields[1:5]))
        elif kind == "blockage":
            facts["blockages"].append((box(fields[1:5]), fields[5] == "1", float(fields[6])))
        elif kind == "cell":
            facts["cells"].append((fields[1], fields[2], fields[3], box(fields[4:8])))
        elif kind == "macro":
            margins = [int(value) / dbu for value in fields[8:12]]
            facts["macros"].append({"name": fields[1], "master": fields[2], "orient": fields[3],
                                    "box": box(fields[4:8]), "halo": margins, "face": fields[12]})
        elif kind != "dbu":
            fail(f"{path}: unknown line {kind}")
    for key in ("stage", "parasitics", "period", "tns", "die", "core"):
        if key not in facts:
            fail(f"{path} gives no {key}")
    for group in GROUPS:
        if group not in facts["slack"]:
            fail(f"{path} gives no slack of {group}")
    return facts


# GCell grid of the router
def read_grid(path):
    with open(path) as file:
        lines = file.read().splitlines()
    if len(lines) < 3 or not lines[0].startswith("x ") or not lines[1].startswith("y "):
        fail(f"{path} has no grid lines")
    xs = [int(value) for value in lines[0].split()[1:]]
    ys = [int(value) for value in lines[1].split()[1:]]
    layers = []
    index = 2
    while index < len(lines) and lines[index].startswith("layer "):
        _, name, direction = lines[index].split()
        layers.append((name, direction))
        index += 1
    if not layers:
        fail(f"{path} lists no layers")
    cells = {}
    for line in lines[index:]:
        values = [int(value) for value in line.split()]
        if len(values) != 2 + 2 * len(layers):
            fail(f"{path}: can't read GCell line '{line}'")
        cells[values[0], values[1]] = values[2:]
    if len(cells) != len(xs) * len(ys):
        fail(f"{path} holds {len(cells)} GCells of a {len(xs)} x {len(ys)} grid")
    return {"xs": xs, "ys": ys, "layers": layers, "cells": cells}


def congestion(grid, empty, die, dbu):
    if grid["xs"] != empty["xs"] or grid["ys"] != empty["ys"] or grid["layers"] != empty["layers"]:
        fail("the empty grid differs from the routed grid in its lines or layers")
    layers = grid["layers"]
    per_layer = [{"name": name, "direction": direction, "tracks": 0, "free": 0, "demand": 0,
                  "overflow": 0, "over": 0, "below_empty": 0} for name, direction in layers]
    gcells = {}
    overflowed = []
    for key, values in grid["cells"].items():
        empty_values = empty["cells"][key]
        demand = {"HORIZONTAL": 0, "VERTICAL": 0}
        free = {"HORIZONTAL": 0, "VERTICAL": 0}
        for index, figures in enumerate(per_layer):
            capacity, usage = values[2 * index], values[2 * index + 1]
            empty_capacity, taken = empty_values[2 * index], empty_values[2 * index + 1]
            if capacity != empty_capacity:
                fail(f"GCell {key} {figures['name']}: capacity {capacity} routed, {empty_capacity} empty")
            if usage < taken:
                figures["below_empty"] += 1
            layer_free = max(0, capacity - taken)
            layer_demand = max(0, usage - taken)
            figures["tracks"] += capacity
            figures["free"] += layer_free
            figures["demand"] += layer_demand
            if usage > capacity:
                figures["overflow"] += usage - capacity
                figures["over"] += 1
                overflowed.append((key, figures["name"], capacity, usage))
            demand[figures["direction"]] += layer_demand
            free[figures["direction"]] += layer_free
        ratios = {}
        for direction in demand:
            if free[direction] > 0:
                ratios[direction] = demand[direction] / free[direction]
            elif demand[direction] > 0:
                ratios[direction] = math.inf
        gcells[key] = ratios

    xs = [x / dbu for x in grid["xs"]] + [die.x1]
    ys = [y / dbu for y in grid["ys"]] + [die.y1]
    boxes = {(i, j): Box(xs[i], ys[j], xs[i + 1], ys[j + 1])
             for i in range(len(grid["xs"])) for j in range(len(grid["ys"]))}
    return {"layers": per_layer, "gcells": gcells, "boxes": boxes, "overflowed": overflowed,
            "size": (len(grid["xs"]), len(grid["ys"])), "pitch": xs[1] - xs[0] if len(xs) > 2 else 0}


def worse(ratios):
    return max(ratios.values()) if ratios else None


def busiest(values):
    """Nearest-rank 95th and 99th percentiles, means of the top 5 % and 1 %, and the maximum."""
    values = sorted(values)
    count = len(values)
    if not count:
        fail("no GCell has free tracks or demand")

    def rank(share):
        return values[max(0, math.ceil(share * count) - 1)]

    def top_mean(share):
        top = values[count - max(1, math.ceil(share * count)):]
        return sum(top) / len(top)

    return count, rank(0.95), rank(0.99), top_mean(0.05), top_mean(0.01), values[-1]


# Regions from the macros
def regions(facts):
    macros = facts["macros"]
    table = [macro for macro in macros if ".u_table." in macro["name"]]
    if len({macro["master"] for macro in table}) > 1:
        fail(f"the table SRAMs have {len({macro['master'] for macro in table})} masters")
    staging = [macro for macro in macros if macro["master"] == STAGE_RAM]
    dacs = [macro for macro in macros if macro["master"] == DAC]
    if not table or not staging or len(dacs) != 1:
        fail(f"found {len(table)} table SRAMs, {len(staging)} staging SRAMs and {len(dacs)} DACs")
    for macro in table:
        match = MATCHER.match(macro["name"])
        if not match:
            fail(f"can't read the matcher number of {macro['name']}")
        macro["matcher"] = int(match.group(1))
    core = facts["core"]
    middle_y = (core.y0 + core.y1) / 2
    north = sorted((m for m in table if m["box"].centre()[1] > middle_y), key=lambda m: m["box"].x0)
    south = sorted((m for m in table if m["box"].centre()[1] <= middle_y), key=lambda m: m["box"].x0)
    if not north or not south:
        fail("the table SRAMs don't stand in a north and a south row")

    def halo_box(macro):
        return macro["box"].grown(*macro["halo"])

    north_inner = min(halo_box(m).y0 for m in north)
    south_inner = max(halo_box(m).y1 for m in south)

    # A channel is a gap between two SRAMs of a row that their halos leave rows in.
    channels = []
    for side, row in (("north", north), ("south", south)):
        number = 0
        for west, east in zip(row, row[1:]):
            if east["box"].x0 - west["box"].x1 > west["halo"][2] + east["halo"][0]:
                channels.append({"name": f"{side[0].upper()}{number}", "side": side,
                                 "x0": west["box"].x1, "x1": east["box"].x0,
                                 "west": west, "east": east})
                number += 1

    column = [halo_box(m) for m in staging]
    stage_halo = Box(min(b.x0 for b in column), min(b.y0 for b in column),
                     max(b.x1 for b in column), max(b.y1 for b in column))
    dac_halo = halo_box(dacs[0])
    faces = {m["face"] for m in staging}
    if len(faces) != 1 or faces & {"none", "north", "south"}:
        fail(f"the staging SRAMs' pins face {', '.join(sorted(faces))}")
    stage_face = faces.pop()

    found = []
    for channel in channels:
        x0, x1 = channel["x0"] - MOUTH_SIDE, channel["x1"] + MOUTH_SIDE
        if channel["side"] == "north":
            box = Box(x0, north_inner - MOUTH_DEPTH, x1, north_inner)
            channel["mouth"] = ((channel["x0"] + channel["x1"]) / 2, north_inner)
        else:
            box = Box(x0, south_inner, x1, south_inner + MOUTH_DEPTH)
            channel["mouth"] = ((channel["x0"] + channel["x1"]) / 2, south_inner)
        found.append((f"mouth {channel['name']}", box))
    found.append(("middle band", Box(core.x0, south_inner, stage_halo.x0, north_inner)))
    found.append(("frame column", Box(stage_halo.x1, core.y0, dac_halo.x0, core.y1)))
    found.append(("south-east corner", Box(stage_halo.x0, core.y0, stage_halo.x1, stage_halo.y0)))
    if stage_face == "east":
        face = Box(stage_halo.x1, stage_halo.y0, stage_halo.x1 + PIN_FACE_DEPTH, stage_halo.y1)
    else:
        face = Box(stage_halo.x0 - PIN_FACE_DEPTH, stage_halo.y0, stage_halo.x0, stage_halo.y1)
    found.append((f"staging pin face ({stage_face})", face))
    found = [(name, box.clip(core)) for name, box in found]
    found.append(("core", core))
    return found, channels, table


def blocked_boxes(facts):
    boxes = [macro["box"].grown(*macro["halo"]) for macro in facts["macros"]]
    kept = 0
    for box, soft, max_density in facts["blockages"]:
        if not soft and max_density == 0:
            boxes.append(box)
        else:
            kept += 1
    return boxes, kept


def row_area(region, rows, blocked):
    """Row area inside a region, less what macros, halos and hard blockages cover."""
    total = 0.0
    for row in rows:
        piece = row.clip(region)
        if piece.x1 <= piece.x0 or piece.y1 <= piece.y0:
            continue
        spans = sorted((max(b.x0, piece.x0), min(b.x1, piece.x1)) for b in blocked
                       if b.y0 < row.y1 and b.y1 > row.y0 and b.x0 < piece.x1 and b.x1 > piece.x0)
        covered = 0.0
        reach = piece.x0
        for x0, x1 in spans:
            x0 = max(x0, reach)
            if x1 > x0:
                covered += x1 - x0
                reach = x1
        total += (piece.x1 - piece.x0 - covered) * (piece.y1 - piece.y0)
    return total


def png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


# Map colours: blue at no demand through green and yellow to red at the free tracks' limit;
# overflow is magenta, and GCells without a free track are grey.
RAMP = [(0.0, (20, 30, 110)), (0.4, (30, 150, 80)), (0.7, (230, 210, 40)), (1.0, (220, 40, 30))]


def colour(ratio):
    if ratio is None:
        return (90, 90, 90)
    if ratio > 1.0:
        return (230, 60, 230)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def draw_map(path, result, die, outlines):
    columns, lines = result["size"]
    scale = 3
    bar = 40
    width = columns * scale + bar
    height = lines * scale
    pixels = bytearray(width * height * 3)

    def put(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(rgb)

    for (i, j), ratios in result["gcells"].items():
        rgb = colour(worse(ratios))
        for dy in range(scale):
            y = height - 1 - (j * scale + dy)
            for dx in range(scale):
                put(i * scale + dx, y, rgb)

    # Outlines of the macros and the judged regions
    x_scale = columns * scale / (die.x1 - die.x0)
    y_scale = height / (die.y1 - die.y0)
    for box, rgb in outlines:
        x0 = round((box.x0 - die.x0) * x_scale)
        x1 = round((box.x1 - die.x0) * x_scale) - 1
        y0 = height - 1 - round((box.y0 - die.y0) * y_scale)
        y1 = height - round((box.y1 - die.y0) * y_scale)
        for x in range(x0, x1 + 1):
            put(x, y0, rgb)
            put(x, y1, rgb)
        for y in range(y1, y0 + 1):
            put(x0, y, rgb)
            put(x1, y, rgb)

    # Scale bar: 0 at the bottom, 1.25 at the top, white ticks at 0.5 and 1.0
    for y in range(height):
        ratio = 1.25 * (height - 1 - y) / (height - 1)
        for x in range(columns * scale + 10, width - 6):
            put(x, y, colour(ratio))
    for tick in (0.5, 1.0):
        y = height - 1 - round(tick / 1.25 * (height - 1))
        for x in range(columns * scale + 4, width):
            put(x, y, (255, 255, 255))
    png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--empty-grid", required=True)
    parser.add_argument("--route-source", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--overflow-list")
    parser.add_argument("--started", type=float)
    options = parser.parse_args()

    facts = read_facts(options.facts)
    result = congestion(read_grid(options.grid), read_grid(options.empty_grid), facts["die"], facts["dbu"])
    if sum(layer["demand"] for layer in result["layers"]) == 0:
        fail("the routed grid shows no demand on any layer")
    found, channels, table = regions(facts)
    blocked, soft_blockages = blocked_boxes(facts)
    placed = [(name, box) for name, master, status, box in facts["cells"]
              if status not in ("NONE", "UNPLACED")]
    if not placed:
        fail("no placed standard cell")

    out = []
    stage = facts["stage"]
    columns, lines = result["size"]
    out.append(f"Judgement of {stage}")
    out.append(f"route    {options.route_source}, signals on M2-M7 and clocks on M5-M7, layer adjustment 0.25")
    out.append(f"timing   SS, {facts['parasitics']}, clk period {facts['period']:.0f} ps")
    out.append("")

    # Global route
    out.append(f"Global route ({columns} x {lines} GCells of {result['pitch']:.3f} um)")
    out.append(f"{'layer':<6} {'dir':<4} {'tracks':>9} {'free':>9} {'demand':>9} {'use':>7} {'overflow':>9} {'GCells over':>12}")
    totals = {"tracks": 0, "free": 0, "demand": 0, "overflow": 0, "over": 0}
    for layer in result["layers"]:
        use = layer["demand"] / layer["free"] if layer["free"] else 0.0
        out.append(f"{layer['name']:<6} {layer['direction'][0]:<4} {layer['tracks']:>9} {layer['free']:>9} "
                   f"{layer['demand']:>9} {100 * use:>6.2f}% {layer['overflow']:>9} {layer['over']:>12}")
        for key in totals:
            totals[key] += layer[key]
    out.append(f"{'total':<11} {totals['tracks']:>9} {totals['free']:>9} {totals['demand']:>9} "
               f"{100 * totals['demand'] / totals['free']:>6.2f}% {totals['overflow']:>9} {totals['over']:>12}")
    below = sum(layer["below_empty"] for layer in result["layers"])
    if below:
        out.append(f"note: {below} GCell layers use fewer tracks routed than empty, and count no demand")
    out.append("")

    out.append("Busiest GCells, demand over free tracks in each direction (nearest-rank percentiles and means of")
    out.append("the top shares, over the GCells with free tracks or demand in that direction)")
    out.append(f"{'direction':<11} {'GCells':>7} {'p95':>7} {'p99':>7} {'top 5% mean':>12} {'top 1% mean':>12} {'max':>7}")
    directions = [("horizontal", "HORIZONTAL"), ("vertical", "VERTICAL"), ("worse", None)]
    for label, direction in directions:
        if direction:
            values = [r[direction] for r in result["gcells"].values() if direction in r]
        else:
            values = [worse(r) for r in result["gcells"].values() if r]
        count, p95, p99, mean5, mean1, top = busiest(values)
        out.append(f"{label:<11} {count:>7} {p95:>7.3f} {p99:>7.3f} {mean5:>12.3f} {mean1:>12.3f} {top:>7.3f}")
    out.append("")

    # Cell density
    out.append(f"Cell density: standard cells over row area less macros, halos and hard blockages"
               f" ({soft_blockages} soft or partial")
    out.append("blockages left in), and demand over free tracks of the GCells centred in each region, worse direction")
    out.append(f"{'region':<26} {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'rows um2':>10} {'cells um2':>10} "
               f"{'density':>8} {'cells':>6} {'GCell mean':>11} {'GCell max':>10}")
    outlines = [(macro["box"], (255, 255, 255)) for macro in facts["macros"]]
    for name, box in found:
        rows = row_area(box, facts["rows"], blocked)
        area = 0.0
        count = 0
        for _, cell in placed:
            area += cell.clip(box).area()
            if box.contains(*cell.centre()):
                count += 1
        ratios = [worse(r) for key, r in result["gcells"].items()
                  if r and box.contains(*result["boxes"][key].centre())]
        density = f"{area / rows:8.3f}" if rows > 0 else f"{'no rows':>8}"
        mean = f"{sum(ratios) / len(ratios):11.3f}" if ratios else f"{'-':>11}"
        peak = f"{max(ratios):10.3f}" if ratios else f"{'-':>10}"
        out.append(f"{name:<26} {box.x0:8.2f} {box.y0:8.2f} {box.x1:8.2f} {box.y1:8.2f} {rows:10.1f} "
                   f"{area:10.1f} {density} {count:>6} {mean} {peak}")
        if name != "core":
            outlines.append((box, (0, 230, 255)))
    out.append("")

    # South matchers
    out.append("South matchers: centroid of the standard cells named for each matcher against the mouth of the")
    out.append("channel that its SRAM's pins face (mouth centre on the middle band's edge), um")
    out.append(f"{'matcher':>7} {'cells':>6} {'x':>8} {'y':>8} {'channel':>8} {'mouth x':>8} {'mouth y':>8} "
               f"{'dx':>8} {'dy':>8} {'distance':>9}")
    sums = {}
    for name, cell in placed:
        match = MATCHER.match(name)
        if match:
            x, y = cell.centre()
            total = sums.setdefault(int(match.group(1)), [0, 0.0, 0.0])
            total[0] += 1
            total[1] += x
            total[2] += y
    rams = {macro["matcher"]: macro for macro in table}
    for matcher in range(8, 16):
        if matcher not in sums or matcher not in rams:
            fail(f"matcher {matcher} has no standard cells or no SRAM")
        count, x, y = sums[matcher][0], sums[matcher][1] / sums[matcher][0], sums[matcher][2] / sums[matcher][0]
        ram = rams[matcher]
        facing = None
        for channel in channels:
            if ram["face"] == "east" and channel["west"] is ram or ram["face"] == "west" and channel["east"] is ram:
                facing = channel
        if facing is None:
            out.append(f"{matcher:>7} {count:>6} {x:8.2f} {y:8.2f} {'none':>8}   pins face {ram['face']}, toward no channel")
            continue
        mouth_x, mouth_y = facing["mouth"]
        dx, dy = x - mouth_x, y - mouth_y
        out.append(f"{matcher:>7} {count:>6} {x:8.2f} {y:8.2f} {facing['name']:>8} {mouth_x:8.2f} {mouth_y:8.2f} "
                   f"{dx:8.2f} {dy:8.2f} {math.hypot(dx, dy):9.2f}")
    out.append("")

    # Slack
    out.append("Worst setup slack at SS")
    out.append(f"{'group':<15} {'slack ps':>9}  worst path (start -> end)")
    for group in GROUPS:
        slack, start, end = facts["slack"][group]
        out.append(f"{group:<15} {slack:9.1f}  {start} -> {end}")
    out.append(f"{'design TNS':<15} {facts['tns']:9.1f}")
    out.append("")

    draw_map(options.picture, result, facts["die"], outlines)
    out.append(f"map      {options.picture}")
    if options.overflow_list:
        out.append(f"overflow {options.overflow_list}")
    if options.started:
        out.append(f"run time {time.time() - options.started:.0f} s")
    if options.overflow_list:
        with open(options.overflow_list, "w") as file:
            file.write(f"GCells over capacity in {options.route_source}\n")
            file.write(f"{'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'layer':>6} {'capacity':>9} {'usage':>6}\n")
            for key, layer, capacity, usage in sorted(result["overflowed"], key=lambda item: item[2] - item[3]):
                box = result["boxes"][key]
                file.write(f"{box.x0:8.2f} {box.y0:8.2f} {box.x1:8.2f} {box.y1:8.2f} {layer:>6} {capacity:>9} {usage:>6}\n")
    with open(options.report, "w") as file:
        file.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
