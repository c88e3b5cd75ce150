#!/usr/bin/env python3
"""Splice the routing of the touched nets from the routed DEF into the edited DEF.

Usage: def_splice.py EDITED.def ROUTED.def NETS.txt OUT.def
"""

import re
import sys

# Sections that may follow VIAS or NONDEFAULTRULES, for a section that has to be added
AFTER_VIAS = ("STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS",
              "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
              "GROUPS", "BEGINEXT")
AFTER_RULES = AFTER_VIAS[2:]

# Words of a routing statement that are not via names
ROUTE_WORDS = {"TAPER", "RECT", "VIRTUAL"}


class SpliceError(Exception):
    pass


def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("latin-1").splitlines(keepends=True)


def tokens(text):
    return re.findall(r"[()]|[^\s()]+", text)


def entry_end(lines, start):
    """Index of the line that closes the entry starting at start."""
    index = start
    while not lines[index].rstrip().endswith(";"):
        index += 1
    return index


def find_sections(lines):
    """Section name -> line indices of its head and END line."""
    sections, open_name = {}, None
    for index, line in enumerate(lines):
        fields = line.split(None, 2)
        if not fields or fields[0] == "-":
            continue
        if open_name is None and len(fields) > 1 and fields[1].rstrip(";").isdigit():
            open_name, head = fields[0], index
        elif open_name is not None and fields[0] == "END" and len(fields) > 1 and fields[1] == open_name:
            sections[open_name] = (head, index)
            open_name = None
    return sections


def section_entries(lines, section):
    """Name -> (first line, last line) of every entry of a section."""
    entries = {}
    if section is None:
        return entries
    head, end = section
    index = head + 1
    while index < end:
        fields = lines[index].split()
        if fields and fields[0] == "-":
            last = entry_end(lines, index)
            entries[fields[1]] = (index, last)
            index = last + 1
        else:
            index += 1
    return entries


def entry_text(lines, span):
    return "".join(lines[span[0]:span[1] + 1])


def parse_net(text):
    """Pins, and the vias, rules and unsupported words that the entry's routing uses."""
    words = tokens(text)
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        pins.append(" ".join(words[index + 1:close]))
        index = close + 1

    vias, rules, unsupported = set(), set(), set()
    in_route = False
    while index < len(words):
        word = words[index]
        if word == "(":
            index = words.index(")", index) + 1
            continue
        if word == "+":
            keyword = words[index + 1]
            index += 2
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                in_route = True
                index += 1
            elif keyword == "NONDEFAULTRULE":
                rules.add(words[index])
                index += 1
                in_route = False
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"):
                index += 1
                in_route = False
            else:
                unsupported.add(keyword)
                in_route = False
            continue
        if word == ";":
            break
        if not in_route:
            index += 1
            continue
        if word == "NEW":
            index += 2
        elif word == "TAPERRULE":
            rules.add(words[index + 1])
            index += 2
        elif word == "MASK":
            index += 2
        elif word == "STYLE":
            unsupported.add("STYLE")
            index += 2
        elif word in ROUTE_WORDS:
            index += 1
        else:
            vias.add(word)
            index += 1
    return sorted(pins), vias, rules, unsupported


def rule_vias(text):
    """Vias that a non-default rule names."""
    words = tokens(text)
    return {words[i + 1] for i, word in enumerate(words[:-1]) if word in ("VIA", "VIARULE")
            and words[i - 1] == "+"}


def same_definition(a, b):
    return tokens(a) == tokens(b)


def insert_before(lines, names):
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and (fields[0] in names or fields[:2] == ["END", "DESIGN"]):
            return index
    raise SpliceError("no place for a new section")


