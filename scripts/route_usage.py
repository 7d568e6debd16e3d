#!/usr/bin/env python3
# ==============================================================================
# route_usage.py : routed track usage around a unit's cells
# ==============================================================================
"""Usage: route_usage.py DEF PREFIX [PREFIX ...] [--margin UM]

For each instance-name prefix (such as u_stall_control), takes the box
around the unit's registers with a margin, and gives, for each routing
layer, the length of signal wire inside the box over the length of track
that the box holds in that layer's direction. Power wiring is not counted.
"""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("prefixes", nargs="+")
parser.add_argument("--margin", type=float, default=20.0)
args = parser.parse_args()

units = 1000.0
tracks = {}
comps = []
segments = collections.defaultdict(list)
section = None
statement = ""
with open(args.def_file) as handle:
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        track = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", stripped)
        if track:
            tracks[(track.group(5), track.group(1))] = int(track.group(4)) / units
        if section is None:
            if stripped.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif stripped.startswith("NETS "):
                section = "NETS"
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text = statement
        statement = ""
        if section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", text)
            if match:
                comps.append((match.group(1).replace("\\", ""), match.group(2),
                              int(match.group(3)) / units, int(match.group(4)) / units))
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW) (met\d)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)", text):
            layer = wire.group(1)
            points = re.findall(r"\( ([-\d*]+) ([-\d*]+)", wire.group(2))
            last = None
            for x_text, y_text in points:
                x = last[0] if x_text == "*" else int(x_text) / units
                y = last[1] if y_text == "*" else int(y_text) / units
                if last is not None:
                    segments[layer].append((last[0], last[1], x, y))
                last = (x, y)

if not comps or not segments:
    sys.exit("no components or no routed wires in " + args.def_file)

# Layer direction from the track grid: horizontal layers have tracks in Y
direction = {}
pitch = {}
for (layer, axis), step in tracks.items():
    if layer.startswith("met"):
        if layer not in pitch or step < pitch[layer]:
            pitch[layer] = step
for layer in pitch:
    horizontal = sum(1 for x0, y0, x1, y1 in segments.get(layer, []) if y0 == y1 and x0 != x1)
    vertical = sum(1 for x0, y0, x1, y1 in segments.get(layer, []) if x0 == x1 and y0 != y1)
    direction[layer] = "H" if horizontal >= vertical else "V"

failed = False
for prefix in args.prefixes:
    cells = [(x, y) for name, master, x, y in comps
             if name.startswith(prefix) and re.search(r"__(s?df|s?dl)", master)]
    if not cells:
        print("%s: no registers found" % prefix)
        failed = True
        continue
    bx0 = min(x for x, _ in cells) - args.margin
    by0 = min(y for _, y in cells) - args.margin
    bx1 = max(x for x, _ in cells) + args.margin
    by1 = max(y for _, y in cells) + args.margin
    print("%s: %d registers, box %.0f,%.0f - %.0f,%.0f um" % (prefix, len(cells), bx0, by0, bx1, by1))
    print("  layer  dir  wire (um)  track (um)  usage")
    for layer in sorted(pitch):
        used = 0.0
        for x0, y0, x1, y1 in segments.get(layer, []):
            lo_x, hi_x = max(min(x0, x1), bx0), min(max(x0, x1), bx1)
            lo_y, hi_y = max(min(y0, y1), by0), min(max(y0, y1), by1)
            if lo_x > hi_x or lo_y > hi_y:
                continue
            used += (hi_x - lo_x) + (hi_y - lo_y)
        if direction[layer] == "H":
            capacity = (by1 - by0) / pitch[layer] * (bx1 - bx0)
        else:
            capacity = (bx1 - bx0) / pitch[layer] * (by1 - by0)
        print("  %-5s  %s    %9.0f  %10.0f  %5.1f%%" % (layer, direction[layer], used, capacity, 100.0 * used / capacity))

sys.exit(1 if failed else 0)
