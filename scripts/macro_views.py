#!/usr/bin/env python3
# ==============================================================================
# macro_views.py : run-time copies of the log macro's LEF and Liberty
# ==============================================================================
"""Write the copies of the SRAM views that the flow reads.

The LEF copy gives every input pin an ANTENNAGATEAREA, so that the router's
antenna repair protects the nets into the macro. The Liberty copy drops the
0.04 ns max_transition on the address and mask pins, which no cell meets at
the slow corner; the constraints set the transition limit instead.
"""
import argparse
import os
import re
import sys

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
GATE_AREA_UM2 = 0.06
DEFAULT_MAX_TRANSITION_NS = 1.5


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="folder for the copies")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "sky130A/libs.ref/sky130_sram_macros"))
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)

    lef_in = os.path.join(args.kit, "lef", MACRO + ".lef")
    lib_in = os.path.join(args.kit, "lib", MACRO + "_TT_1p8V_25C.lib")
    lef, lef_pins = antenna_lef(open(lef_in).read())
    lib, lib_pins = relaxed_liberty(open(lib_in).read())
    if lef_pins != 57 or lib_pins == 0:
        sys.exit(f"macro_views: unexpected views ({lef_pins} input pins, {lib_pins} limits)")

    open(os.path.join(args.output, MACRO + ".lef"), "w").write(lef)
    open(os.path.join(args.output, MACRO + ".lib"), "w").write(lib)
    print(f"macro_views: {lef_pins} input pins with antenna area, {lib_pins} transition limits dropped")


if __name__ == "__main__":
    main()
