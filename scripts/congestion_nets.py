#!/usr/bin/env python3
# ==============================================================================
# congestion_nets.py : nets through global route hot spots, by unit and bus
# ==============================================================================
"""Usage: congestion_nets.py DEF CONGESTION_RPT [--window X0 Y0 X1 Y1] [--map OUT.png]

Reads the global router's congestion report and the DEF of the same stage,
tallies the overflow by region of the floorplan, and names every net in the
overflowing cells of the window by the registers, macro pins and ports at the
ends of its logic cone.
"""

import argparse
import collections
import re
import struct
import sys
import zlib

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI", "COUT", "SUM", "dout0", "dout1"}
PASS_MASTERS = re.compile(r"__(buf|clkbuf|inv|clkinv|clkinvlp|bufinv|dlygate|dlymetal|clkdlybuf)")
SEQ_MASTERS = re.compile(r"__(s?df|s?edf|dl|sdlclkp|dlclkp)")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------
def read_def(path):
    comps = {}
    ports = {}
    nets = {}
    macros = []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS "):
                    section = "PINS"
                elif stripped.startswith("NETS "):
                    section = "NETS"
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    name, master = match.group(1), match.group(2)
                    comps[name] = (master, int(match.group(3)), int(match.group(4)))
                    if "sram" in master:
                        macros.append(name)
            elif section == "PINS":
                match = re.match(r"- (\S+) \+ NET (\S+).*?\+ DIRECTION (\w+)", text)
                if match:
                    ports[match.group(1)] = match.group(3)
            elif section == "NETS":
                match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)", text)
                if match:
                    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
                    nets[match.group(1)] = pins
    return comps, ports, nets, macros


# ------------------------------------------------------------------------------
# Endpoint naming
# ------------------------------------------------------------------------------
def unit_of(inst, pin, comps):
    """Short name of a register, macro pin or port."""
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    master = comps[inst][0]
    name = inst.replace("\\", "")
    if "sram" in master:
        lane = re.search(r"g_lane\[(\d)\]", name)
        log = re.search(r"u_(address|old|new)_log", name)
        bus = {"din0": "write data", "addr0": "write address", "csb0": "write select",
               "addr1": "read address", "csb1": "read select", "dout1": "read data"}.get(
                   re.sub(r"\[\d+\]$", "", pin), pin)
        return "lane %s %s log macro %s" % (lane.group(1) if lane else "?", log.group(1) if log else "?", bus)
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    if name.startswith("spare_"):
        return "spare"
    return name


def classify(net, comps, ports, nets, drivers, loads, depth=12):
    """Registers, macro pins and ports at both ends of the net's logic cone."""
    sources = set()
    sinks = set()

    def walk_back(current, level):
        for inst, pin in drivers.get(current, []):
            if inst == "PIN":
                sources.add(unit_of(inst, pin, comps))
                continue
            master = comps[inst][0]
            if SEQ_MASTERS.search(master) or "sram" in master or level >= depth:
                sources.add(unit_of(inst, pin, comps))
                continue
            for in_net in inputs_of.get(inst, []):
                walk_back(in_net, level + 1)

    def walk_forward(current, level):
        for inst, pin in loads.get(current, []):
            if inst == "PIN":
                sinks.add(unit_of(inst, pin, comps))
                continue
            master = comps[inst][0]
            if SEQ_MASTERS.search(master) or "sram" in master or level >= depth:
                sinks.add(unit_of(inst, pin, comps))
                continue
            for out_net in outputs_of.get(inst, []):
                walk_forward(out_net, level + 1)

    walk_back(net, 0)
    walk_forward(net, 0)
    return sources, sinks


def bus_of(sources, sinks):
    """One bus label from the two ends."""
    ends = " ".join(sorted(sources | sinks))
    for key, label in (("read data", "read data"), ("write data", "write data"),
                       ("write address", "write address"), ("read address", "read address"),
                       ("port restore", "restore"), ("port ret", "retire input"),
                       ("shadow", "shadow register"), ("u_signature", "signature"),
                       ("u_stall_control", "stall control"), ("u_apb_regs", "APB registers")):
        if key in ends:
            return label
    return "other"


def lane_units(names):
    """Units of a set of endpoint names, at the module level."""
    units = set()
    for name in names:
        match = re.match(r"(g_lane\[\d\]\.u_\w+|u_\w+|lane \d \w+ log macro|port \w+)", name)
        units.add(match.group(1) if match else name)
    return units


# ------------------------------------------------------------------------------
# Congestion report
# ------------------------------------------------------------------------------
def read_report(path):
    cells = []
    with open(path) as handle:
        text = handle.read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip()
        srcs = re.findall(r"net:(\S+)", block)
        usage = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not usage or not box:
            sys.exit("unparsed congestion entry: " + block[:200])
        cells.append({"kind": kind, "nets": srcs, "capacity": int(usage.group(1)),
                      "usage": int(usage.group(2)), "over": int(usage.group(3)),
                      "box": tuple(float(v) for v in box.groups())})
    return cells


