#!/usr/bin/env python3
# ==============================================================================
# power_groups.py : sign-off power by group, unit and register
# ==============================================================================
"""Usage: power_groups.py SIGNOFF_DIR DEF [--registers N]

Reads the power check's instance table of one sign-off run and splits it by
group, by unit and by register. A combinational cell counts to the unit of
the nearest register, macro or output port that its output reaches, and a
clock cell to the clock tree. The group totals are held against the run's
report.json, and any difference over 0.01 mW is an error.
"""

import argparse
import collections
import json
import os
import re
import sys

from def_reader import DefError, read_def

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
INDEX = re.compile(r"\[\d+\]")
GROUPS = ("clock", "sequential", "combinational", "macro")


class PowerError(Exception):
    pass


def unit_of(name):
    """Unit of a hierarchical register name, lane indexes folded."""
    if name.startswith("spare_"):
        return "spare cells"
    parts = name.split("$")[0].split(".")
    if len(parts) < 2:
        return "top"
    return INDEX.sub("[*]", ".".join(parts[:-1]).split(".g_register")[0].split(".g_macro")[0])


def register_of(name):
    base = name.split("$")[0]
    return re.sub(r"(\[\*\])+", "[*]", INDEX.sub("[*]", base))


def read_table(folder):
    groups = {}
    path = os.path.join(folder, "power", "clocks.log")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "GROUP" and len(words) == 3:
            groups[words[2]] = words[1]
        elif words[0] not in ("CLOCK", "SCRIPT"):
            raise PowerError(f"unparsed line in {path}: {line[:80]}")
    rows = []
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        handle = open(path)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise PowerError(f"unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise PowerError(f"unparsed line in {path}: {line[:80]}")
            name, cell = fields[0], fields[1]
            values = [float(value) * 1e3 for value in fields[2:]]
            if "sram" in cell:
                group = "macro"
            else:
                group = groups.get(name, "combinational")
            rows.append((name, cell, group, values))
    if not rows:
        raise PowerError(f"{path} has no rows")
    return rows


def attribute(rows, layout):
    """Unit of each combinational cell, by the nearest sink that has one."""
    unit = {}
    driver = {}
    for name, cell, group, _ in rows:
        if group in ("sequential", "macro"):
            unit[name] = unit_of(name)
        elif group == "clock":
            unit[name] = "clock tree"
    nets = {}
    for net, members in layout.nets.items():
        nets[net] = [(instance.replace("\\", ""), pin) for instance, pin in members]
    inputs = collections.defaultdict(list)
    for net, members in nets.items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[net] = instance
            else:
                inputs[instance].append(net)
    frontier = collections.deque()
    for net, members in nets.items():
        source = driver.get(net)
        if source is None or source in unit:
            continue
        for instance, pin in members:
            if instance == "PIN":
                unit[source] = "output ports"
                frontier.append(source)
                break
            if instance in unit and pin not in OUTPUT_PINS and instance != source:
                unit[source] = unit[instance]
                frontier.append(source)
                break
    while frontier:
        instance = frontier.popleft()
        for net in inputs[instance]:
            source = driver.get(net)
            if source is not None and source not in unit:
                unit[source] = unit[instance]
                frontier.append(source)
    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("def_file")
    parser.add_argument("--registers", type=int, default=20)
    args = parser.parse_args()
    try:
        report = json.load(open(os.path.join(args.signoff_dir, "report.json")))
        figures = report["figures"]
        rows = read_table(args.signoff_dir)
        layout = read_def(args.def_file)
    except (OSError, KeyError, ValueError, PowerError, DefError) as error:
        print(f"POWER GROUPS FAIL {error}")
        return 1

    totals = {group: [0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for _, _, group, values in rows:
        for index in range(4):
            totals[group][index] += values[index]
    adder = figures["macro_power_mw"] - totals["macro"][3]
    for group in GROUPS:
        measured = totals[group][3] + (adder if group == "macro" else 0.0)
        if abs(measured - figures[f"{group}_power_mw"]) > 0.01:
            print(f"POWER GROUPS FAIL {group}: {measured:.3f} mW here, {figures[group + '_power_mw']:.3f} in report.json")
            return 1

    print(f"Power of {report['name']}: {figures['power_mw']:.2f} mW, of which {adder:.2f} mW is the fixed macro adder")
    print()
    print(f"{'group':<16}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for group in GROUPS:
        internal, switching, leakage, total = totals[group]
        print(f"{group:<16}{internal:>10.2f}{switching:>11.2f}{leakage:>9.3f}{total:>9.2f}")
    print(f"{'macro adder':<16}{'':>10}{'':>11}{'':>9}{adder:>9.2f}")
    print()

    unit = attribute(rows, layout)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, _, group, values in rows:
        if group == "combinational" and values[3] == 0.0 and name not in unit:
            continue
        by_unit[unit.get(name, "unattributed")][group] += values[3]
    print(f"{'unit':<34}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'total':>9}")
    for name, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        total = sum(parts.values())
        if total < 0.05:
            continue
        print(f"{name:<34}" + "".join(f"{parts[group]:>15.2f}" for group in GROUPS) + f"{total:>9.2f}")
    print()

    registers = collections.defaultdict(lambda: [0, 0.0])
    for name, _, group, values in rows:
        if group == "sequential":
            entry = registers[register_of(name)]
            entry[0] += 1
            entry[1] += values[3]
    print(f"{'register':<52}{'flops':>6}{'mW':>8}{'uW/flop':>9}")
    for name, (count, total) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.registers]:
        print(f"{name:<52}{count:>6}{total:>8.3f}{total / count * 1e3:>9.2f}")
    print()

    cells = collections.defaultdict(lambda: [0, 0.0])
    for _, cell, group, values in rows:
        if group == "clock":
            entry = cells[cell.replace("sky130_fd_sc_hd__", "")]
            entry[0] += 1
            entry[1] += values[3]
    print(f"{'clock cell':<24}{'count':>6}{'mW':>8}")
    for cell, (count, total) in sorted(cells.items(), key=lambda item: -item[1][1]):
        print(f"{cell:<24}{count:>6}{total:>8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
