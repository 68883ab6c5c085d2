#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# control_sets.py  Flip-flop control sets of a synthesized netlist
# -----------------------------------------------------------------------------
"""Count the distinct (clock, clock enable, set/reset, mode) sets of the
TRELLIS_FF cells in a Yosys JSON netlist, and the slices they need at least.
The two flip-flops of a slice share one set, so a set of n flip-flops takes
ceil(n / 2) slices."""

import argparse
import collections
import json
import sys


def net_key(connection):
    bits = connection or []
    return tuple(str(bit) for bit in bits)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", type=int, default=10, help="largest sets to list")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)

    sets = collections.Counter()
    flops = 0
    for module in design["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["type"] != "TRELLIS_FF":
                continue
            flops += 1
            ports = cell["connections"]
            params = cell.get("parameters", {})
            key = (net_key(ports.get("CLK")), net_key(ports.get("CE")), net_key(ports.get("LSR")),
                   params.get("CEMUX", ""), params.get("LSRMUX", ""), params.get("SRMODE", ""),
                   params.get("REGSET", ""), params.get("CLKMUX", ""))
            sets[key] += 1

    if flops == 0:
        sys.exit("control_sets: no TRELLIS_FF cell in " + args.netlist)

    slices = sum((count + 1) // 2 for count in sets.values())
    singles = sum(1 for count in sets.values() if count == 1)
    print(f"flip-flops        {flops}")
    print(f"control sets      {len(sets)}")
    print(f"single-flop sets  {singles}")
    print(f"slices at least   {slices}")
    for key, count in sets.most_common(args.top):
        print(f"  {count:7d}  clk={key[0][:1]} ce={key[1][:1]} lsr={key[2][:1]} {key[3]} {key[4]} {key[5]}")


if __name__ == "__main__":
    main()
