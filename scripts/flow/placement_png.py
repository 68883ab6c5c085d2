#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# placement_png.py  Placement picture coloured by unit
# -----------------------------------------------------------------------------
"""Draw the placed cells listed by dump_placement.py ("cell bel" per line) as
a small PNG, one pixel block per tile, coloured by the unit that holds most of the
tile's cells. The unit is taken from the top-level instance name that
begins the flattened cell name."""

import argparse
import collections
import re
import struct
import sys
import zlib

# ----------------------------------------------------------------------------
# Units and colours
# ----------------------------------------------------------------------------
UNITS = [
    ("receivers",  re.compile(r"^\\?(tiles\[|receiver_counters\.)"), (230, 80, 60)),
    ("correction", re.compile(r"^\\?groups\["),                  (240, 170, 40)),
    ("builder",    re.compile(r"^\\?builder\."),                 (60, 160, 80)),
    ("estimator",  re.compile(r"^\\?lanes\."),                   (60, 110, 220)),
    ("pce",        re.compile(r"^\\?(position|join_results)\."), (150, 80, 200)),
    ("output",     re.compile(r"^\\?output_path\."),             (40, 190, 200)),
    ("control",    re.compile(r"^\\?(registers|clocks)\."),      (120, 120, 120)),
]
OTHER = (200, 200, 200)
EMPTY = (255, 255, 255)
BEL = re.compile(r"X(\d+)/Y(\d+)/")
SCALE = 6


def unit_of(name):
    for unit, pattern, _ in UNITS:
        if pattern.search(name):
            return unit
    return "other"


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placement", help="placement list from dump_placement.py")
    parser.add_argument("png")
    args = parser.parse_args()

    tiles = collections.defaultdict(collections.Counter)
    placed = 0
    with open(args.placement) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit("placement_png: unparsed line: " + line.strip())
            match = BEL.match(fields[1])
            if not match:
                continue
            placed += 1
            tiles[(int(match.group(1)), int(match.group(2)))][unit_of(fields[0])] += 1
    if placed == 0:
        sys.exit("placement_png: no placed cell in " + args.placement)

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    colours = {unit: colour for unit, _, colour in UNITS}
    colours["other"] = OTHER
    grid = [[EMPTY] * width for _ in range(height)]
    for (x, y), counts in tiles.items():
        grid[y][x] = colours[counts.most_common(1)[0][0]]

    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            row.extend(grid[y][x] * SCALE)
        for _ in range(SCALE):
            rows.append(row)
    write_png(args.png, width * SCALE, height * SCALE, rows)

    totals = collections.Counter()
    for counts in tiles.values():
        totals.update(counts)
    for unit, _, colour in UNITS + [("other", None, OTHER)]:
        print(f"{unit:12s} rgb{colour}  {totals[unit]} cells")


if __name__ == "__main__":
    main()
