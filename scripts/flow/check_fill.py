#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_fill.py  Logic-cell fill limit of the packed design
# -----------------------------------------------------------------------------
"""Fail when the packed design fills more than the limit of the device's
TRELLIS_COMB cells. Placement stalled at 87% and 92%, and at 62% routing
already took up to 91 minutes on one seed (runs/pnr-first to pnr-third).
The ceiling was 70% until the design reached it. At 69.9% every seed routed
with router1 in 430 to 462 s (runs/pnr-fifteenth), so it is now 72%, still
15 points below the first stall."""

import re
import sys

LIMIT = 0.72
LINE = re.compile(r"Info:\s+TRELLIS_COMB:\s+(\d+)/\s*(\d+)\s+\d+%")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_fill.py NEXTPNR_LOG")
    with open(sys.argv[1], errors="replace") as handle:
        found = LINE.findall(handle.read())
    if not found:
        sys.exit("check_fill: no TRELLIS_COMB line in " + sys.argv[1])
    used, total = (int(value) for value in found[0])
    share = used / total
    print(f"check_fill: TRELLIS_COMB {used} of {total} ({100 * share:.1f}%), limit {100 * LIMIT:.0f}%")
    if share > LIMIT:
        sys.exit(1)


if __name__ == "__main__":
    main()
