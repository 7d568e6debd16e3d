#!/usr/bin/env python3
# ==============================================================================
# net_picture.py : PNG of one routed net beside the macros, from DEF files
# ==============================================================================
"""Draw one net's routed wires, by layer, with the macro outlines around it.

Each DEF given is drawn as one band, the first at the top, so that two
routes of the same net can be compared. Only the ROUTED wire segments of the
net are drawn (not vias or pin shapes); macros are drawn as outlines.

    net_picture.py NET X0 Y0 X1 Y1 OUT.png LABEL=FILE.def [LABEL=FILE.def ...]

Coordinates are in microns. Runs under a Python that has the klayout module.
"""
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layer colours and the wire widths of the kit's routing layers, in um
LAYERS = {
    "met1": (0x0000ff, 0.14),
    "met2": (0xff00ff, 0.14),
    "met3": (0x00b000, 0.30),
    "met4": (0xff8000, 0.30),
    "met5": (0xff0000, 1.60),
}
MACRO_COLOUR = 0x808080


def read_def(path, net):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    comps = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    macros = [(float(x) / units, float(y) / units) for x, y in
              re.findall(r"sky130_sram_\S+ \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", comps)]
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    start = re.search(r"\n\s*- " + re.escape(net) + r" ", nets)
    if not start:
        sys.exit(f"net_picture: {net} not in {path}")
    end = nets.index(";\n", start.end())
    body = nets[start.end():end]
    segments = []
    for layer, x0, y0, x1, y1 in re.findall(
            r"(met\d) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", body):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        segments.append((layer, *(float(v) / units for v in (x0, y0, x1, y1))))
    if not segments:
        sys.exit(f"net_picture: {net} has no wire segments in {path}")
    return macros, segments


def main():
    if len(sys.argv) < 8:
        sys.exit(__doc__)
    net = sys.argv[1]
    x0, y0, x1, y1 = (float(v) for v in sys.argv[2:6])
    out = sys.argv[6]
    bands = [arg.split("=", 1) for arg in sys.argv[7:]]
    macro_size = None

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("net")
    indices = {name: layout.layer(i + 1, 0) for i, name in enumerate(LAYERS)}
    macro_index = layout.layer(100, 0)
    label_index = layout.layer(101, 0)
    height = y1 - y0
    gap = height * 0.15
    for band, (label, path) in enumerate(bands):
        shift = -band * (height + gap)
        macros, segments = read_def(path, net)
        for layer, ax, ay, bx, by in segments:
            if layer not in LAYERS:
                continue
            half = LAYERS[layer][1] / 2
            box = db.DBox(min(ax, bx) - half, min(ay, by) - half + shift,
                          max(ax, bx) + half, max(ay, by) + half + shift)
            top.shapes(indices[layer]).insert(box)
        # The 2 kB macro is 683.1 x 416.54 um; the 1 kB one is narrower
        for mx, my in macros:
            macro_size = macro_size or (683.1, 416.54)
            box = db.DBox(mx, my, mx + macro_size[0], my + macro_size[1]) & db.DBox(x0, y0, x1, y1)
            if not box.empty():
                top.shapes(macro_index).insert(box.moved(0, shift))
        top.shapes(label_index).insert(db.DText(label, x0 + 2, y1 - 8 + shift))
        frame = db.DBox(x0, y0 + shift, x1, y1 + shift)
        top.shapes(label_index).insert(db.DPath([frame.p1, db.DPoint(frame.right, frame.bottom),
                                                 frame.p2, db.DPoint(frame.left, frame.top),
                                                 frame.p1], 0.5))
    legend = "met1 blue, met2 magenta, met3 green, met4 orange, met5 red; SRAM macros grey"
    top.shapes(label_index).insert(db.DText(legend, x0 + 2, y0 - 8 - (len(bands) - 1) * (height + gap)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "3")
    view.set_config("default-text-size", str(height / 10))
    gds = out + ".gds"
    layout.write(gds)
    view.load_layout(gds, True)
    os.remove(gds)
    view.clear_layers()
    for name, (colour, _) in LAYERS.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{list(LAYERS).index(name) + 1}/0"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for source, colour in (("100/0", MACRO_COLOUR), ("101/0", 0x000000)):
        props = lay.LayerPropertiesNode()
        props.source = source
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    total = db.DBox(x0, y0 - (len(bands) - 1) * (height + gap) - 15, x1, y1)
    view.zoom_box(total.enlarged(5, 5))
    width = 1400
    view.save_image(out, width, int(width * total.height() / total.width()) + 40)
    print(f"net_picture: {net} from {len(bands)} layouts written to {out}")


if __name__ == "__main__":
    main()
