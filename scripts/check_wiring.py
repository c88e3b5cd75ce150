#!/usr/bin/env python3
"""Hold a metal-only ECO's routed DEF to its base, and count the layers that its listed nets change."""

import argparse
import os
import re
import sys
from collections import Counter
from pathlib import Path

TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"
SHOWN = 5

FLOP = re.compile(r"^(ASYNC_)?DFF|^SDF|^DHL|^DLL")
SRAM = re.compile(r"^fakeram")
DAC = "dac_frontend"
CLOCK_PINS = {"CLK", "clk"}

HEADER_KEYWORDS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY",
                   "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
                    "COMPONENTMASKSHIFT", "SLOTS"}
CHECKED_SECTIONS = {"COMPONENTS": "components", "PINS": "pins", "SPECIALNETS": "special", "NETS": "nets",
                    "VIAS": "layers", "NONDEFAULTRULES": "layers"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# Net entries are cut into statements where a keyword starts: the connections, each + attribute
# and each routed path.
NET_PIECES = re.compile(r" (?=\+ [A-Z]|NEW [^\s()]+ )")
SPECIAL_PIECES = re.compile(r" (?=NEW [^\s()]+ |\+ (?:ROUTED|FIXED|COVER|SHIELD) )")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

# Grammar of a regular net, with single spaces, which every entry must match
POINT = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
VIA = r"(?:MASK \d+ )?(?!(?:NEW|MASK|RECT|VIRTUAL) )[A-Za-z_][^\s()]*(?: (?:N|S|E|W|FN|FS|FE|FW)(?= |$))?"
ELEMENT = rf"(?:MASK \d+ )?(?:{POINT}(?: {VIA})?|RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)|VIRTUAL {POINT})"
PATH = rf"[^\s()*+]+(?: (?:TAPER|TAPERRULE \S+|STYLE \d+|\d+))*(?: MASK \d+)? {POINT}(?: {VIA})?(?: {ELEMENT})*"
WIRING = rf"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) {PATH}(?: NEW {PATH})*"
ATTRIBUTE = r"\+ (?!(?:ROUTED|FIXED|COVER|NOSHIELD) )[A-Z]+(?: [^\s+;()]+)*"
NET_ENTRY = re.compile(rf"- \S+(?: \( \S+ \S+(?: \+ SYNTHESIZED)? \))*(?: (?:{WIRING}|{ATTRIBUTE}))*")
VIA_USE = re.compile(r"\) (?:MASK \d+ )?(?!(?:MASK|RECT|VIRTUAL|NEW) )([A-Za-z_][^\s()]*)")
COMPONENT_ENTRY = re.compile(r"(\s*-\s+(\S+)\s+(\S+)([^;]*);)")


class Unreadable(Exception):
    pass


class Net:
    __slots__ = ("connections", "attributes", "statements")

    def __init__(self, text):
        pieces = NET_PIECES.split(text)
        self.connections = sorted(CONNECTION.findall(pieces[0]))
        attributes = []
        self.statements = []
        status = None
        for piece in pieces[1:]:
            if piece.startswith("NEW "):
                self.statements.append(f"{status} {piece[4:]}")
                continue
            keyword, _, body = piece[2:].partition(" ")
            if keyword in ROUTE_STATUS:
                status = keyword
                self.statements.append(f"{status} {body}")
            else:
                attributes.append(piece[2:])
        self.attributes = sorted(attributes)


def section_end(text, keyword, position):
    """Start and end of the line that closes a section, or None."""
    mark = f"END {keyword}"
    while True:
        found = text.find(mark, position)
        if found < 0:
            return None
        start = text.rfind("\n", 0, found) + 1
        after = found + len(mark)
        if not text[start:found].strip() and (after == len(text) or text[after].isspace()):
            end = text.find("\n", after)
            return start, len(text) if end < 0 else end + 1
        position = after


class Layout:
    """The sections of a DEF that the check compares, read in one pass. Entries are kept as
    written and taken apart only where the two files differ or the net is listed."""

    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.specials = {}
        self.nets = {}
        self.parsed = {}
        self.vias_used = set()
        self.sections = set()
        self.problems = {}
        self.read()

    def problem(self, item, text):
        self.problems.setdefault(item, []).append(text)

    def read(self):
        try:
            with open(self.path, errors="replace") as stream:
                text = stream.read()
        except OSError as error:
            raise Unreadable(f"{self.path}: {error.strerror}")
        handlers = {"VIAS": self.read_vias, "NONDEFAULTRULES": self.read_rules, "COMPONENTS": self.read_components,
                    "PINS": self.read_pins, "SPECIALNETS": self.read_specials, "NETS": self.read_nets}
        ended = False
        position = 0
        while position < len(text):
            end = text.find("\n", position)
            end = len(text) if end < 0 else end
            words = text[position:end].split()
            line_start, position = position, end + 1
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]

            # Sections are cut out whole and read by their own handler
            if keyword in handlers or keyword in SKIPPED_SECTIONS:
                self.sections.add(keyword)
                close = section_end(text, keyword, position)
                if close is None:
                    self.problem(CHECKED_SECTIONS.get(keyword, "read"), f"the file ends inside {keyword}")
                    body, position = text[position:], len(text)
                else:
                    body, position = text[position:close[0]], close[1]
                if keyword in handlers:
                    count = handlers[keyword](body)
                    declared = words[1] if len(words) > 1 else ""
                    if not declared.isdigit() or int(declared) != count:
                        self.problem(CHECKED_SECTIONS[keyword], f"{keyword} declares {declared or 'no'} entries, "
                                     f"{count} read")
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) > 3:
                self.dbu = int(float(words[3]))
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            elif keyword not in HEADER_KEYWORDS:
                self.problem("read", f"offset {line_start}: {' '.join(words)[:60]}")
        if self.dbu is None:
            raise Unreadable(f"{self.path}: no UNITS DISTANCE MICRONS line, not a DEF")
        if not ended:
            self.problem("read", "no END DESIGN, the file is cut short")

    def entries(self, body, item):
        """Entries of a section, each from its "- name" to its ";"."""
        entries = body.split(";")
        if entries.pop().strip():
            self.problem(item, f"text after the last entry: {' '.join(body.rsplit(';', 1)[-1].split())[:60]}")
        result = []
        for entry in entries:
            entry = entry.strip()
            if entry.startswith("-") and len(entry.split(None, 2)) >= 2:
                result.append(entry)
            else:
                self.problem(item, f"not an entry: {' '.join(entry.split())[:60]}")
        return result

    def read_nets(self, body):
        entries = self.entries(body, "nets")
        for entry in entries:
            entry = " ".join(entry.split())
            name = entry.split(" ", 2)[1]
            if not NET_ENTRY.fullmatch(entry):
                self.problem("nets", f"net {name} not understood")
            if name in self.nets:
                self.problem("nets", f"net {name} is written twice")
            self.nets[name] = entry
        self.vias_used = set(VIA_USE.findall(body))
        return len(entries)

    def read_components(self, body):
        found = COMPONENT_ENTRY.findall(body)
        if sum(len(entry[0]) for entry in found) != len(body.rstrip()):
            self.problem("components", "lines that are not components")
        self.components = {name: (master, rest) for _, name, master, rest in found}
        if len(self.components) != len(found):
            self.problem("components", f"{len(found) - len(self.components)} components written twice")
        return len(found)

    def read_pins(self, body):
        entries = self.entries(body, "pins")
        self.pins = {entry.split(None, 2)[1]: " ".join(entry.split()) for entry in entries}
        return len(entries)

    def read_specials(self, body):
        entries = self.entries(body, "special")
        self.specials = {entry.split(None, 2)[1]: entry for entry in entries}
        return len(entries)

    def read_vias(self, body):
        entries = self.entries(body, "layers")
        for entry in entries:
            words = entry.split()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
            else:
                layers = [words[index + 1] for index, word in enumerate(words[:-1]) if word in ("RECT", "POLYGON")]
            if not layers:
                self.problem("layers", f"via {words[1]} has no layers")
            self.vias[words[1]] = sorted(set(layers))
        return len(entries)

    def read_rules(self, body):
        entries = self.entries(body, "layers")
        for entry in entries:
            words = entry.split()
            widths = {}
            for index, word in enumerate(words[:-3]):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            self.rules[words[1]] = widths
        return len(entries)

    def net(self, name):
        if name not in self.parsed:
            self.parsed[name] = Net(self.nets[name]) if name in self.nets else None
        return self.parsed[name]

    def placement(self, name):
        master, rest = self.components[name]
        rest = " ".join(rest.split())
        match = PLACEMENT.search(rest)
        if match:
            return (master,) + match.groups()
        return (master, "UNPLACED") if "+ UNPLACED" in rest else (master, "unplaced, no status")

    def special(self, name):
        pieces = SPECIAL_PIECES.split(" ".join(self.specials[name].split()))
        return pieces[0], sorted(piece[4:] if piece.startswith("NEW ") else piece for piece in pieces[1:])

    def is_clock(self, name):
        net = self.net(name)
        if "USE CLOCK" in net.attributes:
            return True
        for instance, pin in net.connections:
            master = self.components.get(instance, ("", ""))[0]
            if pin in CLOCK_PINS and (FLOP.match(master) or SRAM.match(master) or master == DAC):
                return True
            if instance.startswith("clkbuf_") and pin == "Y":
                return True
            if master.startswith("ICG") and pin == "GCLK":
                return True
        return False


