#!/usr/bin/env python3
# ==============================================================================
# eco_contacts.py : drop router contacts that double a cell's own contact
# ==============================================================================
# The SET_B pin of the scan flops with an asynchronous set has li1 and met1
# shapes that overlap with a contact inside the cell that the LEF does not
# list. Where the router lands a contact of its own on that li1 beside it, the
# two merge into one contact longer than the kit allows (rule ct.1_b). The
# route's met1 already ends on the pin's met1 there, so the contact is dropped
# and the route keeps its connection through met1. The contact's met1 pad
# stays as a patch, because a bare 0.14 um line end there breaks met1's
# end-of-line spacing.
#
# Usage: eco_contacts.py DEF CELL_LEF   (the DEF is rewritten in place)

import re
import sys

MASTER = re.compile(r"sky130_fd_sc_hd__sdfstp_\d+$")
PIN = "SET_B"
VIA = "L1M1_PR"
VIA_MET1 = "RECT ( -145 -115 145 115 )"


# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------
def read_pin_shapes(lef_path):
    """met1 rectangles of PIN and the size, for each matching master."""
    shapes = {}
    master = None
    in_pin = False
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and MASTER.match(words[1]):
                master = words[1]
                shapes[master] = {"size": None, "rects": []}
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif master and words[0] == "SIZE":
                shapes[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                in_pin = words[1] == PIN
            elif master and in_pin and words[0] == "END" and len(words) > 1 and words[1] == PIN:
                in_pin = False
            elif master and in_pin and words[0] == "LAYER":
                layer = words[1]
            elif master and in_pin and words[0] == "RECT" and layer == "met1":
                shapes[master]["rects"].append(tuple(float(value) for value in words[1:5]))
    return shapes


def place(rect, size, x, y, orient):
    """A cell rectangle in die coordinates (microns)."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orient in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    if orient not in ("N", "FN", "FS", "S"):
        raise ValueError(f"orientation {orient} is not handled")
    return (x + x0, y + y0, x + x1, y + y1)


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
def main():
    def_path, lef_path = sys.argv[1], sys.argv[2]
    shapes = read_pin_shapes(lef_path)
    if not shapes:
        sys.exit(f"eco_contacts: no {MASTER.pattern} cell in {lef_path}")

    with open(def_path) as handle:
        lines = handle.read().split("\n")

    units = 1000.0
    components = {}
    section = None
    current = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("END COMPONENTS"):
            section = None
        if section == "components":
            header = re.match(r"\s*- (\S+) (\S+)", line)
            if header:
                current = (header.group(1), header.group(2))
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed and current:
                name, master = current
                if master in shapes:
                    components[name] = (master, int(placed.group(1)) / units,
                                        int(placed.group(2)) / units, placed.group(3))
                current = None

    # Pins of each net that are a matching cell's SET_B
    dropped = []
    output = []
    in_nets = False
    net_pins = []
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets:
            if re.match(r"\s*- \S+", line):
                net_pins = []
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if pin == PIN and instance in components:
                    net_pins.append(instance)
            contact = re.match(r"(\s*)NEW li1 \( (\d+) (\d+) \) " + VIA + r"( ;)?\s*$", line)
            if contact and net_pins:
                x = int(contact.group(2)) / units
                y = int(contact.group(3)) / units
                for instance in net_pins:
                    master, cx, cy, orient = components[instance]
                    hit = any(x0 <= x <= x1 and y0 <= y <= y1
                              for x0, y0, x1, y1 in
                              (place(rect, shapes[master]["size"], cx, cy, orient)
                               for rect in shapes[master]["rects"]))
                    if hit:
                        dropped.append((instance, x, y))
                        ending = " ;" if contact.group(4) else ""
                        output.append(f"{contact.group(1)}NEW met1 ( {contact.group(2)} {contact.group(3)} ) "
                                      f"{VIA_MET1}{ending}")
                        break
                else:
                    output.append(line)
                continue
        output.append(line)

    with open(def_path, "w") as handle:
        handle.write("\n".join(output))

    for instance, x, y in dropped:
        print(f"eco_contacts: dropped the router contact at ({x:.3f}, {y:.3f}) on {instance}/{PIN}")
    print(f"eco_contacts: {len(dropped)} contacts dropped")


if __name__ == "__main__":
    main()
