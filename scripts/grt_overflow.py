#!/usr/bin/env python3
# ==============================================================================
# grt_overflow.py : global route overflow against zero
# ==============================================================================
"""Usage: grt_overflow.py GLOBAL_ROUTE_LOG

Reads the last congestion table of the global route stage's log and fails
when its total overflow is above zero, or when no table can be read.
"""

import re
import sys

TOTAL = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        lines = open(sys.argv[1], errors="replace").read().splitlines()
    except OSError as error:
        print(f"GRT OVERFLOW FAIL cannot read {sys.argv[1]}: {error}")
        return 1

    totals = [TOTAL.match(line.strip()) for line in lines]
    totals = [match for match in totals if match]
    if not totals:
        print(f"GRT OVERFLOW FAIL no congestion table in {sys.argv[1]}")
        return 1

    last = totals[-1]
    overflow = int(last.group(6))
    usage = float(last.group(3))
    print(f"global route: usage {usage:.2f}%, overflow {overflow} "
          f"(horizontal {last.group(4)}, vertical {last.group(5)} at most in one cell)")
    if overflow > 0:
        print(f"GRT OVERFLOW FAIL {overflow} over the adjusted capacity")
        return 1
    print("GRT OVERFLOW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