# ------------------------------------------------------------------------------
# Map picture
# ------------------------------------------------------------------------------
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, cells, comps, macros, die, scale=2.5):
    width = int(die[0] / scale) + 1
    height = int(die[1] / scale) + 1
    pixels = [[0] * (3 * width) for _ in range(height)]

    def fill(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                row[3 * x:3 * x + 3] = colour

    for name in macros:
        x, y = comps[name][1] / 1000.0, comps[name][2] / 1000.0
        fill(x, y, x + 479.78, y + 397.5, (70, 70, 90))
    for cell in cells:
        level = min(255, 80 + 40 * cell["over"])
        fill(*cell["box"], (level, 40, 0) if cell["kind"].startswith("Horizontal") else (level, level, 0))
    write_png(path, width, height, pixels)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("report")
parser.add_argument("--window", nargs=4, type=float)
parser.add_argument("--map")
parser.add_argument("--cut", type=float, help="nets that cross this y in the strip west of the macros")
args = parser.parse_args()

comps, ports, nets, macros = read_def(args.def_file)
if not comps or not nets:
    sys.exit("no components or nets read from " + args.def_file)

drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
inputs_of = collections.defaultdict(list)
outputs_of = collections.defaultdict(list)
for net, pins in nets.items():
    for inst, pin in pins:
        if inst == "PIN":
            if ports.get(pin) == "INPUT":
                drivers[net].append((inst, pin))
            else:
                loads[net].append((inst, pin))
            continue
        base = re.sub(r"\[\d+\]$", "", pin)
        if base in OUTPUT_PINS:
            drivers[net].append((inst, pin))
            outputs_of[inst].append(net)
        else:
            loads[net].append((inst, pin))
            inputs_of[inst].append(net)

cells = read_report(args.report)
die = (max(c[1] for c in comps.values()) / 1000.0 + 20, max(c[2] for c in comps.values()) / 1000.0 + 20)

# Overflow by region
macro_boxes = [(comps[m][1] / 1000.0, comps[m][2] / 1000.0) for m in macros]
strip_x = min(x for x, _ in macro_boxes)
rows = sorted(set(y for _, y in macro_boxes), reverse=True)
regions = collections.Counter()
for cell in cells:
    x0, y0, x1, y1 = cell["box"]
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if cx < strip_x:
        where = "west strip"
    else:
        where = "macro area"
        for index, bottom in enumerate(rows):
            if bottom <= cy <= bottom + 397.5:
                where = "macro row %d" % index
        if where == "macro area":
            below = [index for index, bottom in enumerate(rows) if bottom + 397.5 < cy]
            where = "channel south of row %d" % (min(below) - 1) if below and min(below) > 0 else \
                ("north channel" if below else "south channel")
    regions[where] += cell["over"]
print("Overflow by region (sum of each cell's overflow, %d cells, %d in all)"
      % (len(cells), sum(c["over"] for c in cells)))
for where, over in regions.most_common():
    print("  %-32s %6d" % (where, over))

if args.map:
    draw_map(args.map, cells, comps, macros, die)
    print("map written to", args.map)

if args.window:
    wx0, wy0, wx1, wy1 = args.window
    chosen = [c for c in cells if c["box"][0] >= wx0 and c["box"][2] <= wx1 and c["box"][1] >= wy0 and c["box"][3] <= wy1]
    seen = collections.Counter()
    for cell in chosen:
        for net in cell["nets"]:
            seen[net] += 1
    buses = collections.Counter()
    pairs = collections.Counter()
    for net in seen:
        key = net.replace("\\", "")
        if key not in nets:
            key = next((n for n in nets if n.replace("\\", "") == key), None)
            if key is None:
                sys.exit("net %s of the report is not in the DEF" % net)
        sources, sinks = classify(key, comps, ports, nets, drivers, loads)
        buses[bus_of(sources, sinks)] += 1
        pairs["%s -> %s" % (",".join(sorted(lane_units(sources))) or "?", ",".join(sorted(lane_units(sinks))) or "?")] += 1
    print("Window %s: %d overflowing cells, %d nets" % (args.window, len(chosen), len(seen)))
    print("Nets by bus")
    for bus, count in buses.most_common():
        print("  %-20s %5d" % (bus, count))
    print("Nets by units at their ends (source -> sink)")
    for pair, count in pairs.most_common(25):
        print("  %5d  %s" % (count, pair))

if args.cut is not None:
    buses = collections.Counter()
    pairs = collections.Counter()
    crossing = 0
    for net, pins in nets.items():
        points = [(comps[inst][1] / 1000.0, comps[inst][2] / 1000.0) for inst, _ in pins if inst in comps]
        if len(points) < 2:
            continue
        ys = [y for _, y in points]
        if not (min(ys) < args.cut < max(ys)) or min(x for x, _ in points) > strip_x:
            continue
        crossing += 1
        sources, sinks = classify(net, comps, ports, nets, drivers, loads)
        buses[bus_of(sources, sinks)] += 1
        pairs["%s -> %s" % (",".join(sorted(lane_units(sources))) or "?", ",".join(sorted(lane_units(sinks))) or "?")] += 1
    print("Cut at y = %.0f um west of the macros: %d nets" % (args.cut, crossing))
    print("Nets by bus")
    for bus, count in buses.most_common():
        print("  %-20s %5d" % (bus, count))
    print("Nets by units at their ends (source -> sink)")
    for pair, count in pairs.most_common(30):
        print("  %5d  %s" % (count, pair))