class Technology:
    """Layer order, kinds and default widths, and the fixed vias' layers, from the technology LEF."""

    def __init__(self, path, dbu):
        self.order = []
        self.kind = {}
        self.width = {}
        self.vias = {}
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        block = None
        name = None
        quoted = False
        for line in lines:
            text = line.split("#", 1)[0].strip() if not quoted else line.strip()
            if text.count('"') % 2:
                quoted = not quoted
                continue
            if quoted or not text:
                continue
            words = text.split()
            if block is None:
                if words[0] in ("LAYER", "VIA") and len(words) >= 2:
                    block, name = words[0], words[1]
                    if block == "LAYER":
                        self.order.append(name)
                    else:
                        self.vias[name] = set()
                elif words[0] in ("VIARULE", "SITE", "MACRO", "SPACING", "PROPERTYDEFINITIONS", "NONDEFAULTRULE"):
                    block, name = words[0], words[1] if len(words) > 1 else words[0]
                continue
            if words[0] == "END" and (words[1:2] == [name] or len(words) == 1):
                block = None
            elif block == "LAYER" and words[0] == "TYPE":
                self.kind[name] = words[1]
            elif block == "LAYER" and name not in self.width and len(words) == 3 and words[0] == "WIDTH":
                self.width[name] = round(float(words[1]) * dbu)
            elif block == "VIA" and words[0] == "LAYER":
                self.vias[name].add(words[1])
        if not self.order:
            raise Unreadable(f"{path}: no LAYER read, not a technology LEF")

    def wiring_layers(self):
        return [layer for layer in self.order if self.kind.get(layer) in ("ROUTING", "CUT")]


