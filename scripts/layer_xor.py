#!/usr/bin/env python3
# ==============================================================================
# layer_xor.py : XOR of the layers at li1 and below
# ==============================================================================
"""XOR a respin GDS against the base GDS on every layer at li1 and below.

    layer_xor.py [--targets TOML] [--lyp FILE] [--threads N] BASE.gds REVISION.gds

Prints XOR PASS only when no compared layer differs; exits 1 otherwise.
"""
import argparse
import os
import re
import sys
import tomllib

import klayout.db as kdb

# The kit's layer properties list the layers in process order, from the wells
# up to li1 and then mcon and the metals. Front-end layers kept further down
# the file (high voltage, marker and mask-derivation layers) join by name.
FIRST_ABOVE_LI1 = "mcon"
NOT_MASKS = {"prBoundary"}
FRONT_END_ELSEWHERE = {
    "hvi", "hvntm", "areaid", "cfom", "cp1m", "cnwm", "cdnm", "clvtnm", "chvtpm", "chvtrm",
    "ctunm", "conom", "cnsdm", "cpsdm", "cntm", "chvntm", "cldntm", "clvom", "cli1m", "clicm1", "cnpc",
}
TILE_UM = 250.0


def front_end_layers(lyp_path):
    """Name, layer and datatype of each layer at li1 and below, in the kit's order."""
    text = open(lyp_path).read()
    layers = []
    seen = set()
    below = True
    for properties in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", properties)
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", properties)
        if name is None or source is None:
            continue
        label = name.group(1).split(" - ")[0].strip()
        family = label.split(".")[0]
        if family == FIRST_ABOVE_LI1:
            below = False
        number = (int(source.group(1)), int(source.group(2)))
        if family in NOT_MASKS:
            continue
        if (below or family in FRONT_END_ELSEWHERE) and number not in seen:
            layers.append((label, number))
            seen.add(number)
    return layers


def read_top(path):
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


def drawn(layout, top, number):
    index = layout.find_layer(*number)
    if index is None:
        return False
    return not top.begin_shapes_rec(index).at_end()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--targets", default="signoff/vru_respin.targets.toml")
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("base")
    parser.add_argument("revision")
    options = parser.parse_args()

    # Inputs
    try:
        with open(options.targets, "rb") as handle:
            required = set(tomllib.load(handle)["xor"]["required"])
        layers = front_end_layers(options.lyp)
        for path in (options.base, options.revision):
            if not os.path.isfile(path):
                raise FileNotFoundError(f"no GDS at {path}")
        base, base_top = read_top(options.base)
        revision, revision_top = read_top(options.revision)
    except (OSError, KeyError, ValueError, RuntimeError, tomllib.TOMLDecodeError) as error:
        print(f"XOR FAIL: cannot read the inputs ({error})")
        sys.exit(1)
    if not layers:
        print(f"XOR FAIL: no layers at li1 and below in {options.lyp}")
        sys.exit(1)
    unknown = required - {label for label, _ in layers}
    if unknown:
        print(f"XOR FAIL: required layers {', '.join(sorted(unknown))} are not in {options.lyp}")
        sys.exit(1)

    failures = []
    print(f"base {options.base}: top cell {base_top.name}")
    print(f"revision {options.revision}: top cell {revision_top.name}")
    if base_top.name != revision_top.name:
        failures.append(f"top cells differ: {base_top.name} and {revision_top.name}")
    if abs(base.dbu - revision.dbu) > 1e-12:
        failures.append(f"database units differ: {base.dbu} and {revision.dbu}")
        print("XOR FAIL: " + failures[-1])
        sys.exit(1)

    # Layers drawn in either file
    compared = []
    undrawn = []
    for label, number in layers:
        in_base = drawn(base, base_top, number)
        in_revision = drawn(revision, revision_top, number)
        if label in required and not (in_base and in_revision):
            where = " and ".join(name for name, present in (("base", in_base), ("revision", in_revision))
                                 if not present)
            failures.append(f"layer {label} {number[0]}/{number[1]} is missing from the {where} GDS")
        if in_base or in_revision:
            compared.append((label, number))
        else:
            undrawn.append(label)
    if not compared:
        failures.append("no layer at li1 or below is drawn in either file")

    # Flat XOR in tiles
    processor = kdb.TilingProcessor()
    processor.dbu = base.dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = options.threads
    results = []
    for position, (label, number) in enumerate(compared):
        processor.input(f"a{position}", base, base_top.cell_index(), base.layer(*number))
        processor.input(f"b{position}", revision, revision_top.cell_index(), revision.layer(*number))
        region = kdb.Region()
        processor.output(f"o{position}", region)
        processor.queue(f"_output(o{position}, a{position} ^ b{position})")
        results.append(region)
    if compared:
        processor.execute("layer XOR")

    print(f"{'layer':22s} {'gds':>7s} {'differences':>11s} {'area um2':>10s}")
    for (label, number), region in zip(compared, results):
        region.merge()
        count = region.count()
        area = region.area() * base.dbu * base.dbu
        print(f"{label:22s} {number[0]:>3d}/{number[1]:<3d} {count:11d} {area:10.3f}")
        if count:
            box = region.bbox().to_dtype(base.dbu)
            failures.append(f"layer {label} {number[0]}/{number[1]} differs in {count} places, "
                            f"all within ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
    drawing = [label for label in undrawn if label.endswith(".drawing")]
    print(f"not drawn in either file: {len(undrawn)} layers, the drawing ones "
          + (", ".join(drawing) if drawing else "none"))

    for failure in failures:
        print("FAIL", failure)
    if failures:
        print(f"XOR FAIL: {len(failures)} misses")
        sys.exit(1)
    print(f"XOR PASS: {len(compared)} layers at li1 and below equal")


if __name__ == "__main__":
    main()
