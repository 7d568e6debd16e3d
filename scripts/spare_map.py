#!/usr/bin/env python3
# ==============================================================================
# spare_map.py : spare cell map of a respin revision
# ==============================================================================
"""Write the spare cell map of a revision, with the change that uses each spare.

    spare_map.py --base BASE.def --out MAP.csv CHANGE=DEF [CHANGE=DEF ...]

The steps are the layouts after each change, in the order applied; the last
one is the revision mapped. A spare is used once an input leaves its tie net
or its output drives a net, and belongs to the change that first rewired it.
"""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import DefError, read_def, spare_kind, tie_net  # noqa: E402

PASS_CELL = re.compile(r"__(buf|clkbuf|bufbuf|clkdlybuf\w*|dlygate\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CELL_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "sky130hd", "lef", "sky130_fd_sc_hd_merged.lef")
COLUMNS = ["instance", "type", "master", "x_um", "y_um", "orient", "clock", "clock_net",
           "used", "change", "connections"]


def read_cells(path):
    """Size and output pins of each cell in a LEF."""
    cells = {}
    name = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": None, "outputs": set()}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                cells[name]["outputs"].add(pin)
    return cells


def clock_root(layout, net):
    """The port that a clock net comes from, through buffers, inverters and gates."""
    for _ in range(64):
        if net is None:
            return "none"
        members = layout.nets.get(net, [])
        for instance, pin in members:
            if instance == "PIN":
                return pin
        drivers = [(instance, pin) for instance, pin in members
                   if pin in ("X", "Y", "GCLK") and instance in layout.components]
        if len(drivers) != 1:
            return "none"
        instance = drivers[0][0]
        master = layout.components[instance].master
        if CLOCK_GATE.search(master):
            net = layout.connections(instance).get("CLK")
        elif PASS_CELL.search(master):
            net = layout.connections(instance).get("A")
        else:
            return "none"
    return "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", default=CELL_LEF)
    parser.add_argument("steps", nargs="+", metavar="CHANGE=DEF")
    options = parser.parse_args()

    try:
        cells = read_cells(options.lef)
        base = read_def(options.base)
        steps = []
        for step in options.steps:
            change, _, path = step.partition("=")
            if not change or not path:
                raise DefError(f"'{step}' is not CHANGE=DEF")
            steps.append((change, read_def(path)))
    except (OSError, DefError) as error:
        print(f"SPARE MAP FAIL: cannot read the inputs ({error})")
        sys.exit(1)
    revision = steps[-1][1]

    rows = []
    missing = []
    for name in sorted(base.components):
        kind = spare_kind(name)
        if kind is None:
            continue
        component = revision.components.get(name)
        if component is None:
            missing.append(name)
            continue
        cell = cells.get(component.master)
        if cell is None or cell["size"] is None:
            print(f"SPARE MAP FAIL: {component.master} of {name} is not in {options.lef}")
            sys.exit(1)

        # Use and the change that made it
        connections = revision.connections(name)
        tie = tie_net(name)
        used = any(net != tie for pin, net in connections.items()
                   if pin not in cell["outputs"] and pin != "CLK") \
            or any(pin in cell["outputs"] for pin in connections)
        changes = []
        before = base
        for change, layout in steps:
            if layout.connections(name) != before.connections(name):
                changes.append(change)
            before = layout

        width, height = cell["size"]
        clock_net = connections.get("CLK", "") if kind == "flop" else ""
        rows.append({
            "instance": name,
            "type": kind,
            "master": component.master,
            "x_um": f"{component.x / revision.units + width / 2:.2f}",
            "y_um": f"{component.y / revision.units + height / 2:.2f}",
            "orient": component.orient,
            "clock": clock_root(revision, clock_net) if clock_net else "",
            "clock_net": clock_net,
            "used": "yes" if used else "no",
            "change": " ".join(changes),
            "connections": " ".join(f"{pin}={net}" for pin, net in sorted(connections.items())) if used else "",
        })

    if missing:
        print(f"SPARE MAP FAIL: {len(missing)} spares of the base are not in the revision, "
              f"first {', '.join(missing[:5])}")
        sys.exit(1)
    if not rows:
        print(f"SPARE MAP FAIL: no spare cells in {options.base}")
        sys.exit(1)

    rows.sort(key=lambda row: (int(row["instance"].split("_")[1]), row["type"]))
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)

    # Summary by change and type
    print(f"layout after change {steps[-1][0]}: {len(rows)} spares, {sum(row['used'] == 'yes' for row in rows)} used")
    for change, _ in steps:
        mine = [row for row in rows if change in row["change"].split()]
        kinds = {}
        for row in mine:
            kinds[row["type"]] = kinds.get(row["type"], 0) + 1
        print(f"change {change}: {len(mine)} spares rewired"
              + (" (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")" if kinds else ""))
    unclocked = [row["instance"] for row in rows if row["type"] == "flop" and row["clock"] not in ("clk", "pclk")]
    if unclocked:
        print(f"note: {len(unclocked)} spare flops reach neither clk nor pclk, first {', '.join(unclocked[:5])}")
    print(f"spare map {options.out}")


if __name__ == "__main__":
    main()