def via_layers(name, layout, tech):
    layers = layout.vias.get(name) or tech.vias.get(name)
    if not layers:
        return None, []
    cuts = [layer for layer in layers if tech.kind.get(layer) == "CUT"]
    metals = [layer for layer in layers if tech.kind.get(layer) == "ROUTING"]
    return (cuts[0] if len(cuts) == 1 else None), metals


def shapes(name, net, layout, tech, bag, problems):
    """Add a net's wires, patches and vias to bag, a Counter per layer."""
    widths = {}
    for attribute in net.attributes:
        if attribute.startswith("NONDEFAULTRULE "):
            rule = attribute.split()[1]
            if rule not in layout.rules:
                problems.append(f"net {name}: rule {rule} not in NONDEFAULTRULES")
            widths = layout.rules.get(rule, {})
    for statement in net.statements:
        words = statement.split()
        layer = words[1]
        index = 2
        width = None
        taper = False
        while words[index] not in ("(", "MASK"):
            if words[index] == "TAPER":
                taper = True
            elif words[index] in ("TAPERRULE", "STYLE"):
                index += 1
            else:
                width = int(words[index])
            index += 1
        if width is None:
            width = tech.width.get(layer) if taper else widths.get(layer, tech.width.get(layer))
        if width is None:
            problems.append(f"net {name}: no width for {layer}")
            return
        last = None
        mask = 0
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width / 2
                point = (x, y, extension)
                if last is not None:
                    ends = tuple(sorted((last, point)))
                    bag[layer][("wire", width, mask) + ends] += 1
                last = point
                mask = 0
                index = close + 1
            elif word == "MASK":
                mask = int(words[index + 1])
                index += 2
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                bag[layer][("rect", mask, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)] += 1
                mask = 0
                index += 7
            elif word == "VIRTUAL":
                x = last[0] if words[index + 2] == "*" else int(words[index + 2])
                y = last[1] if words[index + 3] == "*" else int(words[index + 3])
                last = (x, y, width / 2)
                index += 5
            else:
                orient = "N"
                if index + 1 < len(words) and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                cut, metals = via_layers(word, layout, tech)
                if cut is None:
                    problems.append(f"net {name}: via {word} not found in VIAS or the technology LEF")
                    return
                # The via's enclosures are drawn on both metals, so they count there as well.
                for drawn in [cut] + metals:
                    bag[drawn][("via", word, orient, mask, last[0], last[1])] += 1
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                mask = 0
                index += 1


