#!/usr/bin/env python3
"""Write a broken copy of release 1.2's routed base, the bad case of the spare check.

    break_spares.py IN.def OUT.def

Text edits only, each on spares away from the others:
  - one spare gate of a dense group removed;
  - one input of another dense gate moved from its tie net to a functional net;
  - the output of a third dense gate added to a functional net, which then loads it;
  - the CLK of one register file spare flop moved onto a leaf of axi_clk, and of another onto a
    leaf of clk behind a clock gate;
  - every spare of the uniform groups removed from a 40 um square in a corner of the core, where
    the points near the corner then lack every kind of the uniform mix. A removed flop's chain
    link is bridged (its QN's loads move onto its SI net), and a tie goes only with the last of its
    loads, so that the square leaves no other fault behind.
Each edit is printed as "expect  ITEM  WORD": the check's FAIL line for ITEM must name WORD.
"""

import re
import sys

REGION = 40.0
CORNER_POINT = 2.5  # the first lattice point is half a 5 um step inside the core
SPARE = re.compile(r"^(spare_([urdcm])(\d+))_(.+)$")
TIE = re.compile(r"_(tiehi|tielo_\d+)$")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}


class Statement:
    def __init__(self, first, last, text):
        self.first, self.last, self.text = first, last, text
        self.changed = False


