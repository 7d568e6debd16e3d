#!/usr/bin/env python3
# ==============================================================================
# logic_area.py : area that the placed logic spreads over
# ==============================================================================
"""Usage: logic_area.py DEF [--bin UM]

Counts the square bins of the core that hold at least one logic cell of a
placed DEF (taps, fill, decap, diodes and spare clusters aside) and prints
their total area, the area that spare cells must cover.
"""

import argparse
import re
import sys

from def_reader import PHYSICAL, SPARE_NAME, DefError, read_def

TIE_NAME = re.compile(r"^spare_\d+_tie$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--bin", type=float, default=30.0, help="bin edge in um")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
    except (OSError, DefError) as error:
        print(f"LOGIC AREA FAIL {error}")
        return 1

    step = args.bin * layout.units
    bins = set()
    cells = 0
    for component in layout.components.values():
        if PHYSICAL.search(component.master) or "sram" in component.master:
            continue
        if SPARE_NAME.match(component.name) or TIE_NAME.match(component.name):
            continue
        bins.add((int(component.x // step), int(component.y // step)))
        cells += 1
    if cells == 0:
        print("LOGIC AREA FAIL no logic cells")
        return 1
    area = len(bins) * args.bin * args.bin / 1e6
    print(f"{cells} logic cells in {len(bins)} bins of {args.bin:g} um: {area:.3f} mm2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
