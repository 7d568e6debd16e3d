#!/usr/bin/env python3
# ==============================================================================
# gds_cell_moved.py : GDS copy with one standard cell moved
# ==============================================================================
"""Write a copy of a block GDS in which one NAND2 cell sits one site to the right.

    gds_cell_moved.py BASE.gds OUT.gds
"""
import sys

import klayout.db as kdb

MASTER = "sky130_fd_sc_hd__nand2_1"
SITE_UM = 0.46


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[2].strip())
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cells()[0]
    master = layout.cell(MASTER)
    if master is None:
        sys.exit(f"gds_cell_moved: no {MASTER} in {sys.argv[1]}")

    # The lowest, then leftmost, instance, so the same cell is moved each time
    instances = [instance for instance in top.each_inst() if instance.cell_index == master.cell_index()]
    if not instances:
        sys.exit(f"gds_cell_moved: {top.name} places no {MASTER}")
    chosen = min(instances, key=lambda instance: (instance.dcplx_trans.disp.y, instance.dcplx_trans.disp.x))
    before = chosen.dcplx_trans.disp
    chosen.transform(kdb.DCplxTrans(kdb.DVector(SITE_UM, 0)))
    layout.write(sys.argv[2])
    print(f"gds_cell_moved: {MASTER} at ({before.x:.3f}, {before.y:.3f}) moved by {SITE_UM} um")


if __name__ == "__main__":
    main()
