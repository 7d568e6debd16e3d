#!/usr/bin/env python3
# ==============================================================================
# eco_gates.py : cells and spare gates of a metal-only change
# ==============================================================================
"""Compare respin DEFs with the base DEF.

    eco_gates.py [--targets TOML] --base BASE.def CHANGE=DEF [CHANGE=DEF ...]

Each CHANGE=DEF is the layout after that change, in the order in which the
changes are applied, so that each change's spares are counted against the
layout before it. Exits 1 on a miss.
"""
import argparse
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_reader import PHYSICAL, DefError, read_def, spare_kind  # noqa: E402

failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def micron(layout, value):
    return f"{value / layout.units:.3f}"


# ------------------------------------------------------------------------------
# Cells against the base
# ------------------------------------------------------------------------------
def compare_cells(base, revision, change, targets):
    added = sorted(set(revision.components) - set(base.components))
    removed = sorted(set(base.components) - set(revision.components))

    # Fill, tap and decap cells carry no function: one renamed in place is
    # the same mask shape and is not counted as added or removed.
    free = {}
    for name in removed:
        component = base.components[name]
        if PHYSICAL.search(component.master):
            free.setdefault(component.place(), []).append(name)
    renamed = 0
    for name in list(added):
        place = revision.components[name].place()
        if free.get(place):
            removed.remove(free[place].pop())
            added.remove(name)
            renamed += 1

    moved = []
    for name in sorted(set(base.components) & set(revision.components)):
        before = base.components[name]
        after = revision.components[name]
        if before.place() != after.place():
            moved.append((name, before, after))

    print(f"change {change}: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved or changed"
          + (f", {renamed} physical cells renamed in place" if renamed else ""))
    for name in added[:20]:
        component = revision.components[name]
        print(f"  added   {name} {component.master} at ({micron(revision, component.x)}, "
              f"{micron(revision, component.y)}) {component.orient}")
    for name in removed[:20]:
        print(f"  removed {name} {base.components[name].master}")
    for name, before, after in moved[:20]:
        print(f"  moved   {name} {before.master} ({micron(base, before.x)}, {micron(base, before.y)}) "
              f"{before.orient} -> {after.master} ({micron(revision, after.x)}, {micron(revision, after.y)}) "
              f"{after.orient}")
    limits = targets["cells"]
    for label, found in (("added", added), ("removed", removed), ("moved", moved)):
        if len(found) > limits[label]:
            fail(f"change {change}: {len(found)} cells {label}, at most {limits[label]} allowed")


# ------------------------------------------------------------------------------
# Rewired cells against the layout before the change
# ------------------------------------------------------------------------------
def compare_connections(before, after, change, targets):
    spares = []
    others = 0
    for name in sorted(set(before.components) & set(after.components)):
        old = before.connections(name)
        new = after.connections(name)
        if old == new:
            continue
        if spare_kind(name):
            spares.append((name, old, new))
        else:
            others += 1

    limit = targets["change"]["gates_under"]
    print(f"change {change}: {len(spares)} spare gates rewired (must be under {limit}), "
          f"{others} other cells rewired")
    for name, old, new in spares:
        pins = sorted(set(old) | set(new))
        edits = ", ".join(f"{pin} {old.get(pin, '-')} -> {new.get(pin, '-')}"
                          for pin in pins if old.get(pin) != new.get(pin))
        print(f"  {name}: {edits}")
    if len(spares) >= limit:
        fail(f"change {change}: {len(spares)} spare gates, not under {limit}")
    if not spares:
        print(f"  note: change {change} rewires no spare")

    # Nets whose pins changed, which the router takes up again
    nets = sorted(name for name in set(before.nets) | set(after.nets)
                  if sorted(before.nets.get(name, [])) != sorted(after.nets.get(name, [])))
    print(f"change {change}: {len(nets)} nets with changed pins: {' '.join(nets)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--targets", default="signoff/vru_respin.targets.toml")
    parser.add_argument("--base", required=True)
    parser.add_argument("steps", nargs="+", metavar="CHANGE=DEF")
    options = parser.parse_args()

    steps = []
    for step in options.steps:
        change, _, path = step.partition("=")
        if not change or not path:
            sys.exit(f"eco_gates: '{step}' is not CHANGE=DEF")
        steps.append((change, path))

    try:
        with open(options.targets, "rb") as handle:
            targets = tomllib.load(handle)
        base = read_def(options.base)
        print(f"base {options.base}: {len(base.components)} cells, {len(base.nets)} nets")
        layouts = []
        for change, path in steps:
            layout = read_def(path)
            print(f"change {change}: {path}, {len(layout.components)} cells, {len(layout.nets)} nets")
            layouts.append((change, layout))
    except (OSError, KeyError, tomllib.TOMLDecodeError, DefError) as error:
        print(f"GATES FAIL: cannot read the inputs ({error})")
        sys.exit(1)

    before = base
    for change, layout in layouts:
        if (layout.design, layout.units) != (base.design, base.units):
            fail(f"change {change}: design {layout.design} at {layout.units} units per um, "
                 f"base {base.design} at {base.units}")
        compare_cells(base, layout, change, targets)
        compare_connections(before, layout, change, targets)
        before = layout

    if failures:
        print(f"GATES FAIL: {len(failures)} misses")
        sys.exit(1)
    print("GATES PASS")


if __name__ == "__main__":
    main()
