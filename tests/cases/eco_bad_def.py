#!/usr/bin/env python3
# ==============================================================================
# eco_bad_def.py : respin DEFs that break the cell and gate targets
# ==============================================================================
"""Write a copy of a DEF with one fault.

    eco_bad_def.py moved|added|over BASE.def OUT.def

moved: spare_0_nand one site to the right. added: an inverter beside
spare_0_inv. over: the inputs of thirty spare inverters taken off their tie
nets, one more than a change may use.
"""
import re
import sys

SITE = 460
OVER = 30


def moved(text):
    pattern = re.compile(r"^(\s*- spare_0_nand \S+ \+ PLACED \( )(\d+)( \d+ \))", re.M)
    return pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + SITE}{match.group(3)}", text, 1)


def added(text):
    match = re.search(r"^(\s*)- spare_0_inv (\S+) \+ PLACED \( (\d+) (\d+) \) (\S+) ;", text, re.M)
    if match is None:
        return text, 0
    indent, master, x, y, orient = match.groups()
    extra = f"{indent}- eco_extra_inv {master} + PLACED ( {x} {y} ) {orient} ;\n"
    text = text[:match.start()] + extra + text[match.start():]
    return re.subn(r"^COMPONENTS (\d+) ;", lambda count: f"COMPONENTS {int(count.group(1)) + 1} ;", text, 1, re.M)


def over(text):
    taken = 0
    for cluster in range(OVER * 4):
        text, count = re.subn(rf" \( spare_{cluster}_inv A \)", "", text, 1)
        if count == 0:
            continue
        nets = re.search(r"^END NETS", text, re.M)
        text = text[:nets.start()] + f"    - eco_extra_{cluster} ( spare_{cluster}_inv A ) + USE SIGNAL ;\n" + text[nets.start():]
        taken += 1
        if taken == OVER:
            break
    if taken < OVER:
        return text, 0
    return re.subn(r"^NETS (\d+) ;", lambda count: f"NETS {int(count.group(1)) + OVER} ;", text, 1, re.M)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("moved", "added", "over"):
        sys.exit(__doc__.strip().splitlines()[2].strip())
    text = open(sys.argv[2]).read()
    text, count = {"moved": moved, "added": added, "over": over}[sys.argv[1]](text)
    if count == 0:
        sys.exit(f"eco_bad_def: case {sys.argv[1]} matches nothing in {sys.argv[2]}")
    with open(sys.argv[3], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