def splice(edited_path, routed_path, nets_path, out_path):
    edited = read_lines(edited_path)
    routed = read_lines(routed_path)
    with open(nets_path, encoding="latin-1") as handle:
        touched = [line.strip() for line in handle if line.strip()]
    if not touched:
        raise SpliceError(f"{nets_path} names no nets")

    edited_sections = find_sections(edited)
    routed_sections = find_sections(routed)
    edited_nets = section_entries(edited, edited_sections.get("NETS"))
    routed_nets = section_entries(routed, routed_sections.get("NETS"))
    edited_vias = section_entries(edited, edited_sections.get("VIAS"))
    routed_vias = section_entries(routed, routed_sections.get("VIAS"))
    edited_rules = section_entries(edited, edited_sections.get("NONDEFAULTRULES"))
    routed_rules = section_entries(routed, routed_sections.get("NONDEFAULTRULES"))

    # Touched nets and what their routing needs
    problems = []
    replacements = {}
    new_vias, new_rules = [], []

    def need_via(name, owner):
        if name in edited_vias or name in new_vias:
            if name in routed_vias and not same_definition(entry_text(edited, edited_vias[name]),
                                                           entry_text(routed, routed_vias[name])):
                problems.append(f"{owner}: via {name} is defined differently in the two files")
        elif name in routed_vias:
            new_vias.append(name)
        # A name in neither VIAS section is a via of the technology LEF.

    for name in touched:
        if name not in edited_nets:
            problems.append(f"touched net {name} is not in {edited_path}")
            continue
        if name not in routed_nets:
            problems.append(f"touched net {name} is not in {routed_path}")
            continue
        routed_text = entry_text(routed, routed_nets[name])
        edited_pins = parse_net(entry_text(edited, edited_nets[name]))[0]
        routed_pins, vias, rules, unsupported = parse_net(routed_text)
        if edited_pins != routed_pins:
            problems.append(f"touched net {name} connects other pins in the routed DEF")
        if unsupported:
            problems.append(f"touched net {name} uses {', '.join(sorted(unsupported))}, which is not carried")
        if len(routed_pins) > 1 and "ROUTED" not in tokens(routed_text):
            problems.append(f"touched net {name} has no routing in {routed_path}")
        for rule in sorted(rules):
            if rule in edited_rules or rule in new_rules:
                if rule in routed_rules and not same_definition(entry_text(edited, edited_rules[rule]),
                                                                entry_text(routed, routed_rules[rule])):
                    problems.append(f"{name}: rule {rule} is defined differently in the two files")
            elif rule in routed_rules:
                new_rules.append(rule)
                for via in sorted(rule_vias(entry_text(routed, routed_rules[rule]))):
                    need_via(via, f"rule {rule}")
            else:
                problems.append(f"touched net {name} names rule {rule}, defined in neither file")
        for via in sorted(vias):
            need_via(via, f"touched net {name}")
        replacements[edited_nets[name][0]] = (edited_nets[name][1], routed[routed_nets[name][0]:routed_nets[name][1] + 1])

    if problems:
        raise SpliceError("\n".join(problems))

    # New definitions go at the end of their section, with its count raised
    additions = {}
    counts = {}

    def add_section(section_name, names, source_entries, after):
        if not names:
            return
        text = [line for name in names for line in
                routed[source_entries[name][0]:source_entries[name][1] + 1]]
        section = edited_sections.get(section_name)
        if section is None:
            index = insert_before(edited, after)
            additions.setdefault(index, []).extend(
                [f"{section_name} {len(names)} ;\n"] + text + [f"END {section_name}\n"])
        else:
            head, end = section
            additions.setdefault(end, []).extend(text)
            match = re.match(rf"(\s*{section_name}\s+)(\d+)(.*)", edited[head], re.S)
            counts[head] = f"{match.group(1)}{int(match.group(2)) + len(names)}{match.group(3)}"

    add_section("VIAS", new_vias, routed_vias, AFTER_VIAS)
    add_section("NONDEFAULTRULES", new_rules, routed_rules, AFTER_RULES)

    with open(out_path, "wb") as out:
        index = 0
        while index < len(edited):
            for line in additions.get(index, []):
                out.write(line.encode("latin-1"))
            if index in replacements:
                last, lines = replacements[index]
                for line in lines:
                    out.write(line.encode("latin-1"))
                index = last + 1
                continue
            out.write(counts.get(index, edited[index]).encode("latin-1"))
            index += 1
        for line in additions.get(len(edited), []):
            out.write(line.encode("latin-1"))

    print(f"nets spliced {len(replacements)}, vias added {len(new_vias)}, rules added {len(new_rules)}")
    for name in new_vias:
        print(f"  via {name}")
    for name in new_rules:
        print(f"  rule {name}")


def main():
    if len(sys.argv) != 5:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        splice(*sys.argv[1:])
    except SpliceError as error:
        print(f"def_splice: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