def statements(lines, section):
    """Statements of a DEF section by line span, and the section's header line."""
    start = next(index for index, line in enumerate(lines) if re.match(rf"{section}\s+\d+\s*;", line))
    found = []
    index = start + 1
    while not lines[index].startswith(f"END {section}"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append(Statement(first, index, "".join(lines[first:index + 1])))
        index += 1
    return start, found


class Net:
    """A net statement split into name, pins and the rest (from its first '+' or the ';')."""

    def __init__(self, statement):
        self.statement = statement
        head = re.match(r"\s*-\s+(\S+)", statement.text)
        self.name = head.group(1)
        body = statement.text[head.end():]
        cut = re.search(r"(^|\s)\+\s|;\s*$", body)
        self.pins = PIN.findall(body[:cut.start()])
        self.rest = body[cut.start():].strip()

    def write(self):
        pins = [f"( {instance} {pin} )" for instance, pin in self.pins]
        lines = [" ".join(pins[index:index + 6]) for index in range(0, len(pins), 6)] or [""]
        text = f"    - {self.name} " + "\n      ".join(lines)
        self.statement.text = f"{text} ;\n" if self.rest == ";" else f"{text}\n      {self.rest}\n"
        self.statement.changed = True


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).read().splitlines(keepends=True)
    text_head = "".join(lines[:200])
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text_head).group(1))

    rows = []
    for line in lines:
        if line.startswith("COMPONENTS"):
            break
        row = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", line)
        if row:
            x, y, count, step = (int(value) for value in row.groups())
            rows.append((x / scale, y / scale, (x + count * step) / scale))
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + row_height)
    blockages = [tuple(int(v) / scale for v in rect) for rect in
                 re.findall(r"^\s*-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            "".join(line for line in lines if "PLACEMENT" in line), re.M)]

    components_start, component_items = statements(lines, "COMPONENTS")
    components = {}
    for item in component_items:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", item.text)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item.text)
        components[match.group(1)] = (match.group(2), int(place.group(1)) / scale if place else None,
                                      int(place.group(2)) / scale if place else None, item)
    _, net_items = statements(lines, "NETS")
    nets = {}
    net_of = {}
    for item in net_items:
        net = Net(item)
        nets[net.name] = net
        for member in net.pins:
            net_of[member] = net.name

    def master(instance):
        return components[instance][0]

    def driver(name):
        """The port on a net, else the cell output that drives it."""
        pins = nets[name].pins
        return next((member for member in pins if member[0] == "PIN"),
                    next((member for member in pins if member[1] in OUTPUT_PINS), None))

    def clock_root(name):
        gated = False
        for _ in range(256):
            found = driver(name)
            if found is None:
                return None, gated
            instance, pin = found
            if instance == "PIN":
                return pin, gated
            if master(instance).startswith("ICG"):
                gated = True
                name = net_of.get((instance, "CLK"))
            elif re.match(r"(BUF|INV|CKINV)", master(instance)):
                name = net_of.get((instance, "A"))
            else:
                return None, gated
            if name is None:
                return None, gated
        return None, gated

    def move(member, source_net, target_net):
        nets[source_net].pins.remove(member)
        nets[target_net].pins.append(member)
        for name in (source_net, target_net):
            nets[name].write()
        net_of[member] = target_net

    removed = set()

    by_name = {}
    for member in net_of:
        by_name.setdefault(member[0], []).append(member)

    def remove_fast(instance):
        removed.add(instance)
        components[instance][3].text = ""
        components[instance][3].changed = True
        for member in by_name.get(instance, []):
            name = net_of[member]
            nets[name].pins = [pin for pin in nets[name].pins if pin[0] != instance]
            nets[name].write()

    spares = sorted(name for name in components if SPARE.match(name))
    dense_gates = [name for name in spares if SPARE.match(name).group(2) != "u" and not TIE.search(name)
                   and not master(name).startswith("SDF")]
    dense_flops = [name for name in spares if SPARE.match(name).group(2) == "r" and master(name).startswith("SDF")]
    if len(dense_gates) < 3 or len(dense_flops) < 2:
        sys.exit("break_spares: too few spares of the dense groups in the DEF")
    expect = []

    # A spare gate removed
    gone = dense_gates[-1]
    remove_fast(gone)
    expect.append(("count", gone))

    # Functional nets: driven by a cell that is no spare, no clock cell, with loads and no port
    def functional_near(instance, skip):
        _, x, y, _ = components[instance]
        best = None
        for name, net in nets.items():
            if name in skip or len(net.pins) < 2 or name.startswith("clknet") or name.startswith("spare_"):
                continue
            found = driver(name)
            if found is None or found[0] == "PIN" or found[1] != "Y" or SPARE.match(found[0]):
                continue
            if any(instance == "PIN" or pin in ("CLK", "SE", "SI") for instance, pin in net.pins):
                continue
            _, dx, dy, _ = components[found[0]]
            distance = abs(dx - x) + abs(dy - y)
            if best is None or distance < best[0]:
                best = (distance, name)
        return best[1]

    # A spare gate input moved from its tie onto a functional net
    untied = dense_gates[0]
    moved = next(member for member in by_name[untied] if member[1] not in OUTPUT_PINS)
    first_net = functional_near(untied, set())
    move(moved, net_of[moved], first_net)
    expect.append(("tied", untied))

    # A spare gate output added to a functional net, which loads it
    loaded = dense_gates[1]
    out_pin = "Y"
    second_net = functional_near(loaded, {first_net})
    if (loaded, out_pin) in net_of:
        move((loaded, out_pin), net_of[(loaded, out_pin)], second_net)
    else:
        nets[second_net].pins.append((loaded, out_pin))
        nets[second_net].write()
        net_of[(loaded, out_pin)] = second_net
    expect.append(("unloaded", loaded))

    # Spare flops' CLK onto a leaf of axi_clk and onto a gated leaf of clk
    leaves = {}
    for name, net in sorted(nets.items()):
        if any(pin == "CLK" and instance != "PIN" and re.match(r"(SDF|DFF)", master(instance))
               and not SPARE.match(instance) for instance, pin in net.pins):
            leaves[name] = clock_root(name)
    axi_leaf = next((name for name, (root, gated) in leaves.items() if root == "axi_clk" and not gated), None)
    gated_leaf = next((name for name, (root, gated) in leaves.items() if root == "clk" and gated), None)
    if axi_leaf is None or gated_leaf is None:
        sys.exit("break_spares: no leaf of axi_clk or no gated leaf of clk in the DEF")
    for flop, leaf in zip(dense_flops, (axi_leaf, gated_leaf)):
        move((flop, "CLK"), net_of[(flop, "CLK")], leaf)
        expect.append(("clock", flop))

    # Every uniform spare in a 40 um square at a corner of the core whose corner point is placeable
    def placeable(x, y):
        in_row = any(r[0] <= x <= r[2] and r[1] <= y <= r[1] + row_height for r in rows)
        return in_row and not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages)

    corners = [(core[0], core[1], 1, 1), (core[2], core[1], -1, 1), (core[0], core[3], 1, -1),
               (core[2], core[3], -1, -1)]
    for cx, cy, sx, sy in corners:
        if placeable(cx + sx * CORNER_POINT, cy + sy * CORNER_POINT):
            break
    else:
        sys.exit("break_spares: no corner of the core with a placeable point")
    x0, x1 = sorted((cx, cx + sx * REGION))
    y0, y1 = sorted((cy, cy + sy * REGION))
    inside = [name for name in spares if SPARE.match(name).group(2) == "u" and name not in removed
              and x0 <= components[name][1] <= x1 and y0 <= components[name][2] <= y1]
    cells = [name for name in inside if not TIE.search(name)]
    for name in cells:
        if master(name).startswith("SDF"):
            # bridge the chain: the loads of QN move onto the net of SI
            si_net, qn_net = net_of.get((name, "SI")), net_of.get((name, "QN"))
            if si_net and qn_net:
                for member in [member for member in nets[qn_net].pins if member != (name, "QN")]:
                    move(member, qn_net, si_net)
        remove_fast(name)
    for name in inside:
        if TIE.search(name):
            out = next((member for member in by_name.get(name, []) if member[1] in ("H", "L")), None)
            if out is None or all(member == out for member in nets[net_of[out]].pins):
                remove_fast(name)
    if not cells:
        sys.exit("break_spares: no uniform spare in the corner square")
    expect.append(("reach", "NAND2x1"))

    count = len(components) - len(removed)
    lines[components_start] = f"COMPONENTS {count} ;\n"
    for item in component_items + net_items:
        if item.changed:
            lines[item.first] = item.text
            for index in range(item.first + 1, item.last + 1):
                lines[index] = ""
    with open(target, "w") as out:
        out.writelines(lines)

    print(f"removed {gone}; {moved[0]} {moved[1]} onto {first_net}; {loaded} {out_pin} onto {second_net}; "
          f"{dense_flops[0]} CLK onto {axi_leaf} (axi_clk); {dense_flops[1]} CLK onto {gated_leaf} (gated); "
          f"{len(removed) - 1} uniform spares removed from ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f})")
    for item, word in expect:
        print(f"expect  {item}  {word}")


if __name__ == "__main__":
    main()