def show(statement):
    status, _, body = statement.partition(" ")
    return body if status == "ROUTED" else statement


def difference(base, final):
    """What differs between two entries of a net, in a few words, or None."""
    if base is None:
        return "not in the base"
    if final is None:
        return "missing from the final DEF"
    if base.connections != final.connections:
        lost = Counter(base.connections) - Counter(final.connections)
        gained = Counter(final.connections) - Counter(base.connections)
        parts = [f"{word} " + " ".join(f"( {a} {b} )" for a, b in sorted(pins)[:3])
                 for word, pins in (("lost", lost), ("gained", gained)) if pins]
        return "connections " + ", ".join(parts)
    if base.attributes != final.attributes:
        return f"attributes {' + '.join(base.attributes) or 'none'} now {' + '.join(final.attributes) or 'none'}"
    if base.statements == final.statements:
        return None
    lost = Counter(base.statements) - Counter(final.statements)
    gained = Counter(final.statements) - Counter(base.statements)
    if not lost and not gained:
        return None
    gone, new = sum(lost.values()), sum(gained.values())
    counts = f"({gone} {'statement' if gone == 1 else 'statements'} gone, {new} new)"
    first = next((statement for statement in base.statements if statement in lost), None)
    if first is None:
        return f"{show(next(iter(gained)))} added {counts}"
    layer = first.split()[1]
    match = next((statement for statement in final.statements
                  if statement in gained and statement.split()[1] == layer), None)
    if match is None:
        return f"{show(first)} removed {counts}"
    return f"{show(first)} now {show(match)} {counts}"


def read_listed(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    names = []
    for line in lines:
        name = line.strip()
        if name and not name.startswith("#") and name not in names:
            names.append(name)
    return names


def resolve(names, base, final):
    """Listed names as the DEF writes them, whether or not the list escapes the bus brackets."""
    plain = {}
    for layout in (base, final):
        for name in layout.nets:
            plain.setdefault(name.replace("\\", ""), name)
    return [name if name in base.nets or name in final.nets else plain.get(name.replace("\\", ""), name)
            for name in names]


class Result:
    def __init__(self):
        self.failed = False
        self.figures = {}

    def item(self, name, ok, text, details=()):
        self.failed |= not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}  {text}")
        for detail in details:
            print(f"      {detail}")


