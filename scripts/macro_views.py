#!/usr/bin/env python3
# ==============================================================================
# macro_views.py : run-time copies of the macro and cell views
# ==============================================================================
"""Write the copies of the SRAM views that the flow reads.

The LEF copy gives every input pin an ANTENNAGATEAREA, so that the router's
antenna repair protects the nets into the macro. The Liberty copy drops the
0.04 ns max_transition on the address and mask pins, which no cell meets at
the slow corner; the constraints set the transition limit instead.

The cell LEF copy lists a contact of the set flops' SET_B pin that the
layout holds and the kit's LEF leaves out. Without it the router lands a
contact of its own on the same li1 beside it, and the two merge into one
contact longer than the kit allows (rule ct.1_b).
"""
import argparse
import os
import re
import sys

# Log macros of the base and of the 512-entry derivative, with their count
# of input pins
MACROS = {
    "sky130_sram_1kbyte_1rw1r_32x256_8": 57,
    "sky130_sram_2kbyte_1rw1r_32x512_8": 59,
}
GATE_AREA_UM2 = 0.06
DEFAULT_MAX_TRANSITION_NS = 1.5

CELL_LEF = "sky130_fd_sc_hd_merged.lef"
SET_MASTERS = ("sky130_fd_sc_hd__sdfstp_1", "sky130_fd_sc_hd__sdfstp_2", "sky130_fd_sc_hd__sdfstp_4")
SET_PORT_LI1 = "RECT 6.640000 1.445000 7.065000 1.765000 ;"
SET_PORT_MCON = "RECT 6.640000 1.445000 6.810000 1.615000 ;"


def antenna_lef(text):
    pins = 0

    def add_area(match):
        nonlocal pins
        pins += 1
        return match.group(0) + f"      ANTENNAGATEAREA {GATE_AREA_UM2} ;\n"

    text = re.sub(r"(?m)^\s*PIN \S+\n\s*DIRECTION INPUT ;\n", add_area, text)
    return text, pins


def relaxed_liberty(text):
    text, pins = re.subn(r"(?m)^\s*max_transition\s*:\s*[0-9.]+\s*;\n", "", text)
    text = re.sub(r"default_max_transition\s*:\s*[0-9.]+",
                  f"default_max_transition   : {DEFAULT_MAX_TRANSITION_NS}", text)
    return text, pins


def contact_lef(text):
    ports = 0
    for master in SET_MASTERS:
        start = text.index(f"MACRO {master}\n")
        end = text.index(f"END {master}\n", start)
        body = text[start:end]
        pin = body.index("PIN SET_B\n")
        li1 = body.index(SET_PORT_LI1, pin)
        if body.find("END SET_B", pin) < li1:
            continue
        indent = re.search(r"\n(\s*)" + re.escape(SET_PORT_LI1), body).group(1)
        insert = li1 + len(SET_PORT_LI1)
        body = body[:insert] + f"\n{indent[:-2]}LAYER mcon ;\n{indent}{SET_PORT_MCON}" + body[insert:]
        text = text[:start] + body + text[end:]
        ports += 1
    return text, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the copies")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                            "platforms/sky130hd"))
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    for macro, inputs in MACROS.items():
        lef_in = os.path.join(args.kit, "lef", macro + ".lef")
        lib_in = os.path.join(args.kit, "lib", macro + "_TT_1p8V_25C.lib")
        lef, lef_pins = antenna_lef(open(lef_in).read())
        lib, lib_pins = relaxed_liberty(open(lib_in).read())
        if lef_pins != inputs or lib_pins == 0:
            sys.exit(f"macro_views: unexpected views of {macro} ({lef_pins} input pins, {lib_pins} limits)")

        open(os.path.join(args.output, macro + ".lef"), "w").write(lef)
        open(os.path.join(args.output, macro + ".lib"), "w").write(lib)
        print(f"macro_views: {macro}: {lef_pins} input pins with antenna area, {lib_pins} transition limits dropped")

    cells, ports = contact_lef(open(os.path.join(args.platform, "lef", CELL_LEF)).read())
    if ports != len(SET_MASTERS):
        sys.exit(f"macro_views: SET_B contact added to {ports} of {len(SET_MASTERS)} set flops")
    open(os.path.join(args.output, CELL_LEF), "w").write(cells)
    print(f"macro_views: SET_B contact listed in {ports} set flops")


if __name__ == "__main__":
    main()
