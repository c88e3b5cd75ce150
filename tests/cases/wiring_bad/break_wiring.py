#!/usr/bin/env python3
"""Write a copy of a routed dmfb DEF with three nets that the ECO does not list rerouted.

    break_wiring.py IN.def NETS.txt OUT.def

The bad case of the wiring check: one segment of a clock tree net (clknet_*) is moved by one
track, one segment of a signal net is shortened by one track, and one via of another signal net is
removed. Each change is printed as its kind, the net and the lines before and after, so the test
can find the clock net in the check's report.
"""

import re
import sys
from collections import defaultdict

SEGMENT = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )(M\d) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$")
VIA = re.compile(r"^\s*NEW M\d \( -?\d+ -?\d+ \) \S+\s*$")
CLOCK_MARKS = (" CLK )", " clk )", " GCLK )", "( clkbuf_", "USE CLOCK")


def track_pitches(path):
    """Spacing of the tracks of each layer and axis, from the DEF's TRACKS lines."""
    starts = defaultdict(set)
    with open(path) as stream:
        for line in stream:
            if line.startswith("TRACKS "):
                words = line.split()
                starts[(words[-2], words[1])].add((int(words[2]), int(words[6])))
            elif line.startswith("NETS "):
                break
    pitches = {}
    for key, entries in starts.items():
        step = min(step for _, step in entries)
        offsets = sorted({start % step for start, _ in entries})
        gaps = [b - a for a, b in zip(offsets, offsets[1:])] + [step - offsets[-1] + offsets[0]]
        pitches[key] = min(gap for gap in gaps if gap > 0)
    return pitches


def signal(header):
    return "+ USE SIGNAL" in header and not any(mark in header for mark in CLOCK_MARKS)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listed_path, out = sys.argv[1:]
    listed = {line.strip().replace("\\", "") for line in open(listed_path) if line.strip()}
    pitches = track_pitches(source)
    wanted = {"clock": None, "short": None, "via": None}

    def pitch(layer, axis):
        return pitches.get((layer, axis)) or pitches[(layer, "X" if axis == "Y" else "Y")]

    def rework(lines):
        name = lines[0].split()[1]
        if name.replace("\\", "") in listed:
            return lines
        header = " ".join(line.strip() for line in lines if not SEGMENT.match(line) and "ROUTED" not in line
                          and not line.lstrip().startswith("NEW "))

        # Clock tree net: the first plain segment moves across by one track
        if wanted["clock"] is None and name.startswith("clknet_"):
            for index, line in enumerate(lines):
                match = SEGMENT.match(line)
                if not match or line.rstrip().endswith(";"):
                    continue
                lead, layer, x1, y1, x2, y2 = match.groups()
                if x2 == "*":
                    step = pitch(layer, "X")
                    new = f"{lead}{layer} ( {int(x1) + step} {y1} ) ( * {y2} )\n"
                elif y2 == "*":
                    step = pitch(layer, "Y")
                    new = f"{lead}{layer} ( {x1} {int(y1) + step} ) ( {x2} * )\n"
                else:
                    continue
                wanted["clock"] = (name, line.strip(), new.strip())
                return lines[:index] + [new] + lines[index + 1:]

        # Signal net: a segment at least three tracks long loses one track at its far end
        if wanted["short"] is None and signal(header):
            for index, line in enumerate(lines):
                match = SEGMENT.match(line)
                if not match or line.rstrip().endswith(";"):
                    continue
                lead, layer, x1, y1, x2, y2 = match.groups()
                if x2 == "*" and y2 != "*":
                    step = pitch(layer, "Y")
                    length = int(y2) - int(y1)
                    end = f"( * {int(y2) - step * (1 if length > 0 else -1)} )"
                elif y2 == "*" and x2 != "*":
                    step = pitch(layer, "X")
                    length = int(x2) - int(x1)
                    end = f"( {int(x2) - step * (1 if length > 0 else -1)} * )"
                else:
                    continue
                if abs(length) < 3 * step:
                    continue
                new = f"{lead}{layer} ( {x1} {y1} ) {end}\n"
                wanted["short"] = (name, line.strip(), new.strip())
                return lines[:index] + [new] + lines[index + 1:]

        # Another signal net: one via goes, never the last statement, which carries the ";"
        if wanted["via"] is None and wanted["short"] is not None and signal(header):
            for index, line in enumerate(lines):
                if VIA.match(line) and not line.rstrip().endswith(";"):
                    wanted["via"] = (name, line.strip(), "removed")
                    return lines[:index] + lines[index + 1:]
        return lines

    in_nets = False
    entry = []
    with open(source) as stream, open(out, "w") as result:
        for line in stream:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                result.write(line)
                continue
            if line.startswith("END NETS"):
                in_nets = False
                result.write(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                result.writelines(rework(entry))
                entry = []

    missing = [kind for kind, found in wanted.items() if found is None]
    if missing:
        sys.exit(f"{source}: no net found for {', '.join(missing)}")
    for kind, (name, before, after) in wanted.items():
        print(f"{kind}  {name}  {before}  ->  {after}")


if __name__ == "__main__":
    main()