def problems_of(item, section, base, final):
    problems = [f"{label}: {text}" for label, layout in (("base", base), ("final", final))
                for text in layout.problems.get(item, [])]
    return problems + [f"{label}: no {section} section" for label, layout in (("base", base), ("final", final))
                       if section and section not in layout.sections]


def net_difference(name, base, final):
    if name in base.nets and base.nets[name] == final.nets.get(name):
        return None
    return difference(base.net(name), final.net(name))


def check(args):
    base = Layout(args.base)
    final = Layout(args.final)
    if base.dbu != final.dbu:
        final.problem("read", f"{final.dbu} units a micron, the base has {base.dbu}")
    tech = Technology(args.tech_lef, base.dbu)
    listed = resolve(read_listed(args.listed), base, final)
    listed_set = set(listed)
    # Nets that the ECO removes: a spare gate's stub net, whose output the change takes over
    removed = read_listed(args.removed) if args.removed else []
    removed_set = set(removed)
    result = Result()

    # Whole file
    read_problems = problems_of("read", None, base, final)
    if read_problems:
        result.item("read", False, f"{len(read_problems)} problems in the files", read_problems[:SHOWN])

    # Held nets
    problems = problems_of("nets", "NETS", base, final)
    for label, layout in (("base", base), ("final", final)):
        unknown = sorted(layout.vias_used - set(layout.vias) - set(tech.vias))
        if unknown:
            problems.append(f"{label}: vias in neither VIAS nor the technology LEF: {' '.join(unknown[:SHOWN])}")
    held = [name for name in base.nets if name not in listed_set and name not in removed_set]
    changed = []
    for name in held:
        what = net_difference(name, base, final)
        if what:
            changed.append((name, base, what))
    for name in final.nets:
        if name not in base.nets and name not in listed_set:
            changed.append((name, final, "extra, not in the base and not listed"))
    clocks = [(name, what) for name, layout, what in changed if layout.is_clock(name)]
    others = [(name, what) for name, layout, what in changed if not layout.is_clock(name)]
    details = [f"{kind}  {name}  {what}" for kind, group in (("clock", clocks), ("other", others))
               for name, what in group[:SHOWN]]
    for kind, group in (("clock", clocks), ("other", others)):
        if len(group) > SHOWN:
            details.append(f"{kind}  {len(group) - SHOWN} more")
    text = (f"{len(held)} unlisted nets compared, {len(changed)} differ "
            f"({len(clocks)} clock, {len(others)} other)")
    result.item("nets", not changed and not problems, text, details + problems[:SHOWN])
    result.figures.update(nets_compared=len(held), nets_changed_unlisted=len(changed),
                          clock_nets_changed=len(clocks))

    # Power wiring
    problems = problems_of("special", "SPECIALNETS", base, final)
    differ = sorted(name for name in set(base.specials) | set(final.specials)
                    if base.specials.get(name) != final.specials.get(name)
                    and (name not in base.specials or name not in final.specials
                         or base.special(name) != final.special(name)))
    result.item("special", not differ and not problems,
                f"{len(base.specials)} special nets, {len(differ)} differ" + (f": {' '.join(differ)}" if differ else ""),
                problems[:SHOWN])

    # Cells
    problems = problems_of("components", "COMPONENTS", base, final)
    moved = [name for name, entry in base.components.items() if final.components.get(name) != entry
             and (name not in final.components or base.placement(name) != final.placement(name))]
    added = [name for name in final.components if name not in base.components]
    details = [f"{name}  {' '.join(base.placement(name))} now "
               f"{' '.join(final.placement(name)) if name in final.components else 'missing'}" for name in moved[:SHOWN]]
    details += [f"{name}  new {' '.join(final.placement(name))}" for name in added[:SHOWN]]
    result.item("components", not moved and not added and not problems,
                f"{len(base.components)} components, {len(moved)} changed or missing, {len(added)} new",
                details + problems[:SHOWN])

    # Pins
    problems = problems_of("pins", "PINS", base, final)
    differ = sorted(name for name in set(base.pins) | set(final.pins) if base.pins.get(name) != final.pins.get(name))
    result.item("pins", not differ and not problems, f"{len(base.pins)} pins, {len(differ)} differ",
                [f"{name}  {'missing' if name not in final.pins else 'new' if name not in base.pins else 'changed'}"
                 for name in differ[:SHOWN]] + problems[:SHOWN])

    # Listed nets
    missing = [name for name in listed if name not in final.nets]
    changed_listed = [name for name in listed if net_difference(name, base, final)]
    listed_changed = [name for name in changed_listed if name in final.nets]
    result.item("listed", not missing,
                f"{len(listed)} listed nets, {len(listed_changed)} changed, "
                f"{len(listed) - len(missing) - len(listed_changed)} identical"
                + (f", {len(missing)} missing from the final DEF" if missing else ""),
                [f"missing  {name}" for name in missing[:SHOWN]])
    result.figures.update(listed_nets=len(listed), listed_nets_changed=len(listed_changed))
    if args.removed:
        wrong = [f"{name}  {'not in the base' if name not in base.nets else 'still in the final DEF'}"
                 for name in removed if name not in base.nets or name in final.nets or name in listed_set]
        result.item("removed", not wrong, f"{len(removed)} nets removed by the ECO, {len(wrong)} not so",
                    wrong[:SHOWN])
        result.figures.update(removed_nets=len(removed))

    # Masks
    # Listed nets written alike in both files add the same shapes to both sides, so only the
    # changed ones are taken apart.
    problems = problems_of("layers", None, base, final)
    bags = []
    for label, layout in (("base", base), ("final", final)):
        bag = {layer: Counter() for layer in tech.order}
        found = []
        for name in changed_listed:
            if name in layout.nets:
                shapes(name, layout.net(name), layout, tech, bag, found)
        problems += [f"{label}: {text}" for text in found]
        bags.append(bag)
    layers = [layer for layer in tech.wiring_layers() if bags[0][layer] != bags[1][layer]]
    counted = " ".join(layers) if layers else "none"
    result.item("layers", not problems, f"{len(layers)} layers changed by the listed nets", problems[:SHOWN])
    print(f"layers_changed {counted}")
    print(f"layer_count {len(layers)}")
    result.figures.update(layers_changed=counted, layer_count=len(layers))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed DEF before the ECO")
    parser.add_argument("--final", required=True, help="routed DEF after the ECO")
    parser.add_argument("--listed", required=True, help="the nets that the ECO reroutes, one a line")
    parser.add_argument("--removed", help="the nets that the ECO removes, one a line")
    parser.add_argument("--report", help="file for the figures, one name and value a line")
    parser.add_argument("--tech-lef", help="technology LEF (default: the kit's, under $FLOW_HOME)")
    args = parser.parse_args()
    if not args.tech_lef:
        if not os.environ.get("FLOW_HOME"):
            print("ERROR  no --tech-lef and no FLOW_HOME to find the technology LEF")
            return 2
        args.tech_lef = str(Path(os.environ["FLOW_HOME"]) / TECH_LEF)

    # A difference exits 1, anything that can't be read 2.
    try:
        result = check(args)
    except Unreadable as error:
        print(f"ERROR  can't check: {error}")
        return 2
    if args.report:
        with open(args.report, "w") as stream:
            for name, value in result.figures.items():
                stream.write(f"{name} {value}\n")
    print(f"check_wiring: {'FAIL' if result.failed else 'PASS'}")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
