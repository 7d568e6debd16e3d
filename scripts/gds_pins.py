#!/usr/bin/env python3
# ==============================================================================
# gds_pins.py : block pins copied onto the drawing layers
# ==============================================================================
"""Copy the top cell's pin shapes of each metal to its drawing datatype.

The stream puts the block's pins on datatype 16 only, and a top level that
reads the GDS can stop its wires short of shapes that are not metal.
"""
import sys

import klayout.db as kdb

# sky130 metals: GDS layer, pin datatype, drawing datatype
METALS = {
    "li1": (67, 16, 20),
    "met1": (68, 16, 20),
    "met2": (69, 16, 20),
    "met3": (70, 16, 20),
    "met4": (71, 16, 20),
    "met5": (72, 16, 20),
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_pins.py IN.gds OUT.gds")
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: expected one top cell, found {len(tops)}")
    top = tops[0]

    copied = 0
    for name, (number, pin, drawing) in METALS.items():
        pin_index = layout.find_layer(number, pin)
        if pin_index is None:
            continue
        drawing_index = layout.layer(number, drawing)
        shapes = top.shapes(pin_index)
        copied += shapes.size()
        top.shapes(drawing_index).insert(shapes)
    if copied == 0:
        sys.exit(f"gds_pins: no pin shapes in {top.name}")

    layout.write(sys.argv[2])
    print(f"gds_pins: {copied} pin shapes of {top.name} copied to the drawing layers")


if __name__ == "__main__":
    main()
