#!/usr/bin/env python3
# ==============================================================================
# stream_tech.py : KLayout technology copy for streaming the block
# ==============================================================================
"""Copy a KLayout technology file with the block's stream settings.

The DEF reader names fill shapes LAYER.FILL, and without an entry in the
layer table they land on wrong layers. Placement blockages and regions have
no layer in the kit, so they are not streamed at all.
"""
import re
import sys

# sky130 fill layers, GDS layer/datatype
FILL_LAYERS = {
    "met1": "36/28",
    "met2": "41/28",
    "met3": "34/28",
    "met4": "51/28",
    "met5": "59/28",
}

SWITCHED_OFF = ("produce-placement-blockages", "produce-regions")


def stream_settings(text):
    entries = "".join(f";'{name}.FILL : {number}'" for name, number in FILL_LAYERS.items())
    pattern = re.compile(r"(<layer-map>layer_map\([^<]*'met1\.drawing : [^<]*?)(\)</layer-map>)")
    text, tables = pattern.subn(lambda match: match.group(1) + entries + match.group(2), text)
    switches = 0
    for tag in SWITCHED_OFF:
        text, count = re.subn(f"<{tag}>true</{tag}>", f"<{tag}>false</{tag}>", text)
        switches += count
    return text, tables, switches


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: stream_tech.py STOCK.lyt COPY.lyt")
    text, tables, switches = stream_settings(open(sys.argv[1]).read())
    if tables != 1 or switches != len(SWITCHED_OFF):
        sys.exit(f"stream_tech: expected one layer table with met1 and {len(SWITCHED_OFF)} switches, "
                 f"found {tables} and {switches}")
    open(sys.argv[2], "w").write(text)
    print(f"stream_tech: {len(FILL_LAYERS)} fill layers mapped, {switches} extra layers left out")


if __name__ == "__main__":
    main()
