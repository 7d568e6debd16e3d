# ==============================================================================
# spare_distance.py : spare cell reach, share and map
# ==============================================================================
# openroad -python -exit -no_init scripts/spare_distance.py, with SPARE_DEF set to
# a placed or routed DEF and SPARE_MAP to the CSV to write. Exits 1 on a miss.

import csv
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

LIMIT_UM = 100.0
SHARE_MIN_PCT = 3.0
CLOCKS = ("clk", "pclk")

# Spares are named spare_<cluster>_<kind>; the tie cell of a cluster counts
# toward the spare area but is no spare type of its own.
SPARE_NAME = re.compile(r"^spare_(\d+)_(nand|nor|inv|mux|buf|flop|tie)$")
KINDS = {
    "nand": re.compile(r"__nand2_\d+$"),
    "nor":  re.compile(r"__nor2_\d+$"),
    "inv":  re.compile(r"__inv_\d+$"),
    "mux":  re.compile(r"__mux2_\d+$"),
    "buf":  re.compile(r"__buf_\d+$"),
    "flop": re.compile(r"__s?df[a-z]*_\d+$"),
}
PHYSICAL = re.compile(r"__(decap|fill|tapvpwrvgnd|diode|lpflow_decapkapwr)\w*$")
PASS_CELL = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def_path = os.environ.get("SPARE_DEF", "")
map_path = os.environ.get("SPARE_MAP", "")
if not os.path.isfile(def_path):
    print(f"FAIL no readable DEF in SPARE_DEF ({def_path})")
    sys.exit(1)

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
macros = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
tech = Tech()
tech.readLef(os.path.join(platform, "sky130_fd_sc_hd.tlef"))
tech.readLef(os.path.join(platform, "sky130_fd_sc_hd_merged.lef"))
for name in sorted(os.listdir(macros)):
    if re.match(r"sky130_sram_\w+_1rw1r_32x\d+_8\.lef$", name):
        tech.readLef(os.path.join(macros, name))
design = Design(tech)
design.readDef(def_path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def clock_root(iterm):
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        if net is None:
            return "none"
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [other for other in net.getITerms() if other.isOutputSignal()]
        if len(drivers) != 1:
            return "none"
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if CLOCK_GATE.search(master):
            iterm = inst.findITerm("CLK")
        elif PASS_CELL.search(master):
            iterm = inst.findITerm("A")
        else:
            return "none"
    return "none"


# ------------------------------------------------------------------------------
# Cells by class
# ------------------------------------------------------------------------------
logic_names = []
logic_points = []
cell_area = 0.0
spare_area = 0.0
spares = {kind: [] for kind in KINDS}
spare_rows = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() != "CORE" or PHYSICAL.search(master.getName()):
        continue
    area = master.getWidth() * master.getHeight() / dbu / dbu
    cell_area += area
    name = inst.getName()
    match = SPARE_NAME.match(name)
    if match is None:
        logic_names.append(name)
        logic_points.append(centre(inst))
        continue
    spare_area += area
    kind = match.group(2)
    if kind == "tie":
        continue
    if not KINDS[kind].search(master.getName()):
        fail(f"{name} is a {master.getName()}, not a {kind} cell")
        continue
    x, y = centre(inst)
    clock = clock_root(inst.findITerm("CLK")) if kind == "flop" else ""
    spares[kind].append((name, x, y))
    spare_rows.append({"instance": name, "type": kind, "master": master.getName(),
                       "x_um": f"{x:.2f}", "y_um": f"{y:.2f}",
                       "orient": inst.getOrient(), "clock": clock})

if not logic_points:
    fail("no logic cells in the DEF")
    sys.exit(1)
points = numpy.array(logic_points)
print(f"DEF {def_path}: {len(logic_names)} logic cells, {len(spare_rows)} spares")

# ------------------------------------------------------------------------------
# Distance to the nearest spare of each type
# ------------------------------------------------------------------------------
print(f"{'type':6s} {'count':>6s} {'worst um':>9s}  worst cell (x, y)")
for kind, members in spares.items():
    if not members:
        fail(f"no spare of type {kind}")
        continue
    sites = numpy.array([(x, y) for _, x, y in members])
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        gaps = numpy.hypot(chunk[:, None, 0] - sites[None, :, 0], chunk[:, None, 1] - sites[None, :, 1])
        nearest[start:start + 4096] = gaps.min(axis=1)
    worst = int(nearest.argmax())
    over = int((nearest > LIMIT_UM).sum())
    x, y = points[worst]
    print(f"{kind:6s} {len(members):6d} {nearest[worst]:9.1f}  {logic_names[worst]} ({x:.1f}, {y:.1f})")
    if over:
        fail(f"{over} logic cells lie more than {LIMIT_UM:.0f} um from the nearest {kind} spare "
             f"(worst {nearest[worst]:.1f} um)")

# ------------------------------------------------------------------------------
# Spare area and flop clocks
# ------------------------------------------------------------------------------
share = 100.0 * spare_area / cell_area
print(f"spare area {spare_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area: {share:.2f}%")
if share < SHARE_MIN_PCT:
    fail(f"spare area {share:.2f}% is below {SHARE_MIN_PCT:.1f}%")

flop_clocks = {}
for row in spare_rows:
    if row["type"] == "flop":
        flop_clocks[row["clock"]] = flop_clocks.get(row["clock"], 0) + 1
print("spare flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(flop_clocks.items())))
for clock in CLOCKS:
    if flop_clocks.get(clock, 0) == 0:
        fail(f"no spare flop on {clock}")
for clock in sorted(set(flop_clocks) - set(CLOCKS)):
    fail(f"{flop_clocks[clock]} spare flops clocked from '{clock}'")

# ------------------------------------------------------------------------------
# Spare cell map
# ------------------------------------------------------------------------------
if map_path:
    os.makedirs(os.path.dirname(map_path) or ".", exist_ok=True)
    with open(map_path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["instance", "type", "master", "x_um", "y_um", "orient", "clock"])
        writer.writeheader()
        writer.writerows(sorted(spare_rows, key=lambda row: (int(row["instance"].split("_")[1]), row["type"])))
    print(f"spare map {map_path}")

if failures:
    print(f"SPARES FAIL: {len(failures)} misses")
    sys.exit(1)
print("SPARES PASS")
